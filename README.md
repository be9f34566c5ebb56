# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of release 1.3 (run R5): the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red over the dimmed routing](runs/rbd_route.png)

**Release 1.3. The block is signed off.** Release 1.3 is ECO 2 on release 1.2, made on the metal
layers alone: the start flag (`err_flags` bit 3) is now set only where `scr_tile_start` rises while
`scr_tile_ready` is low, so a screener can hold the start high to stream tiles without a false flag.
ECO 2 rewires one inverter, one AND gate and one scan flop of the spare group nearest the flag, and
adds, removes, moves or resizes no cell. Release 1.2 (ECO 1 on release 1.1, the design of commit
b55a32e) and release 1.1 are still built and signed off by the same command, and each ECO lives in
`eco/` beside the frozen RTL, constraints and flow, with its own sign-off level. Every figure below
comes from run R5, `make signoff` on a clean checkout of commit 6c23509 with an empty build
folder, unless a row names another run. R5 rebuilt release 1.1 with R3's database at every stage
digest and ECO 1 with R4's final database, and the sign-off command gave
`SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
`SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record` and
`SIGNOFF PASS rbd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record`. Every project
check passed on each level, among them the clock-trunk report on ECO 2's database: all 3,722 trunk
segments on Metal4 and Metal5 at double width and spacing, every pin joined. Runs R6 on commit
d5b7f6f, after the grade's changes to the constraint and flow files, and R7 on commit 3510c22,
after the spare report's new rules, rebuilt all three releases with the same digests and gave the
same three verdicts and figures.

**The 150 MHz grade `rbd_150` is built but not signed off.** Release 1.4 is release 1.3
unchanged plus a grade of the block for a 6.666 ns core clock under the same long-life set-up, as a
drop-in: release 1.3's RTL, function, port timing, start latency, outline, pins and pin order,
built afresh through the whole flow with its own spare groups (`grade/`, `signoff/rbd_150.toml`).
Run R7, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 3510c22 with an empty build
folder (2 hours 41 minutes 59 seconds), rebuilt releases 1.1 to 1.3 with R3's, R4's and R5's
digests, built the grade beside them with R6's digests, and gave
`SIGNOFF PASS rbd: 29 passed`, `SIGNOFF PASS rbd_eco1: 30 passed`, `SIGNOFF PASS rbd_eco2: 30
passed` and `SIGNOFF OPEN rbd_150 (not signed off): 26 passed; open: bench, coverage, mutants,
gatesim`, as run R6 had on d5b7f6f. Every project check passed on each of the four levels. The
grade meets every timing, layout and electrical class at 6.666 ns, but sign-off's bench simulator
fails the locked bench's `screener` run at that period on a scheduling fault of its own: it brings
`either_rst_n`, a continuous assignment of `core_rst_n`, up to date only at the next `fab_clk`
edge, 0.733 ns after `core_rst_n` falls. The fault comes from the bench's pattern for a reset of
the core alone, a task that drives one of the two reset pins after a zero delay, and `make
g150-sim-fault` shows it on a case of one flip-flop with no design in it, which Icarus Verilog
passes (record G4). The bench item, the two gate-level items of that run, and coverage and
mutants, which need every run to pass, stand in `signoff/pending` as faults of the tool (design
review, row 39). `make g150-bench-probe` and `make g150-gates-probe` stand in for them: they run
the locked bench in Verilator with a probe bound in that only wakes the simulator every 0.1 ns, and
every run passes on the RTL, as does the screener run on both netlists from the zero start and
from all ones. Without the probe the screener run fails as in sign-off. Sign-off therefore gives
the grade SIGNOFF OPEN, release 1.4 is not signed off, and release 1.3 stays the release.
Releases 1.1 to 1.3 are still built and signed off by the same command. `signoff/pending` holds
only the grade's five tool rows. The commits after 3510c22 change documents and run records only.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them, unless the row says otherwise. The second column is release 1.3 in run R5, and the
third gives release 1.2's figure (run R4) where ECO 2 moved it. Release 1.1's and release 1.2's
figures of R5 equal R3's and R4's, and every level's are in `runs/signoff.csv`.

| Target | Limit | Release 1.3, `rbd_eco2` | Release 1.2, where it moved | Tool |
|---|---|---|---|---|
| Tile period at 2:1, every rotation (`bench_tile_cycles`) | at most 600 core cycles | 525 | | bench `workload`, signoff |
| Start to first sample (`bench_start_latency`) | at most 7 cycles, equal for every tile | 6, equal | | bench, every run, signoff |
| Setup slack, both modes, every corner | at least 0 | +0.4499 ns (`func`, slow; `shift` +4.08 ns) | | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0477 ns (fast; at slow +0.230 ns) | | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.180 ns | | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.377 ns | | `scripts/check_clock_tree.tcl` |
| Clock slew at every clock-tree pin, slow and fast, both modes | at most 0.5 ns | 0.305 ns | | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 124 ps | | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over; the clock leaf that took the new flop has 8 sinks | | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 3,722 of 3,722 segments, every pin of the 807 trunk nets joined, no trunk cell moved | | `scripts/trunk_report.tcl` |
| Port budgets (west 3.6 ns, east 2.5 ns) and port-register skew | as the limits give | met | | signoff `sdc`, `clocks` |
| Static IR drop | at most 2% a rail | 0.134% (1.61 mV, VSS), 0.103% on VDD | | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 2,520.96 x 1,273.86 um die, 51.8% start | | signoff `goals`, `frozen` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met, TopMetal1 and TopMetal2 unchanged | | signoff `routing`, `frozen`, `scripts/check_tm2.py` |
| DRC, LVS | no marker | 0 markers with the extra rules, LVS clean | | signoff `drc`, `lvs` |
| Antennas | the kit's ratios | no violation, no diode added | | signoff `antenna` |
| Size | about 30,000 instances | 40,311 synthesized cells, and 9,468 spare cells beside them, 3 of them used | 40,409 synthesized cells, no spare used | signoff `size`, `scripts/check_spares.tcl` |
| Scan chains | every register on a chain of its clock | 8 chains, chain 2 of 930 registers, the other core chains 929 | chain 2 of 929 | `scripts/check_floorplan.tcl`, shift simulation |
| Mutants caught | at least 85%, and 70% in control logic | 93.3% (28 of 30), 90% (18 of 20) | 95% (19 of 20) in control logic | signoff `mutants` |
| Coverage | 90% lines and branches | 99.8% of lines, 99.0% of branches | | signoff `coverage` |

ECO 2's own targets, which the plan derives (section ECO 2, Budget), stand as goals in its
configuration:

| ECO 2 target | Bound | Run R5 | Tool |
|---|---|---|---|
| Cells added, removed, moved or resized | 0 | 0 | signoff `frozen`, `goals` |
| Nets routed again | 117 (13 with changed pins and 8 neighbours for each) | 14 | signoff `frozen`, `goals` |
| Ports, pins, pin order, outline, placement, base layers, TopMetal1 and TopMetal2 | unchanged | unchanged | signoff `frozen` |
| Clock tree | unchanged but the new sink | the spare flop `spare_8_0_sdfrbpq_0` on a free leaf, nothing else | signoff `frozen` |
| Slack at the flag register, the new register and its chain neighbours, both modes | at least 0 | setup at least 3.018 ns at slow, hold at least 0.186 ns at fast | `eco/eco2_slack.tcl` |
| A whole spare group within 75 um of every decoder and readout cell | 75 um | 66.88 um, with 525 whole groups | `scripts/check_spares.tcl` |
| At most seven loads on a spare tie cell | 7 | 7 | `scripts/check_spares.tcl` |

Power on the sustained workload run is 103.6 mW at the typical corner (internal 84.0, switching 19.6,
leakage 0.014; of which the clock 34.6 mW and the SRAMs 22.2 mW), as in release 1.2. The scan shift
through every chain of each final netlist at its length, the four-state simulation of each level's
RTL and of both ECOs' final netlists, the floorplan and scan check of each final database and the read-back of
every hand-off view passed in R5. `make check-tests`, `make eco1-check-tests` and `make
eco2-check-tests` passed on R5's build after it (see the record of R5), and with `make
g150-check-tests` again on R7's build (record R7).

### The 150 MHz grade

The grade's targets are the block's with the core clock at 6.666 ns, the longest `set_max_delay`
at 6.5 ns and the start latency at most 6 cycles (`signoff/rbd_150.limits.toml`). Its figures come
from runs R6 and R7, which gave the same figures and whose grades equal runs G2 and G3 (commits b1f49a7 and fbe88e2) at every stage digest;
the read paths and `scr_tile_start` come from the records of G2 and G3 on that database, and the
row of the typical clock-pin slew gives G2's figure before the clock leaf ECO too. The right-hand
column repeats release 1.3's figure of run R5.

| Target | Limit | Grade `rbd_150` | Release 1.3 (R5) | Tool |
|---|---|---|---|---|
| Tile period at 2:1 (`bench_tile_cycles`) | at most 600 core cycles | 525 | 525 | bench `workload` at 6.666 ns, signoff |
| Start to first sample (`bench_start_latency`) | at most 6 cycles, equal for every tile | 6, equal | 6 | bench, every run at 6.666 ns |
| Bench runs at 6.666 ns | every run passes | 11 of 12 in sign-off; 12 of 12 with the probe | 12 of 12 at 7.142 ns | signoff `bench` (tool fault, pending), `make g150-bench-probe` |
| Setup slack, both modes, every corner | at least 0 | +0.1004 ns (`func`, slow); `shift` +1.518 ns | +0.4499 ns; `shift` +1.963 ns | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0395 ns (fast) | +0.0477 ns | signoff `slack` |
| SRAM read paths, slow, `func` | at least 0 | +0.100 ns (K plane, second tile buffer) to +0.374 ns | | `grade/timing_classes.tcl` |
| `scr_tile_start` into the start flag | at least 0 | +0.3350 ns | | `grade/timing_classes.tcl` |
| Core clock insertion delay | at most 3.0 ns | 2.160 ns | 2.180 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.393 ns | 0.377 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every tree pin, slow and fast, both modes | at most 0.5 ns | 0.266 ns | 0.305 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 94.2 ps (150.3 ps in G2, before the leaf ECO) | 124 ps | signoff `clocks`, `flow/leaf_eco.tcl` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | no pin over | signoff `electrical` |
| Clock trunk on Metal4 and Metal5 at double width and spacing | every segment | 3,635 segments of 798 nets, every pin joined | 3,722 of 807 nets | `scripts/trunk_report.tcl` |
| Port budgets and port-register skew | as the limits give | met | met | signoff `sdc`, `clocks` |
| Static IR drop | at most 2% a rail | 0.171% (2.05 mV) | 0.134% | signoff `ir` |
| Outline, pins, pin order | release 1.3's | unchanged | | signoff `frozen`, `goals` |
| Starting utilization | reported | 51.7%, 58.5% placed with the spares | 51.8% | floorplan stage, `scripts/check_floorplan.tcl` |
| DRC, LVS | no marker | 0 markers with the extra rules, LVS clean | 0, clean | signoff `drc`, `lvs` |
| Antennas | the kit's ratios | no violation | no violation | signoff `antenna` |
| Spare groups | a whole group within 75 um, 7 loads a tie | 526 whole groups, 69.65 um, 7 loads | 525 whole, 66.88 um | `scripts/check_spares.tcl` |
| Scan chains | every register on a chain of its clock | 8 chains, 7,185 registers | 8 chains | `scripts/check_floorplan.tcl`, shift simulation |
| Coverage, mutants | 90%; 85% and 70% in control | not run at 6.666 ns (tool fault); the grade's RTL is ECO 2's | 99.8% and 99.0%; 28 of 30, 18 of 20 | signoff `coverage`, `mutants` |
| Power on the workload, typical | reported | 109.55 mW (internal 88.9, switching 20.7; clock 36.0, SRAM 23.6) | 103.65 mW (clock 34.6, SRAM 22.2) | signoff `power` |

## What is closed and what is open

Closed: the specification (the interface and the implementation plan in `doc/`), the reference model
and its vectors, the RTL (frozen at a10d336, with one change at 2b26f24 that the plan records), the
self-checking testbench, both modes' constraints with the long-life set-up, every flow stage from
synthesis to GDS, the clock trunk on Metal4 and Metal5 (its own stage, `flow/trunk.tcl`, run T5),
the hand-off views with their read-back, the eight scan chains and their shift simulation, the
clock tree's insertion, skew and slew, and every check of the sign-off command on release 1.1. Two
clean builds of b55a32e gave the same database at every stage (run D1), and R4's and R5's rebuilds
gave R3's stage digests (`runs/r3_digests/`).

ECO 1 (release 1.2) is closed: the patched interface, model, vectors and bench, the functional
patch derived from the synthesized patched RTL and proved by sign-off's `equiv`, the spare groups
and their report, the incremental routing with the trunk held, ECO 1's hand-off views, and every
check of the sign-off command on `rbd_eco1`. R5 rebuilt ECO 1's final database with R4's digest
(`runs/r4_digests/`).

ECO 2 (release 1.3) is closed too: the patched interface, integration notes, model, vectors and
bench, the rewiring of three spares on ECO 1's database with the trunk held (`eco/eco2_rewire.tcl`),
the spare flop on a free leaf of the core clock and on chain 2, which grew from 929 to 930
registers, the shift simulation at the new length, ECO 2's hand-off views, and every check of the
sign-off command on `rbd_eco2`. `make signoff` signs off `rbd`, `rbd_eco1` and `rbd_eco2` in that
order, each after its own checks, and runs the floorplan and scan check on each final database.

The 150 MHz grade (release 1.4, `rbd_150`) is closed in timing, layout and electrical terms at
6.666 ns in runs G2 and G3: setup, hold, slew, capacitance and fanout in both modes at every
corner, the clock tree's insertion, skew and slew, the clock-pin slew at the typical corner after
the grade's clock leaf ECO (`flow/leaf_eco.tcl`), the trunk rule, port budgets, IR, DRC, LVS,
antennas, the spare report, the floorplan and scan check on the placed and final databases, the
shift simulation, and the four-state simulation of its RTL and final netlist, all again in runs R6
and R7. Runs D2, R6 and R7 rebuilt releases 1.1 to 1.3 with the constraint variables and found
every stage digest unchanged.

Open, all for the grade and all faults of the tool (`signoff/pending`): the `screener` bench run at
6.666 ns, its two gate-level runs, and coverage and mutants, which cannot run while a bench run
fails. The fault shows on a case of one flip-flop (`make g150-sim-fault`, record G4), and the
probe runs stand in for the items (design review, row 39). Release 1.4 is therefore not signed
off (runs R6 and R7).

Also known:

- ECO 2's bench cases are epochs of the `screener` run, not runs of their own, because sign-off
  takes at most 12 bench runs and ECO 1 has 12 (design review, row 30).
- Sign-off's proof that ECO 1's mutant 102 changes no output ran out of time on ECO 2's RTL, so it
  counts as a survivor there: 18 of 20 control-logic mutants caught against ECO 1's 19 of 20, over
  the 70% bar. No mutant fell in ECO 2's changed lines.
- The bound on the nets that an ECO routes again rests partly on measurement: ECO 1 allows twice
  the 4.2 nets a spare group that run E3 moved aside, and ECO 2 allows 8 neighbours for each of its
  13 changed nets, against the one that run E4 moved.
- ECO 1's functional patch takes start nets that equal a net of the patched synthesis on 32,768
  random patterns. Sign-off's `equiv` then proves the whole netlist, but the script itself proves
  nothing. ECO 2 needs no such matching: its rewiring is written by hand in the ECO script.
- The spare report recognises a used spare by the list that the ECO writes. It fails a listed
  spare whose output reaches nothing, used spares that reach the design only through each other,
  any net with two drivers and any spare tie net without `dont_touch` (record S2). ECO 2's script
  sets `dont_touch` again only on tie nets that keep loads, so a change that takes every load off a
  tie net would fail the report.
- The grade's synthesis at 6,666 ps gives the same netlist as at 7,142 ps, because the flow's area
  script maps for delay without reading the period; the grade's timing comes from placement, the
  tree and the repairs at 6.666 ns.
- The grade's `scr_tile_start` path into the start flag has +0.335 ns at the slow corner, not the
  2.57 ns that the plan estimated, and the K plane's second tile buffer keeps 0.04 ns of SRAM lead
  on the routed grade. Both are met.
- The grade's clock leaf ECO selects pins over 135 ps at the typical corner and fails over 145 ps,
  margins under sign-off's 150 ps bar that rest on the stage's own extraction, which read G2's worst
  pin exactly as sign-off did.
- The probe runs that stand in for the grade's screener run start as sign-off's RTL runs do, from
  zeros. The gate-level probe runs only the screener case, from the zero start and from all ones,
  and not from random starts: from Verilator's own random starts, a register behind a reset
  synchronizer whose last stage starts low is never reset, since its reset never falls, and the
  bench fails at the first core edge (record G4, design review, row 41). Sign-off's own gate-level
  runs of the other eleven cases pass from its random starts.
- The plane FIFO's assertion that the head copy equals its entry is not gated by the reset, so from
  a random start the RTL stops on it at 3.0 ns, inside the first reset. Sign-off's RTL runs start
  from zeros, where it holds.
- `check_setup` lists the 525 unused spare flops' clock pins as unclocked, as intended, since their
  clocks are tied low.
- The ECO stage of release 1.1 holds the trunk in each round (run E2); R3's to R5's routed block
  had no miss, so it ran no round.
- The trunk stage's own timing line reads the held trunk nets without wire parasitics; the
  global-route stage's line before it gates detailed routing, and the routing stage's extraction
  times the trunk with its wires.
- The router's own checker (`drt::check_drc`) lists 44 Metal4 spacing markers between via
  enclosures of one trunk net that the net's own 0.4 um wire covers; sign-off's routing check and
  the kit's DRC find none.
- The trunk router's antenna rule counts every load as the smallest trunk gate (0.2132 um2), which
  is conservative for the larger buffers.
- The count of endpoints under exceptions grows with each antenna diode on a reset net, since a
  diode's input ends a path (record X1). No exception matches an endpoint that it should not.
- The block is one level, so its own timing is flat.

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. The
model and the vector generator need only Python 3.

The test command, which CI runs, is:

    make test

It regenerates the bench vectors and compares them with the committed ones, runs the model's
self-checks and the four-state simulation, runs `signoff run signoff/rbd.toml --only
lock,design,bench,mutants,coverage`, does the same for ECO 1 and ECO 2 on their patched copies (their
vectors, their model's self-checks and `signoff/rbd_eco1.toml` and `signoff/rbd_eco2.toml`) and
for the 150 MHz grade (`signoff/rbd_150.toml`, every run at 6.666 ns), runs the grade's probe
bench and its case without the probe, runs the simulator fault case and its bad input, runs the stage-digest comparison on bad inputs, builds the
block through placement, holds the placed database to its supply, macro, constraint, floorplan and
scan rules, shifts a pattern through every chain, and runs `signoff run --early` on the placed
database and on the synthesized netlist of each ECO level and of the grade. Through `.ci/run`, on
a clean checkout of this machine with an empty HOME, it took 19 minutes 36 seconds (run on
0582032, beside the release run R7 on the same machine).

`make signoff` builds release 1.1 from the RTL to the GDS and the hand-off views (GDS, abstract LEF,
netlists, SPEF and Liberty at the slow and fast corners, each written in a session of its own,
stand-alone SDC for both modes, clock-trunk report) and reads every view back, runs the project's
checks and the sign-off command on `rbd`, then applies ECO 1 to the final database and does the same
for `rbd_eco1`, then applies ECO 2 to ECO 1's final database and does the same for `rbd_eco2`.
Beside that chain, at its own 6 threads, it builds the 150 MHz grade from synthesis to its views
and runs the grade's project checks (`make g150-checks`, log in `build/g150_checks.log`), and it
signs off `rbd_150` beside ECO 2's sign-off once ECO 2's final database, which the grade's
`[frozen]` table reads, is written. Each level is signed off even if an earlier one fails, and the
target fails at the end. Run R7 took 2 hours 41 minutes 59 seconds on a clean checkout, with
releases 1.1 to 1.3 at the pinned 8 threads and the grade beside them at 6. The stages of release 1.1 after
placement are the clock tree (`make cts`), global routing with its repairs (`make global-route`),
the clock trunk (`make trunk`), detailed routing (`make route`), the ECO (`make eco`) and the final
database. `make check-tests` runs each of the project's own checks on a bad input, which it must
fail. `make digests` writes a digest of each stage database, and `scripts/compare_digests.py`
compares two runs' digests (R3's are in `runs/r3_digests/`, ECO 1's final one of R4 in
`runs/r4_digests/`, ECO 2's final one of R5 in `runs/r5_digests/`, and the grade's stages of R6
in `runs/r6_digests/`).

Each ECO has its own targets, in `eco/eco1.mk` and `eco/eco2.mk`, and its own build folder,
`build/eco1` and `build/eco2`:

| Target | What it does |
|---|---|
| `make eco1-source`, `make eco2-source` | copies the RTL, bench, model, tests and documents to `build/eco1/src` or `build/eco2/src` and applies the patches of `eco/eco1/` (and then of `eco/eco2/`) |
| `make eco1-synth`, `make eco2-synth` | synthesizes the patched RTL as release 1.1's flow does |
| `make eco1` | derives the functional patch (`eco/functional_patch.py`), places the patch and the spare groups on release 1.1's final database (`eco/eco1_patch.tcl`), routes the changed nets with the trunk held (`eco/eco1_route.tcl`) and writes the final database |
| `make eco2` | rewires the spares on ECO 1's final database and routes the changed nets with the trunk held (`eco/eco2_rewire.tcl`), and writes the final database |
| `make eco1-slack`, `make eco2-slack` | reads the slack at the touched registers on the start and final databases |
| `make eco1-views`, `make eco2-views`, `make eco1-checks`, `make eco2-checks` | each ECO's hand-off views and picture, and every project check on them |
| `make eco1-signoff`, `make eco2-signoff` | the project checks and the sign-off command on `rbd_eco1` or `rbd_eco2` |
| `make eco1-function`, `make eco2-function` | the function checks of each ECO level, as CI runs them |
| `make eco1-check-tests`, `make eco2-check-tests`, `make spares-case` | the functional patch, the shift simulation at the old chain length, the floorplan check, the netlist four-state check and the spare report on bad inputs |
| `make spares-check SPARE_DATABASE=... SPARE_USED=...` | the spare report of a database, with the list of used spares |

The grade has its targets in `grade/rbd_150.mk` and its build folder `build/rbd_150`:

| Target | What it does |
|---|---|
| `make g150-source` | copies the frozen sources to `build/rbd_150/src` and applies ECO 1's, ECO 2's and the grade's own patches (there are none) |
| `make g150-synth`, `make g150-place`, `make g150-route` | synthesis at 6,666 ps, placement on the frozen outline with its timing report and picture, and the tree, spare groups, global route, trunk, route, ECO and clock leaf ECO to the final database |
| `make g150-views`, `make g150-checks` | the grade's hand-off views in `build/rbd_150/back/views` with their read-back, and every project check of the grade |
| `make g150-signoff` | the project checks and the sign-off command on `rbd_150` |
| `make g150-function`, `make g150-early` | the grade's function checks and its early sign-off, as CI runs them |
| `make g150-bench-probe`, `make g150-gates-probe` | the locked bench at 6.666 ns with the scheduling probe, on the RTL (every run) and on both netlists (the screener run, from the zero start and all ones) |
| `make g150-sim-fault` | the bench's reset pattern on one flip-flop in Verilator and Icarus; passes while Verilator shows the fault, and must fail on the case without the zero delay (`make g150-sim-fault-case`) |
| `make g150-check-tests` | the probe runs without the probe, the simulator fault check, the floorplan check and the grade values on bad inputs |
| `make g150-constraints` | both modes' constraints as the timer reads them with the block's and the grade's values, and their difference |

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, the four-state and scan shift simulations, and the bench vectors in `tests/cases/` (generated by `tests/gen_vectors.py`) |
| `model/` | the Python reference model and its self-checks |
| `constraints/` | one SDC per mode (`func`, `shift`) with the long-life set-up, and the grade values (`rbd_grade.tcl`) |
| `flow/` | synthesis settings and the Tcl stages of the flow, the views and the layout picture |
| `eco/` | ECO 1 and ECO 2: their patches, design files, stages and make targets, ECO 1's functional patch and the spare groups |
| `grade/` | the 150 MHz grade: its make targets, design file, bench probe and timing reports |
| `scripts/` | the project's own checks, the stage digests and the layout excerpts of the run records |
| `signoff/` | the sign-off configurations of the four levels, the locked limits and the open items |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

`build/` holds everything that is built. It is not committed.
