# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of release 2.0 (run M2): the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red over the dimmed routing](runs/m2_rbd_route.png)

**Release 1.4 is the last signed-off release; release 2.0 is built and checked but not signed
off.** Release 2.0 is release 1.3's RTL with five faults mended (design review, rows 52 to 56):
each reset now reaches the other clock domain at an edge of that domain, a packet that waits at the
port through a core reset is discarded with the stale records, the FIFO words load from staged
strobes, and the decoder writes a whole buffer word in a cycle of repeat and copy runs. Both ECOs'
changes are folded into the sources, and the block, the 150 MHz grade `rbd_150` and the low-power
build `rbd_lp` are each built afresh from them through the whole flow on release 1.3's outline and
pins. Releases 1.1 to 1.3 were built from release 1.1's RTL and two ECOs; their patches and make
files stay in `eco/` and run at commit 47ddb64, and R8 signed off release 1.4 there.

Release 2.0 is not signed off, for these reasons, each a row of `signoff/pending`:

- The tile period misses the specification's 600 core cycles at one 2:1 code: 635 cycles (649 at
  the grade's period) where plane C holds 2-sample copy runs and M, Y and K the code that needs its
  bytes in the first quarter. C's beats come behind the other planes' heads in the order by need,
  and its short runs then take a pair a cycle. Every other code measured, random ones among them,
  comes every 518 to 522 cycles, the readout's period (plan, section Decoder throughput). Three
  attempts (word steps within a run, 16-entry plane FIFOs, word steps across runs) missed that code.
- The grade's scan chain 0 ends on the first stage of a reset synchronizer, which sign-off's
  `crossings` fails, and its spare groups leave 25 decoder and readout cells over 75 um from a
  whole group (record M3).
- The low-power build's typical clock-pin slew is 272.82 ps at one register, over sign-off's 150 ps,
  and its core clock skew 0.666 ns, over 0.6 ns (record M4).
- The three levels were run through sign-off in this machine's build folder (runs M2 to M4), not
  by `make signoff` on a clean checkout, and the grade's DRC had not finished.

Sign-off's full runs on the three levels' final databases, in this machine's build folder, passed
every check that the layout answers (size, structure, placement, grid, antennas, equivalence,
macros, electrical, parasitics, corners, slack, clocks of the block and the grade, constraints,
exceptions, SDC, routing, RTL and LVS), and their bench, coverage, mutants, gate-level runs, power
and IR drop passed when run again with the bench of 9e14257. DRC passed on the block and the
low-power build; on the grade it had not finished when this was written. `runs/signoff.csv` holds
the full runs' figures of the block and the low-power build, and the grade's rows of run R8. The lines of each run and what each left open are in
records M2 to M4.

## Targets and results
## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them. The figures of release 2.0 come from runs M1 to M4 in this machine's build folder;
release 1.3's from R8. The grade's limits differ where the row says so.

| Target | Limit | Block `rbd` (M2) | 150 MHz grade `rbd_150` (M3) | Low-power build `rbd_lp` (M4) | Release 1.3 (R8) | Tool |
|---|---|---|---|---|---|---|
| Tile period at 2:1, longest interval in steady state | at most 600 core cycles | **635**, pair-copy-C code; 518 to 522 for every other code | **649**; 518 to 522 otherwise | **635**; 518 to 522 otherwise | 525 as the mean over random tiles; 688 at the first-quarter code (run M1) | bench `workload`, signoff `goals` |
| Start to first sample | at most 7 cycles; grade and low-power build 6 | 6, equal | 6, equal | 6, equal | 6 | bench, every run |
| Bench runs, RTL and both netlists | every run passes | 12 of 12, and the netlists from four starts | 12 of 12 | 12 of 12 | 12 of 12 | signoff `bench`, `gatesim` |
| Setup slack, both modes, every corner | at least 0 | +0.5073 ns (`func`); `shift` +1.619 ns | +0.1059 ns (`func`); `shift` +1.093 ns | +0.4986 ns (`func`); `shift` +0.613 ns | +0.4499 ns | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0419 ns (fast) | +0.0569 ns (fast) | +0.0054 ns (fast) | +0.0477 ns | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.092 ns | 2.245 ns | 2.650 ns | 2.180 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.488 ns | 0.467 ns | **0.666 ns** | 0.377 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every tree pin, slow and fast | at most 0.5 ns | 0.309 ns | 0.298 ns | 0.450 ns | 0.305 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | met | 92.0 ps, after the grade's clock leaf ECO | **272.82 ps** at `u_fetch/out_x[2]`, 5 pins over | 124 ps | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | no pin over | no pin over | no pin over | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 3,758 segments of 796 nets, every pin joined | 3,818 of 792 nets | 3,968 of 912 nets | 3,722 of 807 nets | `scripts/trunk_report.tcl` |
| Clock-domain crossings | every one listed and synchronized | met | **chain 0 ends on a reset synchronizer's first stage** | met | met | signoff `crossings` |
| Static IR drop | at most 2% a rail | 0.14% (VSS), 0.10% (VDD) | 0.17% (VSS), 0.12% (VDD) | 0.15% both rails | 0.134% (VSS) | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 53.1% start | the block's, 53.1% | the block's, 51.0% | 51.8% | signoff `goals`, `frozen` |
| DRC, LVS, antennas | no marker, the kit's ratios | DRC passed, LVS clean, no antenna violation | DRC not finished when this was written; LVS clean, no antenna violation | DRC passed, LVS clean, no antenna violation | 0 markers, LVS clean | signoff `drc`, `lvs`, `antenna` |
| Spare groups | a whole group within 75 um, 7 loads a tie | 71.72 um | **84.82 um**, 25 cells over 75 um | 73.50 um | 66.88 um | `scripts/check_spares.tcl` |
| Scan chains | every register on a chain of its clock | 8 chains, shifted | 8 chains, shifted | 8 chains, shifted | 8 chains | `scripts/check_floorplan.tcl`, shift simulation |
| Mutants caught | at least 85%, 70% in control logic | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 28 of 30, 18 of 20 | signoff `mutants` |
| Coverage | 90% of lines and branches | 99.81%, 99.23% | 99.81%, 99.23% | 99.82%, 99.23% | 99.8%, 99.0% | signoff `coverage` |
| Power on the workload, typical | reported; the low-power build at most 88 mW | 107.03 mW | see record M3 | 71.28 mW, under its goal of 88 mW | 103.65 mW | signoff `power` |

