# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of release 2.0 (run M5): the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red over the dimmed routing](runs/m5_rbd_route.png)

**Releases 1.1 to 1.5 are signed off; release 2.0 is built and checked but not signed off.**
Release 2.0 is release 1.3's RTL with five faults mended (design review, rows 52 to 56): each reset
now reaches the other clock domain at an edge of that domain, a packet that waits at the port
through a core reset is discarded with the stale records, the FIFO words load from staged strobes,
and the decoder writes a whole buffer word in a cycle of repeat and copy runs. Both ECOs' changes
are folded into the sources, and the block, the 150 MHz grade `rbd_150` and the low-power build
`rbd_lp` are each built from them through the whole flow on release 1.3's outline and pins.
Releases 1.1 to 1.3 were built from release 1.1's RTL and two ECOs, whose patches stay in `eco/`,
and releases 1.4 and 1.5 from release 1.3's RTL. All five build at commit 47ddb64. Run R8 signed off
release 1.4 and run L7 release 1.5.

The block and the grade come from run M5, `make signoff` on a clean checkout of 7fae1ee (the grade
built again from its tree stage at fb3dfa2). The block gave `SIGNOFF OPEN rbd (not signed off): 28
passed; open: goals`, open only on the tile period below. The grade gave `SIGNOFF FAIL rbd_150`,
failed only on a pending row for its scan chain that its mended stitch no longer needs; the row is
gone, and `--only crossings` on the same build at 3bf4d75 passed 14 of 14 items. It is otherwise
open only on the tile period. The low-power build comes from run M6, built from its sources at
2587959 to its first routing and from its clock skew ECO on at 453a4c9, at 12 threads (record M6).
Its project checks all pass, and sign-off at e044683 gave `SIGNOFF OPEN rbd_lp (not signed off):
29 passed; open: goals`, open only on the tile period.

Release 2.0 is not signed off, for these reasons, each a row of `signoff/pending`:

- The tile period misses the specification's 600 core cycles at one 2:1 code: 635 cycles (649 at
  the grade's period) where plane C holds 2-sample copy runs and M, Y and K the code that needs its
  bytes in the first quarter. C's beats come behind the other planes' heads in the order by need,
  and its short runs then take a pair a cycle. Every other code measured, random ones among them,
  comes every 518 to 522 cycles, the readout's period (plan, section Decoder throughput). Three
  attempts (word steps within a run, 16-entry plane FIFOs, word steps across runs) missed that code.
- No single `make signoff` of one commit has built all three levels. The block and the grade were
  built at 7fae1ee and fb3dfa2 and the low-power build at 2587959 and 453a4c9. Later commits change
  the block's and the grade's flow in the trunk stage's step that gives a mirrored trunk cell its
  orientation back, the spare stage, the trunk stage's start database and the trunk's wire writer.
  On run M5's databases the first finds no mirrored cell on the block, the new spare stage gives
  every cell of both levels the place it had, and the wire writer finds no jog to bridge (records
  M5 and M6), but neither level was built again.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them. The figures of the block and the grade come from run M5, those of the low-power
build from run M6 and those of release 1.3 from R8. The grade's limits differ where the row says
so.

| Target | Limit | Block `rbd` | 150 MHz grade `rbd_150` | Low-power build `rbd_lp` | Release 1.3 (R8) | Tool |
|---|---|---|---|---|---|---|
| Tile period at 2:1, longest interval in steady state | at most 600 core cycles | **635**, pair-copy-C code; 518 to 522 for every other code | **649**; 518 to 522 otherwise | **635**; 518 to 522 otherwise | 525 as the mean over random tiles; 688 at the first-quarter code (run M1) | bench `workload`, signoff `goals` |
| Start to first sample | at most 7 cycles; grade and low-power build 6 | 6, equal | 6, equal | 6, equal | 6 | bench, every run |
| Bench runs, RTL and both netlists | every run passes | 16 of 16, gate-level 24 of 24 | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 | 15 of 15 | signoff `bench`, `gatesim` |
| Setup slack, both modes, every corner | at least 0 | +0.4972 ns (`func`); `shift` +2.044 ns | +0.0751 ns (`func`); `shift` +1.347 ns | +0.2954 ns (`func`); `shift` +1.099 ns | +0.4499 ns | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0341 ns (fast) | +0.0165 ns (fast) | +0.0335 ns (fast) | +0.0477 ns | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.226 ns | 2.167 ns | 2.898 ns | 2.180 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.516 ns | 0.421 ns | 0.493 ns | 0.377 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every tree pin, slow and fast | at most 0.5 ns | 0.325 ns | 0.357 ns | 0.463 ns | 0.305 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 141.9 ps | 125.0 ps | 120.9 ps | 124 ps | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | no pin over | no pin over | no pin over | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 3,691 segments of 760 nets, every pin joined | 3,677 of 754 nets | 5,872 of 1,601 nets | 3,722 of 807 nets | `scripts/trunk_report.tcl` |
| Clock-domain crossings | every one listed and synchronized | met | met | met | met | signoff `crossings` |
| Static IR drop | at most 2% a rail | 0.128% (VSS), 0.103% (VDD) | 0.144% (VSS), 0.149% (VDD) | 0.166% (VSS), 0.110% (VDD) | 0.134% (VSS) | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 53.2% start | the block's, 53.2% | the block's, 51.0% | 51.8% | signoff `goals`, `frozen` |
| DRC, LVS, antennas | no marker, the kit's ratios | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean | signoff `drc`, `lvs`, `antenna` |
| Spare groups | a whole group within 75 um, 7 loads a tie | 70.10 um | 71.83 um | 69.01 um | 66.88 um | `scripts/check_spares.tcl` |
| Scan chains | every register on a chain of its clock | 8 chains, shifted | 8 chains, shifted | 8 chains, shifted | 8 chains | `scripts/check_floorplan.tcl`, shift simulation |
| Mutants caught | at least 85%, 70% in control logic | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 | signoff `mutants` |
| Coverage | 90% of lines and branches | 99.81%, 99.23% | 99.81%, 99.23% | 99.82%, 99.23% | 99.8%, 99.0% | signoff `coverage` |
| Power on the workload, typical | reported; the low-power build at most 88 mW | 106.60 mW | 113.46 mW at 6.666 ns | 74.02 mW, under its goal of 88 mW | 103.65 mW | signoff `power` |

