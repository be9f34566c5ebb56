#!/usr/bin/env bash
# Show the simulator scheduling fault on a case with no design in it
#
# Usage: scripts/sim_fault.sh CASE.sv BUILD_DIR
# Builds the case in Verilator with the flags of sign-off's bench build (as its build.log.cmd
# gives them) and in Icarus Verilog, and runs both. Each must print one line "CASE <either> <q>".
# Passes only when Icarus prints "CASE 0 0" (the flip-flop is in reset two nanoseconds after the
# pin fell) and Verilator prints anything else, that is, when the fault stands. Any missing tool,
# failed build, crash or missing line fails.
set -u
case_file=$1
dir=$2
rm -rf "$dir"
mkdir -p "$dir"
fail() { echo "sim fault: FAIL $*"; exit 1; }
for tool in verilator iverilog vvp make; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -f "$case_file" ] || fail "no case file $case_file"

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --Mdir "$dir/obj" --cc --main --exe --top-module sim_fault_case -o case --x-initial unique --x-assign unique \
  "$case_file" > "$dir/verilator_build.log" 2>&1 || fail "Verilator did not build $case_file (see $dir/verilator_build.log)"
make -s -C "$dir/obj" -f Vsim_fault_case.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$dir/verilator_build.log" 2>&1 \
  || fail "Verilator's model of $case_file did not compile (see $dir/verilator_build.log)"
"$dir/obj/case" +verilator+seed+1 > "$dir/verilator_run.log" 2>&1 || fail "Verilator's run crashed (see $dir/verilator_run.log)"
iverilog -g2012 -o "$dir/case.vvp" "$case_file" > "$dir/iverilog_build.log" 2>&1 \
  || fail "Icarus did not build $case_file (see $dir/iverilog_build.log)"
vvp -n "$dir/case.vvp" > "$dir/iverilog_run.log" 2>&1 || fail "Icarus's run crashed (see $dir/iverilog_run.log)"

verilator_line=$(grep -E '^CASE [01xz] [01xz]$' "$dir/verilator_run.log")
icarus_line=$(grep -E '^CASE [01xz] [01xz]$' "$dir/iverilog_run.log")
[ "$(grep -c '^CASE' "$dir/verilator_run.log")" = 1 ] && [ -n "$verilator_line" ] || fail "Verilator printed no single CASE line"
[ "$(grep -c '^CASE' "$dir/iverilog_run.log")" = 1 ] && [ -n "$icarus_line" ] || fail "Icarus printed no single CASE line"
version=$(verilator --version | head -1)
echo "sim fault: $version printed '$verilator_line', Icarus printed '$icarus_line'"
[ "$icarus_line" = "CASE 0 0" ] || fail "Icarus did not clear the flip-flop, so the case shows no simulator fault"
[ "$verilator_line" != "CASE 0 0" ] || fail "Verilator cleared the flip-flop: the fault does not show on $case_file"
echo "sim fault: PASS the fault stands: two nanoseconds after the task drove core_rst_n low, Verilator has not brought either_rst_n and the flip-flop up to date"