Bold figures miss their limit and stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification (the interface and the plan in `doc/`), the reference model and its
vectors, the mended RTL with both ECOs folded in, the self-checking testbench with the reset cases
and the slow 2:1 codes of the mends, both modes' constraints, every flow stage from synthesis to
GDS for the three levels, the clock trunk, the hand-off views with their read-back, the scan chains,
and the reviews of the reset and decoder changes (design review, rows 52 to 65). Release 1.4, the
last signed-off release, is described by runs R1 to R8 and the plan's sections on ECO 1, ECO 2 and
the grade.

Open, each a row of `signoff/pending`:

- the tile period of the pair-copy-C 2:1 code, 635 core cycles (plan, section Decoder throughput);
- the grade's scan chain 0, which ends on the first stage of `u_fab_side_reset`, and its spare
  group distance (record M3);
- the low-power build's typical clock-pin slew and its core clock skew (record M4);
- `make signoff` of release 2.0 on a clean checkout.

Known items, each written up where the pointer says:

- The races that rows 54, 55, 59, 60 and 62 of the design review mend cannot be shown by a
  zero-delay simulation; their fixes rest on the reasoning of the plan, section Reset nets. The
  bench's reset cases of those rows pass before and after the mends.
- The layouts of M2 to M4 were built from the RTL text of 15ba09d; 41aa6d6 moved a declaration that
  Icarus needs, which sign-off's `equiv` proves changes no function but which gives another
  netlist, and the build folder's dates were set forward so that make kept the databases (record M2).
- Sign-off's full runs of M2 to M4 read the bench before 9e14257, whose workload run stopped on the
  tile period, so bench, coverage, mutants, gate-level runs, power and IR drop were run again with
  the bench of 9e14257, and crossings with the configuration of ea85dc1 (records M2 to M4).
- The block's mutant survivors in M2 are 2, 5, 9, 10, 104 and 109. Record M1 gives why 2, 9, 10
  and 109 change no output within the interface, and 104 is the old 102, a start value that no step
  reads. Mutant 5, `!read_busy` stuck at 1 in a buffer's release from its reading role, was drawn
  for the first time and is not yet analysed.
- The low-power build's monochrome page was measured only on release 1.3's RTL, at 27.56 mW (run
  L7); on the mended RTL its workload power is 71.28 mW against 69.30 mW there.
- `check_setup` lists the unused spare flops' clock pins as unclocked, since their clocks are tied
  low (integration notes, section Hand-off views).
- Of the trunk: its stage's own timing line leaves out the trunk's wire parasitics, which routing's
  extraction has (record T5), and its antenna rule counts every load as the smallest gate (plan,
  section Clock tree).
- The leaf sizing of the low-power build rests on two ratios (plan, section Release 1.5), and on
  the mended RTL it left a small leaf buffer on a long leaf net.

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
side, each with its log in `build/test/`. Through `.ci/run`, on a clean clone of 33d6ee7 with an
empty HOME, it passed in 21 minutes while three sign-off runs shared the machine; later commits
change documents, records and `signoff/pending` rows of checks that it does not run.

    make signoff

builds the block to its GDS and hand-off views and signs it off, and builds and signs off the
grade and then the low-power build beside it, followed by the low-power build's equivalence with
the block's synthesized netlist and the power breakdown of both. `make check-tests`, `make
spares-case` and `make g150-check-tests` run the project's own checks on bad inputs. The plan's
section Building and checking lists every make target and folder, and the integration notes say how
to use the views, the spare cells, the grade and the low-power build. Releases 1.1 to 1.3 are built
by the make files in `eco/` at commit 47ddb64.

`build/` holds everything that is built. It is not committed.