Bold figures miss their limit and stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification (the interface and the plan in `doc/`), the reference model and its
vectors, the mended RTL with both ECOs folded in, the self-checking testbench with the reset cases
and the slow 2:1 codes of the mends, both modes' constraints, every flow stage from synthesis to
GDS for the three levels, the clock trunk, the hand-off views with their read-back, the scan chains,
and the reviews of the reset and decoder changes (design review, rows 52 to 65). The block and the
grade meet every target but the tile period, and so does the low-power build. Releases 1.4 and
1.5, the last signed-off releases, are described by runs R1 to R8 and L1 to L7 and the plan's sections
on ECO 1, ECO 2, the grade and the low-power build.

Open, each a row of `signoff/pending`:

- the tile period of the pair-copy-C 2:1 code, 635 core cycles (plan, section Decoder throughput);
- one `make signoff` of a single commit that builds all three levels.

Known items, each written up where the pointer says:

- The races that rows 54, 55, 59, 60 and 62 of the design review mend cannot be shown by a
  zero-delay simulation; their fixes rest on the reasoning of the plan, section Reset nets. The
  bench's reset cases of those rows pass before and after the mends.
- The grade's layout in run M5 was built from its tree stage on at fb3dfa2, on the synthesis and
  placement of 7fae1ee (record M5). The low-power build of run M6 was built again from its skew
  stage on at 453a4c9, in a second checkout whose unchanged files were given the first checkout's
  dates, so that make kept the stages up to the first routing, which 453a4c9 does not change.
- The low-power build routes twice: a clock skew ECO between the routings moves each group of sinks
  into a 0.5 ns window, because the tree stage's placement estimates read the routed tree 0.03 to
  0.57 ns late, by a different amount in each branch (plan, section Release 1.5, Flow). Its 12
  threads make `make signoff` ask for 24 threads of the machine's 15 cores while the block builds.
- The low-power build carries 126 clock buffers that the skew ECO adds, and 233 design cells moved
  by up to 15 um for the seven spare groups packed among them (record M6).
- The block's mutant survivors are 2, 9, 10, 104 and 109; the plan, section Mutant survivors,
  gives why none changes an output within the interface. The bench's bound of 700 cycles between
  tile starts catches mutant 5 (a buffer never released from its reading role).
- `check_setup` lists the unused spare flops' clock pins as unclocked, since their clocks are tied
  low (integration notes, section Hand-off views).
- Of the trunk: its stage's own timing line leaves out the trunk's wire parasitics, which routing's
  extraction has (record T5), and its antenna rule counts every load as the smallest gate (plan,
  section Clock tree).
- The low-power build's monochrome page was measured only on release 1.3's RTL, at 27.56 mW (run
  L7).

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. The
model and the vector generator need only Python 3.

The test command, which CI runs, is:

    make test

It checks the vectors against the model, runs the model's self-checks, the four-state simulation
and sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` on the block, the grade and the
low-power build, runs the digest, bench-run and power-breakdown comparisons on bad inputs, builds the
block through placement with its own checks and a scan shift, and runs `signoff run --early` on the
placed block and on the grade's and the low-power build's netlists. It runs the three levels side by
side, each with its log in `build/test/`. Through `.ci/run`, on a clean clone of 7c0bc9c with an
empty HOME, it passed in 17 minutes 36 seconds while the low-power build of run M6 shared the
machine. Later commits change the skew stage's script, which `make test` does not run, pending rows
of checks that it does not run, records and documents.

    make signoff

builds the block to its GDS and hand-off views and signs it off, and builds and signs off the
grade and the low-power build beside it, at 8, 4 and 12 threads, followed by the low-power build's
equivalence with the block's synthesized netlist and the power breakdown of both. `make check-tests`, `make
spares-case` and `make g150-check-tests` run the project's own checks on bad inputs. The plan's
section Building and checking lists every make target and folder, and the integration notes say how
to use the views, the spare cells, the grade and the low-power build. Releases 1.1 to 1.5 are built
at commit 47ddb64.

`build/` holds everything that is built. It is not committed.
