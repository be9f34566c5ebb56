G4, the grade's bench fault on a case of its own
================================================

The sign-off command's function checks were run again on the grade (``make g150-function``, the
same sign-off version 1.6d and Verilator 5.046 as run R6). They gave R6's verdict, on the same edge::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    OPEN  bench        15 of 16 items passed, 18 s
    OPEN  coverage     1 of 2 items passed, 18 s
    OPEN  mutants      0 of 1 items passed, 28 s
            fail run/case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666: BENCH FAIL: s_axis_tready is high while core_rst_n is low [case screener, 630934.500 ns, core cycle 94650, fab cycle 78867]

The fault, reduced
------------------

The failing reset is the screener case's ninth, a reset of the core alone fired at pair 300 of a
delivery (bench log: ``reset 9 asserted (fabric 0, core 1, 40.0 ns, skew 0.0 ns) at 630933.767
ns``). The locked bench's ``aligned_reset`` task waits 0.2 ns after the core edge and calls
``apply_reset``, which waits ``#(skew)``, here 0.0 ns, and then calls ``assert_pin(0)``, a task that
drives ``fab_rst_n`` or ``core_rst_n`` by its argument. Smaller cases built in steps from that
pattern kept the fault while a zero delay came before a task's write of one of the two pins, and
lost it without the zero delay. Two variants after the zero delay, the write made in the initial
block itself and a task that drives only one pin, reset the flip-flop at once but still printed the
old value of the AND.

``tests/cases/sim_fault/zero_delay_task.sv`` is that pattern on one flip-flop: the task drives
``core_rst_n`` low at 22 ns after ``#(skew)``, a continuous assignment ANDs the two pins into the
flip-flop's asynchronous reset, and the case prints the reset net and the flip-flop 2 ns later.
``make g150-sim-fault`` builds it with the Verilator flags of sign-off's bench build (from its
``build.log.cmd``) and with Icarus Verilog::

    sim fault: Verilator 5.046 2026-02-28 rev conda-forge build 0 printed 'CASE 1 1', Icarus printed 'CASE 0 0'
    sim fault: PASS the fault stands: two nanoseconds after the task drove core_rst_n low, Verilator has not brought either_rst_n and the flip-flop up to date

In Verilator, ``either_rst_n`` and the flip-flop stay high; Icarus clears them at once, as the
language's scheduling requires. The check passes while the fault stands. Its bad input,
``without_zero_delay.sv``, has the same task with no delay before it. Verilator clears the
flip-flop there, and ``make g150-sim-fault-case`` sees the check fail::

    sim fault: Verilator 5.046 2026-02-28 rev conda-forge build 0 printed 'CASE 0 0', Icarus printed 'CASE 0 0'
    sim fault: FAIL Verilator cleared the flip-flop: the fault does not show on tests/cases/sim_fault/without_zero_delay.sv

At 7.142 ns a core clock edge falls between the reset and the next ``fab_clk`` edge, and the
evaluation at that edge brings ``either_rst_n`` up to date, which is why release 1.3's runs pass.
Both targets were in ``make test`` until the bench change of record V1, and the five rows of
``signoff/pending`` gave this cause.

Probe runs as sign-off starts them
----------------------------------

The probe runs now build with sign-off's ``--x-initial unique --x-assign unique`` and run with
its ``+verilator+seed+1``. ``make g150-bench-probe`` passed all 12 runs at 6.666 ns, and
``make g150-bench-probe-case`` saw the screener run fail without the probe, as before.

``make g150-gates-probe`` runs the screener case on both netlists from Verilator's zero start and
from all ones (``+verilator+rand+reset+1``, as in sign-off's run command of that start)::

    g150 gates: pass screener on the synth netlist from the zeros start
    g150 gates: pass screener on the synth netlist from the ones start
    g150 gates: pass screener on the final netlist from the zeros start
    g150 gates: pass screener on the final netlist from the ones start

A first version also ran three random starts (``+verilator+rand+reset+2 +verilator+seed+N``, as
sign-off's run commands give them). Five of the six runs failed at the first core edge, 3.333 ns,
on outputs that the reset holds low (``scr_tile_ready``, ``err_flags``, the plane valids), and the
final netlist passed from seed 3. A case of two flip-flops run from six random starts shows the
cause: where a reset synchronizer's last stage starts low and the register behind it starts high,
the register's reset never falls, so Verilator never resets it, and it keeps its value until a
clock edge::

    start sync 0 q 1 2 ns: sync 0 q 1

Sign-off's own gate-level runs of the other eleven cases pass from its random starts, so its start
does more than Verilator's plain random one. The project does not copy it, and the probe's random
starts are left out. From a random start the RTL also stops at 3.0 ns on the plane FIFO's own
assertion (``head copy differs from its entry``), which is not gated by the reset; sign-off's RTL
runs start from zeros.

The case, kept as evidence
--------------------------

Record V1 changes the bench so that no delay statement stands where the skew is zero, and the
grade's runs pass in sign-off. The fault check, its script and both cases then left the
repository (commit 1e83d1e), since the project does not test sign-off's simulator. This is the
zero-delay case as it stood at 3d10193 (``tests/cases/sim_fault/zero_delay_task.sv``); its bad
input differed only in having no ``skew`` and no ``#(skew);``::

    // Simulator scheduling case: a reset pin driven by a task after a zero delay
    //
    // This is the pattern of the locked bench's aligned core reset: after a delay of the skew, which
    // is 0.0 ns for a reset of the core alone, a task drives one of the two reset pins, chosen by its
    // argument. A continuous assignment ANDs the pins into the asynchronous reset of a flip-flop. Two
    // nanoseconds after the pin falls, the flip-flop must be in reset. The case prints one line,
    // "CASE <either_rst_n> <q>", which must read "CASE 0 0" in a simulator that follows the standard.
    `timescale 1ns/1ps
    module sim_fault_case;
      logic clk = 1'b0;
      logic core_rst_n = 1'b1;
      logic fab_rst_n = 1'b1;
      real skew = 0.0;
      wire either_rst_n = core_rst_n & fab_rst_n;
      logic q;

      always @(posedge clk or negedge either_rst_n)
        if (!either_rst_n)
          q <= 1'b0;
        else
          q <= 1'b1;

      initial forever #5 clk = ~clk;

      task automatic assert_pin(input bit fabric);
        if (fabric)
          fab_rst_n = 1'b0;
        else
          core_rst_n = 1'b0;
      endtask

      initial begin
        #22;
        #(skew);
        assert_pin(0);
        #2;
        $display("CASE %b %b", either_rst_n, q);
        $finish;
      end
    endmodule

The check built it in Verilator with sign-off's bench flags, ``verilator --timing --timescale
1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --cc --main --exe
--x-initial unique --x-assign unique``, ran it with ``+verilator+seed+1``, and ran it in Icarus
Verilog (``iverilog -g2012``, ``vvp -n``). The output is the one quoted above: Verilator 5.046
printed ``CASE 1 1`` and Icarus ``CASE 0 0``, and without the zero delay both printed ``CASE 0 0``.
