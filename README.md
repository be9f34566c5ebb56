# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block](runs/rbd_route.png)

**The block is not signed off.** The last full `make signoff` (run B8) misses setup slack by
0.357 ns (12 endpoints) and hold slack by 0.047 ns (8 endpoints), and the data slew limit on 44 pins.
DRC and LVS pass. The clock-trunk rule of the specification is also missed. The open items stand in `signoff/pending`.

## Targets and results

Figures are from run B8, the frozen RTL of a10d336 built with the stages of commit cfe9b51 (the
same as in 2e37d9f), unless the row names another run. Timing is at the slow corner (1.08 V, 125 C) with the
long-life derates (late cells 1.12, early 0.95, nets 1.05 and 0.95) and the specification's
uncertainty, on extracted parasitics.

| Target | Limit | Measured | Run, tool |
|---|---|---|---|
| Tile period at 2:1, every rotation (`bench_tile_cycles`) | at most 600 core cycles | 525 | bench `workload`, signoff |
| Start to first sample (`bench_start_latency`) | at most 7 cycles, equal for every tile | 6, equal | bench, every run, signoff |
| Setup slack, every mode and corner | at least 0 | -0.357 ns at slow (12 endpoints, TNS -0.663 ns, `u_parser/plane_clear` to the M plane's FIFO) | B8, signoff |
| Hold slack, every mode and corner | at least 0 | -0.047 ns at fast (8 endpoints, table SRAM `A_DIN`) | B8, signoff |
| Core clock insertion delay | at most 3.0 ns | 1.977 ns | B8, `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.326 ns | B8, `scripts/check_clock_tree.tcl` |
| Clock slew at every clock-tree pin, slow and fast | at most 0.5 ns | 0.302 ns | B8, `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | met | B8, signoff `clocks` |
| Data transition | at most 1.0 ns | 1.661 ns, 44 pins over (M plane FIFO) | B8, signoff |
| Clock trunks on Metal4 and Metal5 at double width | every segment | 2,547 of 5,662 segments off Metal4 and Metal5 (8.3 of 80.3 mm), 905 at single width | B8, `scripts/trunk_report.tcl` |
| Port budgets (west 3.6 ns, east 2.5 ns) and port-register skew | as the limits give | met | B8, signoff `sdc`, `clocks` |
| Static IR drop | at most 2% a rail | met (B6: 0.27%, 3.23 mV) | B8 and B6, signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 52.0% start | P8, `scripts/check_floorplan.tcl` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met, no TopMetal2 shape | B8, signoff `routing`, `scripts/check_tm2.py` |
| DRC, LVS | no marker | 0 markers (main and extra rules), LVS clean | B8, signoff |
| Size | about 30,000 instances | 41,514 synthesized cells | P8, signoff `size` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 in B6, passed again in B8 | B6, B8, signoff |
| Coverage | 90% lines and branches | 99.8%, 98.7% | B6, signoff |

Power on the workload run is 102.7 mW at the typical corner in B8 (B6: 103.2 mW, of which the
clock 34.4 mW and the SRAMs 22.3 mW). The scan shift through the final netlist and the four-state
simulation passed in B8.

## What is closed and what is open

Closed: the specification (the interface and the implementation plan in `doc/`), the reference model and its
vectors, the full RTL (frozen at commit a10d336, outline fixed from its netlist), the self-checking
testbench (11 runs, under 5 s together), both modes' constraints with the long-life set-up, every
flow stage from synthesis to GDS and hand-off views, the eight scan chains and their shift
simulation, the own clock checks, and in sign-off: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, sdc, constrained, exceptions and goals.

Open, with their figures in `signoff/pending`:

- setup slack (-0.357 ns, 12 endpoints) and hold slack (-0.047 ns at fast, 8 endpoints);
- data slew (44 pins of the M plane's FIFO over 1.0 ns);
- three `scan_in` ports that reach their first scan flop with no buffer
  (`electrical:port_buffers`);
- the clock-trunk rule: the detailed router's pin-access pieces of the trunk nets lie on Metal2 and
  Metal3, some at single width;
- the ECO stage rejects its own round, because the wider clearing that it needs after `DRT-1231`
  routes about 1,800 nets again and loses setup, so the last violations are not yet fixed by ECO.

The block is one level, so its own timing is flat.

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 kit in `$PDK_ROOT`. The model and the vector generator need only Python 3.

The test command, which CI runs, is:

    make test

It regenerates the bench vectors and compares them with the committed ones, runs the model's
self-checks and the four-state simulation, runs `signoff run signoff/rbd.toml --only
lock,design,bench,mutants`, builds the block through placement, holds the placed database to its
supply, macro, constraint, floorplan and scan rules, shifts a pattern through every chain, and
runs `signoff run --early` on the placed database. It takes about 8 minutes.

`make signoff` builds everything from the RTL to the GDS and the hand-off views (GDS, LEF, Liberty
at the slow and fast corners, netlist, SPEF, SDC) and runs the sign-off command with the project's
own checks. It takes about 80 minutes at 8 threads.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, the four-state and scan shift simulations, and the bench vectors in `tests/cases/` (generated by `tests/gen_vectors.py`) |
| `model/` | the Python reference model and its self-checks |
| `constraints/` | one SDC per mode (`func`, `shift`) with the long-life set-up |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

`build/` holds everything that is built. It is not committed.
