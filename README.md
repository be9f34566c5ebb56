# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of run R2: the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red and its segments that break the trunk rule in orange](runs/rbd_route.png)

**Release 1.0. The block is not signed off.** Release 1.0 is the design of commit 1c0aec2; the
commits after it change only documents and run records. Every figure below comes from run R2,
`make signoff` on a clean checkout of 1c0aec2 with an empty build folder. The sign-off command gave
`SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. The
specification's clock-trunk rule is missed, and `make signoff` fails on the project's own trunk
report: 2,798 of the trunk's 5,971 segments lie on Metal2 and Metal3, 1,023 of them at single
width. The item stands in `signoff/pending` with its figure, its cause and the four attempts made
(runs T1 to T4).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them, unless the row says otherwise.

| Target | Limit | Measured in run R2 | Tool |
|---|---|---|---|
| Tile period at 2:1, every rotation (`bench_tile_cycles`) | at most 600 core cycles | 525 | bench `workload`, signoff |
| Start to first sample (`bench_start_latency`) | at most 7 cycles, equal for every tile | 6, equal | bench, every run, signoff |
| Setup slack, both modes, every corner | at least 0 | +0.4325 ns (`func`, slow; `shift` +4.67 ns) | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0431 ns (`func` and `shift`, fast; at slow +0.192 ns) | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.132 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.385 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every clock-tree pin, slow and fast, both modes | at most 0.5 ns | 0.281 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 111 ps | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 2,798 of 5,971 segments off Metal4 and Metal5 (10.2 of 81.9 mm), 1,023 at single width, 0 under double spacing, every pin joined | `scripts/trunk_report.tcl` |
| Port budgets (west 3.6 ns, east 2.5 ns) and port-register skew | as the limits give | met | signoff `sdc`, `clocks` |
| Static IR drop | at most 2% a rail | 0.133% (1.59 mV, VSS), 0.107% on VDD | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 2,520.96 x 1,273.86 um die, 51.8% start | signoff `goals`, `scripts/check_floorplan.tcl` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met, no TopMetal2 shape | signoff `routing`, `scripts/check_tm2.py` |
| DRC, LVS | no marker | 0 markers with the extra rules, LVS clean | signoff `drc`, `lvs` |
| Size | about 30,000 instances | 40,366 synthesized cells | signoff `size` |
| Mutants caught | at least 85%, and 70% in control logic | 93.3% (28 of 30), 95% (19 of 20 control) | signoff `mutants` |
| Coverage | 90% lines and branches | 99.8% of lines, 98.8% of branches | signoff `coverage` |

Power on the sustained workload run is 103.6 mW at the typical corner (internal 84.0, switching 19.6, leakage 0.013; of which the clock 34.6 mW and the SRAMs 22.2 mW). The scan shift through every chain of the final
netlist, the four-state simulation and the read-back of every hand-off view passed in R2.

## What is closed and what is open

Closed: the specification (the interface and the implementation plan in `doc/`), the reference model
and its vectors, the RTL (frozen at a10d336, with one change at 2b26f24 that the plan records), the
self-checking testbench (11 runs), both modes' constraints with the long-life set-up, every flow
stage from synthesis to GDS, the hand-off views with their read-back, the eight scan chains and
their shift simulation, the clock tree's insertion, skew and slew, and every check of the sign-off
command (lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals).

Open: the clock-trunk rule of the specification. The stock router gives the balance chains' short
nets Metal1 and Metal2 guides only, draws each pin's first piece at single width on Metal2 and jogs
on Metal2 and Metal3 near the pins. A scripted trunk router put the whole trunk on Metal4 and Metal5
at double width and spacing (run T4), but left two pins unjoined and two antenna violations, so it
is not in the flow. See `runs/t1_clock_trunk.rst` and `signoff/pending`.

Also known:

- The ECO stage routes only the nets of changed cells and keeps a round only if no class gets worse,
  but the detailed router, started on a routed database, rewrites every trunk net, so every round
  tried so far was rejected (run E1). On R2's routed block it found no miss and ran no round.
- Runs C6 and R2 ran the same clock-tree and routing scripts at 8 threads on placements built from
  the same inputs (R1's and R2's own, of equal cell area), yet gave different routed results (setup
  +0.353 and +0.433 ns). Whether the placements or a later stage differ has not been found.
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
lock,design,bench,mutants,coverage`, builds the block through placement, holds the placed database
to its supply, macro, constraint, floorplan and scan rules, shifts a pattern through every chain,
and runs `signoff run --early` on the placed database. Through `.ci/run`, on a clean checkout of this
machine with an empty HOME, it took 6 minutes 24 seconds.

`make signoff` builds everything from the RTL to the GDS and the hand-off views (GDS, abstract LEF,
netlists, SPEF and Liberty at the slow and fast corners, stand-alone SDC for both modes, clock-trunk
report), reads every view back, and runs the sign-off command with the project's own checks. Run R2
took 58 minutes on a clean checkout at the pinned 8 threads. `make check-tests` runs each of the
project's own checks on a bad input, which it must fail.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, the four-state and scan shift simulations, and the bench vectors in `tests/cases/` (generated by `tests/gen_vectors.py`) |
| `model/` | the Python reference model and its self-checks |
| `constraints/` | one SDC per mode (`func`, `shift`) with the long-life set-up |
| `flow/` | synthesis settings and the Tcl stages of the flow, the views and the layout picture |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

`build/` holds everything that is built. It is not committed.
