# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of release 1.2 (run R4): the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red over the dimmed routing](runs/rbd_route.png)

**Release 1.2. The block is signed off.** Release 1.2 is release 1.1 (the design of commit
b55a32e, run R3) with ECO 1 applied to its final database: after a format error the decoders fill
the rest of the tile from the row above instead of with zeros, and 526 groups of spare cells are
sown for later changes on the metal layers alone. Release 1.1's RTL, constraints and flow are
unchanged, and ECO 1 lives beside them in `eco/`, with its own sign-off level `rbd_eco1`. Every
figure below comes from run R4, `make signoff` on a clean checkout of commit e7de021 with an empty
build folder, unless a row names another run. R4 rebuilt release 1.1 with the same database at every
stage as R3, and the sign-off command gave
`SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` for it and
`SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record` for ECO 1. Every project
check passed on both, among them the clock-trunk report on ECO 1's database: all 3,722 trunk
segments on Metal4 and Metal5 at double width and spacing, every pin joined. `signoff/pending` is
empty. The commits after e7de021 change documents, run records and checks that R4 did not run,
which the record of R4 lists with their own runs.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them, unless the row says otherwise. Release 1.1's column is R4's rebuild, which equals R3.

| Target | Limit | Release 1.1, `rbd` | Release 1.2, `rbd_eco1` | Tool |
|---|---|---|---|---|
| Tile period at 2:1, every rotation (`bench_tile_cycles`) | at most 600 core cycles | 525 | 525 | bench `workload`, signoff |
| Start to first sample (`bench_start_latency`) | at most 7 cycles, equal for every tile | 6, equal | 6, equal | bench, every run, signoff |
| Setup slack, both modes, every corner | at least 0 | +0.4864 ns (`func`, slow; `shift` +4.36 ns) | +0.4499 ns (`func`, slow; `shift` +4.08 ns) | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0455 ns (fast; at slow +0.220 ns) | +0.0477 ns (fast; at slow +0.230 ns) | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.177 ns | 2.180 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.376 ns | 0.377 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every clock-tree pin, slow and fast, both modes | at most 0.5 ns | 0.305 ns | 0.305 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 124 ps | 124 ps | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | no pin over | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 3,722 of 3,722 segments (35.7 mm on Metal4, 46.0 mm on Metal5), every pin of the 807 trunk nets joined | the same, no trunk cell moved | `scripts/trunk_report.tcl` |
| Port budgets (west 3.6 ns, east 2.5 ns) and port-register skew | as the limits give | met | met | signoff `sdc`, `clocks` |
| Static IR drop | at most 2% a rail | 0.134% (1.61 mV, VSS), 0.101% on VDD | 0.134% (1.61 mV, VSS), 0.103% on VDD | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 2,520.96 x 1,273.86 um die, 51.8% start | unchanged | signoff `goals`, `frozen` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met, no TopMetal2 shape | met, TopMetal1 and TopMetal2 unchanged | signoff `routing`, `frozen`, `scripts/check_tm2.py` |
| DRC, LVS | no marker | 0 markers with the extra rules, LVS clean | 0 markers, LVS clean | signoff `drc`, `lvs` |
| Antennas | the kit's ratios | no violation | no violation | signoff `antenna` |
| Size | about 30,000 instances | 40,366 synthesized cells | 40,409 synthesized cells, and 9,468 spare cells beside them | signoff `size`, `scripts/check_spares.tcl` |
| Mutants caught | at least 85%, and 70% in control logic | 93.3% (28 of 30), 95% (19 of 20) | 93.3% (28 of 30), 95% (19 of 20) | signoff `mutants` |
| Coverage | 90% lines and branches | 99.8% of lines, 98.8% of branches | 99.8% of lines, 99.0% of branches | signoff `coverage` |

ECO 1's own targets, which the plan derives (section ECO 1, Budget), stand as goals in its
configuration:

