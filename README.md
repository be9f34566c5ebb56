# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of run R3: the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red over the dimmed routing](runs/rbd_route.png)

**Release 1.1. The block is signed off.** Release 1.1 is the design of commit b55a32e; the commits
after it change only documents, run records and a bad-input case of `make check-tests`. Every figure below comes from run R3, `make signoff`
on a clean checkout of b55a32e with an empty build folder, unless a row names another run. The
sign-off command gave `SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every project check passed, among them the clock-trunk
report: all 3,722 trunk segments on Metal4 and Metal5 at double width and spacing, every pin joined.
`signoff/pending` is empty.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them, unless the row says otherwise.

| Target | Limit | Measured in run R3 | Tool |
|---|---|---|---|
| Tile period at 2:1, every rotation (`bench_tile_cycles`) | at most 600 core cycles | 525 | bench `workload`, signoff |
| Start to first sample (`bench_start_latency`) | at most 7 cycles, equal for every tile | 6, equal | bench, every run, signoff |
| Setup slack, both modes, every corner | at least 0 | +0.4864 ns (`func`, slow; `shift` +4.36 ns) | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0455 ns (`func` and `shift`, fast; at slow +0.220 ns) | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.177 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.376 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every clock-tree pin, slow and fast, both modes | at most 0.5 ns | 0.305 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 124 ps | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 3,722 of 3,722 segments (81.7 mm: 35.7 on Metal4, 46.0 on Metal5), 0 at single width, 0 under double spacing, every pin of the 807 trunk nets joined | `scripts/trunk_report.tcl` |
| Port budgets (west 3.6 ns, east 2.5 ns) and port-register skew | as the limits give | met | signoff `sdc`, `clocks` |
| Static IR drop | at most 2% a rail | 0.134% (1.61 mV, VSS), 0.101% on VDD | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 2,520.96 x 1,273.86 um die, 51.8% start | signoff `goals`, `scripts/check_floorplan.tcl` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met, no TopMetal2 shape | signoff `routing`, `scripts/check_tm2.py` |
| DRC, LVS | no marker | 0 markers with the extra rules, LVS clean | signoff `drc`, `lvs` |
| Antennas | the kit's ratios | no violation | signoff `antenna` |
| Size | about 30,000 instances | 40,366 synthesized cells | signoff `size` |
| Mutants caught | at least 85%, and 70% in control logic | 93.3% (28 of 30), 95% (19 of 20 control) | signoff `mutants` |
| Coverage | 90% lines and branches | 99.8% of lines, 98.8% of branches | signoff `coverage` |

Power on the sustained workload run is 103.6 mW at the typical corner (internal 84.0, switching 19.6, leakage 0.013; of which the clock 34.6 mW and the SRAMs 22.2 mW). The scan shift through every chain of the final
netlist, the four-state simulation and the read-back of every hand-off view passed in R3.

## What is closed and what is open

Closed: the specification (the interface and the implementation plan in `doc/`), the reference model
and its vectors, the RTL (frozen at a10d336, with one change at 2b26f24 that the plan records), the
self-checking testbench (11 runs), both modes' constraints with the long-life set-up, every flow
stage from synthesis to GDS, the clock trunk on Metal4 and Metal5 (its own stage, `flow/trunk.tcl`,
run T5), the hand-off views with their read-back, the eight scan chains and their shift simulation,
the clock tree's insertion, skew and slew, and every check of the sign-off command (lock, design,
size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals). A second clean build of b55a32e through detailed routing gave
the same database at every stage, the same trunk report and the same routed setup and hold (run D1).

Open: nothing of the specification's targets.

Also known:

- The ECO stage holds the trunk in each round, so that neither its repairs nor the detailed router
  touch it (run E1 had found every trunk net routed again). R3's routed block had no miss, so the
  stage ran no round. Run E2 forced one round on run D1's routed block, which equals R3's: it routed 83 nets again
  around the held trunk, left every trunk segment where it was and was kept, with no class worse.
  No run has yet had a real miss for the stage to repair.
- The trunk stage's own timing line (`trunk: global route ...`) reads the held trunk nets without
  wire parasitics, since special nets get no global route; the global-route stage's line before it
  gates detailed routing, and the routing stage's extraction times the trunk with its wires.
- The router's own checker (`drt::check_drc`, which the ECO stage counts) lists 44 Metal4 spacing
  markers between via enclosures of one trunk net that the net's own 0.4 um wire covers; sign-off's
  routing check and the kit's DRC find none.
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
lock,design,bench,mutants,coverage`, runs the stage-digest comparison on bad inputs, builds the
block through placement, holds the placed database to its supply, macro, constraint, floorplan and
scan rules, shifts a pattern through every chain, and runs `signoff run --early` on the placed
database. Through `.ci/run`, on a clean checkout of this machine with an empty HOME, it took
6 minutes 8 seconds (run on f839860).

`make signoff` builds everything from the RTL to the GDS and the hand-off views (GDS, abstract LEF,
netlists, SPEF and Liberty at the slow and fast corners, stand-alone SDC for both modes, clock-trunk
report), reads every view back, and runs the sign-off command with the project's own checks. Run R3
took 53 minutes 43 seconds on a clean checkout at the pinned 8 threads. The stages after placement are the
clock tree (`make cts`), global routing with its repairs (`make global-route`), the clock trunk
(`make trunk`), detailed routing (`make route`), the ECO (`make eco`) and the final database.
`make check-tests` runs each of the project's own checks on a bad input, which it must fail.
`make digests` writes a digest of each stage database, and `scripts/compare_digests.py` compares
two runs' digests.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, the four-state and scan shift simulations, and the bench vectors in `tests/cases/` (generated by `tests/gen_vectors.py`) |
| `model/` | the Python reference model and its self-checks |
| `constraints/` | one SDC per mode (`func`, `shift`) with the long-life set-up |
| `flow/` | synthesis settings and the Tcl stages of the flow, the views and the layout picture |
| `scripts/` | the project's own checks, the stage digests and the layout excerpts of the run records |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

`build/` holds everything that is built. It is not committed.