| ECO 1 target | Bound | Run R4 | Tool |
|---|---|---|---|
| Start cells moved or resized | 0 | 0 | signoff `frozen`, `goals` |
| Cells added | 9,536 | 9,504 (36 patch gates, 9,468 spare cells) | signoff `frozen`, `goals` |
| Cells removed | 48 | 25 gates that the change frees | signoff `frozen`, `goals` |
| Nets routed again | 7,242 | 4,930 | signoff `frozen`, `goals` |
| Ports, pins, pin order, outline, clock tree, TopMetal1 and TopMetal2 | unchanged | unchanged, the 526 spare flops (clock tied low) excepted | signoff `frozen` |
| Slack at the 12 changed registers | at least 0 | setup 1.986 to 1.593 ns at slow, hold 0.249 to 0.243 ns at fast | `eco/eco1_slack.tcl` |
| A whole spare group within 75 um of every decoder and readout cell | 75 um | 66.88 um | `scripts/check_spares.tcl` |
| At most seven loads on a spare tie cell | 7 | 7 | `scripts/check_spares.tcl` |

Power on the sustained workload run is 103.6 mW at the typical corner for both releases (internal
84.0, switching 19.6, leakage 0.013 and 0.014; of which the clock 34.6 mW and the SRAMs 22.2 mW). The scan
shift through every chain of each final netlist, the four-state simulation of each level's RTL and
the read-back of every hand-off view passed in R4. The four-state simulation of ECO 1's final netlist and
`make eco1-check-tests`, which came after R4, passed on R4's build (see the record of R4).

## What is closed and what is open

Closed: the specification (the interface and the implementation plan in `doc/`), the reference model
and its vectors, the RTL (frozen at a10d336, with one change at 2b26f24 that the plan records), the
self-checking testbench, both modes' constraints with the long-life set-up, every flow stage from
synthesis to GDS, the clock trunk on Metal4 and Metal5 (its own stage, `flow/trunk.tcl`, run T5),
the hand-off views with their read-back, the eight scan chains and their shift simulation, the
clock tree's insertion, skew and slew, and every check of the sign-off command on release 1.1. Two
clean builds of b55a32e gave the same database at every stage (run D1), and R4's rebuild gave R3's
stage digests (`runs/r3_digests/`).

ECO 1 (release 1.2) is closed too: the patched interface, model, vectors and bench (12 runs, the
new `conceal` run among them), the functional patch derived from the synthesized patched RTL and
proved by sign-off's `equiv`, the spare groups and their report, the incremental routing with the
trunk held, ECO 1's hand-off views, and every check of the sign-off command on `rbd_eco1`.

Open: nothing of the specification's targets.

Also known:

- The plan's bound on the nets that ECO 1 routes again counts the nets whose pins change (3,034)
  and allows twice the 4.2 nets a spare group that the router moved aside in run E3; that second
  part rests on a measurement, not on a derivation.
- The functional patch takes start nets that equal a net of the patched synthesis on 32,768 random
  patterns. Sign-off's `equiv` then proves the whole netlist, so a false match would fail there,
  but the script itself proves nothing.
- `check_setup` lists the 526 spare flops' clock pins as unclocked, as intended, since their clocks
  are tied low. `scripts/check_floorplan.tcl`, which CI runs on the placed database, would count
  them as scan registers off every chain on ECO 1's database, where it is not run.
- `scripts/check_floorplan.tcl` is written for the placed database. A probe on release 1.1's final
  database found its `chains:enable` item failing on one pin of another kind on a scan-enable net,
  which was not looked into further.
- The use of a spare flop by a later metal-only change (a leaf clock net, the nearest chain, the
  shift simulation again) is written in the integration notes but untried, as no such change exists.
- ECO 1's start cells stay LOCKED in its database, and its spares and their tie nets are
  `dont_touch`; a later change must lift the mark from what it rewires.
- The ECO stage of release 1.1 holds the trunk in each round (run E2); R3's and R4's routed block
  had no miss, so it ran no round.
- The trunk stage's own timing line reads the held trunk nets without wire parasitics; the
  global-route stage's line before it gates detailed routing, and the routing stage's extraction
  times the trunk with its wires.
- The router's own checker (`drt::check_drc`) lists 44 Metal4 spacing markers between via
  enclosures of one trunk net that the net's own 0.4 um wire covers; sign-off's routing check and
  the kit's DRC find none.
- The trunk router's antenna rule counts every load as the smallest trunk gate (0.2132 um2), which
  is conservative for the larger buffers.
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
lock,design,bench,mutants,coverage`, does the same for ECO 1 on its patched copy (its vectors, its
model's self-checks and `signoff/rbd_eco1.toml`), runs the stage-digest comparison on bad inputs,
builds the block through placement, holds the placed database to its supply, macro, constraint,
floorplan and scan rules, shifts a pattern through every chain, and runs `signoff run --early` on
the placed database. Through `.ci/run`, on a clean checkout of this machine with an empty HOME, it
took 9 minutes 14 seconds (run on 4aa71d0).

`make signoff` builds release 1.1 from the RTL to the GDS and the hand-off views (GDS, abstract LEF,
netlists, SPEF and Liberty at the slow and fast corners, stand-alone SDC for both modes, clock-trunk
report) and reads every view back, then applies ECO 1 to the final database and does the same for
it, and runs the sign-off command on both levels with the project's own checks. Run R4 took
1 hour 51 minutes on a clean checkout at the pinned 8 threads. The stages of release 1.1 after
placement are the clock tree (`make cts`), global routing with its repairs (`make global-route`),
the clock trunk (`make trunk`), detailed routing (`make route`), the ECO (`make eco`) and the final
database. `make check-tests` runs each of the project's own checks on a bad input, which it must
fail. `make digests` writes a digest of each stage database, and `scripts/compare_digests.py`
compares two runs' digests (R3's are in `runs/r3_digests/`).

ECO 1 has its own targets, in `eco/eco1.mk`, and its own build folder, `build/eco1`:

| Target | What it does |
|---|---|
| `make eco1-source` | copies the RTL, bench, model, tests and documents to `build/eco1/src` and applies the patches of `eco/eco1/` |
| `make eco1-synth` | synthesizes the patched RTL as release 1.1's flow does |
| `make eco1` | derives the functional patch (`eco/functional_patch.py`), places the patch and the spare groups on release 1.1's final database (`eco/eco1_patch.tcl`), routes the changed nets with the trunk held (`eco/eco1_route.tcl`) and writes the final database |
| `make eco1-slack` | reads the slack at the changed registers on both databases |
| `make eco1-views`, `make eco1-checks` | ECO 1's hand-off views and picture, and every project check on them |
| `make eco1-signoff` | the project checks and the sign-off command on `rbd_eco1` |
| `make eco1-function` | the function checks of `rbd_eco1`, as CI runs them |
| `make eco1-check-tests`, `make spares-case` | the functional patch, the netlist four-state check and the spare report on bad inputs |
| `make spares-check SPARE_DATABASE=...` | the spare report of a database |

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, the four-state and scan shift simulations, and the bench vectors in `tests/cases/` (generated by `tests/gen_vectors.py`) |
| `model/` | the Python reference model and its self-checks |
| `constraints/` | one SDC per mode (`func`, `shift`) with the long-life set-up |
| `flow/` | synthesis settings and the Tcl stages of the flow, the views and the layout picture |
| `eco/` | ECO 1: its patches, its design file, the functional patch, its stages, the spare groups and its make targets |
| `scripts/` | the project's own checks, the stage digests and the layout excerpts of the run records |
| `signoff/` | the sign-off configurations of both levels, the locked limits and the open items |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

`build/` holds everything that is built. It is not committed.
