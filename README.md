# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of release 2.0 with antenna diodes at the macros (run M12): the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red over the dimmed routing](runs/m12_rbd_route.png)

**Releases 1.1 to 1.5 are signed off; of release 2.0, the block is, with an antenna diode at every macro input and every cell that a macro drives (run M12, one `make signoff` on a clean checkout of 9baabc2).** The 150 MHz grade of the same run gave `SIGNOFF PASS rbd_150`, but the strict antenna deck reads one gate of its GDS at 200.2, just over the ratio, so it stays open. Release 2.0 is release 1.3's RTL with
five faults mended (design review, rows 52 to 56): each reset now reaches the other clock domain at
an edge of that domain, a packet that waits at the port through a core reset is discarded with the
stale records, the FIFO words load from staged strobes, and the decoder takes a whole buffer word of
up to four runs in a cycle from an eight-byte window (rows 65 to 75). Both ECOs' changes are folded
into the sources, and the block, the 150 MHz grade `rbd_150` and the low-power build `rbd_lp` are
each built from them on release 1.3's outline and pins. Releases 1.1 to 1.3 were built from release
1.1's RTL and two ECOs, whose patches stay in `eco/`, and releases 1.4 and 1.5 from release 1.3's
RTL. All five build at commit 47ddb64. Run R8 signed off release 1.4 and run L7 release 1.5.

Three states of release 2.0 have figures:

- **With antenna diodes at the macros** (8b2dfec and later), run M12 ran `make signoff` on a clean
  checkout of 9baabc2 (the later commits change comments, documents and records only):
  - the block gave `SIGNOFF PASS rbd: 29 passed`, with every project check passed, among them the
    diode check (2,772 macro pins and 576 driven cell pins, each with a diode of its own) and the
    strict antenna deck on its GDS, which counts the metal and the gates inside the SRAMs, with no
    marker. The tile period is 543 core cycles, setup +0.2616 ns and hold +0.0237 ns;
  - the 150 MHz grade gave `SIGNOFF PASS rbd_150: 30 passed`, with the tile period at 555 core
    cycles, setup +0.0961 ns and hold +0.0439 ns, and every project check passed but the strict
    antenna deck: one gate, the input of `u_parser/place21537` (net `u_parser/net21546`), reads
    200.2 on Metal3 against 200, where the router's check reads 199.53 and adds no diode;
  - the low-power build's global-route stage stopped at setup -0.696 ns, under its floor of
    -0.5 ns: the legalization around the new diodes moved 686 cells more than 20 um, up to
    186 um, out of the crowded channel below `u_table0`, so the build was not laid out.
- **With the decoder of up to four runs a cycle, without the macro diodes** (766d167 to 327f5ae),
  run M11 signed off the block and the grade on a clean checkout of e56fcab, with the same tile
  periods; their GDS carry no macro diodes and were not run through the strict antenna deck.
- **Up to 805d638**, with a decoder of at most two runs a cycle, run M7 built all three levels in
  one `make signoff`. Each level was open on the tile period alone (635 core cycles, 649 at the
  grade's period), and every project check passed.

The rows of `signoff/pending` say what is open: the low-power build, the grade's strict antenna
marker, and a `make signoff` of all three levels on a clean checkout of one commit.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them. The block's and the grade's figures come from run M12 at 9baabc2, with the macro
diodes, each from its sign-off and project checks. The low-power build's come from run M7 at 805d638, with the decoder of at most two runs a cycle, except where a cell names 766d167, and
those of release 1.3 from R8. The grade's limits differ where the row says so.

| Target | Limit | Block `rbd` | 150 MHz grade `rbd_150` | Low-power build `rbd_lp` | Release 1.3 (R8) | Tool |
|---|---|---|---|---|---|---|
| Tile period at 2:1, longest interval in steady state over the bench's workload codes | at most 600 core cycles | 543 (chained five-byte code); **635** at 805d638, pair-copy-C code | 555; **649** at 805d638 | 543 at 766d167; **635** at 805d638 | 525 as the mean over random tiles; 688 at the first-quarter code (run M1) | bench `workload`, signoff `goals` |
| Start to first sample | at most 7 cycles; grade and low-power build 6 | 6, equal | 6, equal | 6, equal | 6 | bench, every run |
| Bench runs, RTL and both netlists | every run passes | 16 of 16, gate-level 24 of 24 | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 | 15 of 15 | signoff `bench`, `gatesim` |
| Setup slack, both modes, every corner | at least 0 | +0.2616 ns (`func`); `shift` +1.092 ns | +0.0961 ns (`func`); `shift` +1.248 ns | +0.2954 ns (`func`); `shift` +1.099 ns | +0.4499 ns | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0237 ns (fast) | +0.0439 ns (fast) | +0.0335 ns (fast) | +0.0477 ns | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.158 ns | 2.219 ns | 2.898 ns | 2.180 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.363 ns | 0.377 ns | 0.493 ns | 0.377 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every tree pin, slow and fast | at most 0.5 ns | 0.363 ns | 0.385 ns | 0.463 ns | 0.305 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 71.2 ps | 60.0 ps | 120.9 ps | 124 ps | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | no pin over | no pin over | no pin over | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 3,855 segments of 815 nets, every pin joined | 3,861 of 807 nets | 5,872 of 1,601 nets | 3,722 of 807 nets | `scripts/trunk_report.tcl` |
| Clock-domain crossings | every one listed and synchronized | met | met | met | met | signoff `crossings` |
| Static IR drop | at most 2% a rail | 0.206% (worst rail) | 0.173% (worst rail) | 0.166% (VSS), 0.110% (VDD) | 0.134% (VSS) | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 56.2% start | the block's, 56.2% | the block's, 51.0% | 51.8% | signoff `goals`, `frozen` |
| DRC, LVS, antennas | no marker, the kit's ratios | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean | signoff `drc`, `lvs`, `antenna` |
| Antenna diode of its own at every macro input and every cell input that a macro drives | within 40 um and 25 um | 2,772 and 576 pins, farthest 39.9 and 24.9 um | 2,772 and 576 pins, farthest 37.8 and 25.0 um | not built (run M12) | no diodes | `make diode-check` |
| Strict antenna deck on the GDS, the SRAMs' metal and gates counted | no gate at the kit's ratio of 200 | 0 markers | **1 gate at 200.2** (Metal3) | not built (run M12) | not run | `make antenna-strict` |
| Spare groups | a whole group within 75 um, 7 loads a tie | 71.15 um | 65.95 um | 69.01 um | 66.88 um | `scripts/check_spares.tcl` |
| Scan chains | every register on a chain of its clock | 8 chains, shifted | 8 chains, shifted | 8 chains, shifted | 8 chains | `scripts/check_floorplan.tcl`, shift simulation |
| Mutants caught | at least 85%, 70% in control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 | signoff `mutants` |
| Coverage | 90% of lines and branches | 99.83%, 98.92% | 99.83%, 98.92% | 99.82%, 99.23% | 99.8%, 99.0% | signoff `coverage` |
| Power on the workload, typical | reported; the low-power build at most 88 mW | 104.65 mW | 111.10 mW at 6.666 ns | 74.02 mW, under its goal of 88 mW | 103.65 mW | signoff `power` |

Bold figures miss their limit and stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification (the interface and the plan in `doc/`), the reference model and its
vectors, the mended RTL with both ECOs folded in and the decoder of up to four runs a cycle, the
self-checking testbench with the reset cases, the slow 2:1 codes and the decode-paced tiles, both
modes' constraints, every flow stage from synthesis to GDS for the three levels, the antenna diodes
at the macros with their check and the strict antenna deck, the clock trunk, the hand-off views
with their read-back, the scan chains, and the reviews of the reset and decoder changes (design
review, rows 52 to 75). With the decoder of four runs a cycle and the macro diodes, the block meets
every target and is signed off (run M12), and the grade meets every target but one marker of the
strict antenna deck. Releases 1.4 and 1.5, signed off before release 2.0, are described by runs R1
to R8 and L1 to L7 and the plan's sections on ECO 1, ECO 2, the grade and the low-power build.

Open, the rows of `signoff/pending`:

- the low-power build with the decoder of four runs a cycle: in run M12 its global-route stage
  stopped at setup -0.696 ns (floor -0.5 ns), after the legalization around the macro diodes moved
  686 cells over 20 um, up to 186 um, out of the channel below `u_table0`. A trial that took sites
  free of every cell first read -0.489 ns but left 21 pins without a diode within reach and still
  moved a cell 185 um (record M12). Room for the diodes is not yet kept from placement on.
  Before the diodes, its clock slew read 0.646 ns (run M10) and its first trunk stage left 2 pins
  unjoined (run M11), which 894f754 mends on a trial;
- the grade's strict antenna marker: the input of `u_parser/place21537` (net `u_parser/net21546`)
  reads 200.2 on Metal3 against 200 in its GDS (run M12), where `check_antennas` reads 199.53, so
  no stage adds a diode there;
- one `make signoff` of all three levels on a clean checkout of one commit.

Known items, each written up where the pointer says:

- The decoder of 766d167 adds 93,657 um² to the block's synthesis and takes the starting
  utilization on the frozen outline from 53.2% to 56.2% (plan, section Decoder throughput).
- The byte store takes a FIFO entry only in a cycle that starts with eight bytes or fewer, so runs
  of words of six to eight bytes can run at pair speed; the bench's staggered dense codes still
  come every 518 cycles (design review, row 72).
- The races that rows 54, 55, 59, 60 and 62 of the design review mend cannot be shown by a
  zero-delay simulation; their fixes rest on the reasoning of the plan, section Reset nets. The
  bench's reset cases of those rows pass before and after the mends.
- The low-power build routes twice: a clock skew ECO between the routings moves each group of sinks
  into a 0.5 ns window, because the tree stage's placement estimates read the routed tree 0.03 to
  0.57 ns late, by a different amount in each branch (plan, section Release 1.5, Flow). Its 12
  threads make `make signoff` ask for 24 threads of the machine's 15 cores while the block builds;
  run M7 took 3 hours 40 minutes.
- The low-power build carries the clock buffers that the skew ECO adds (126 in run M6, 73 stages
  in run M10). In run M10, 523 of its design cells moved by up to 41 um for the 14 spare groups
  packed among them, and its ECO stage removes no buffer (records M6 and M10).
- The clock leaf ECO leaves a leaf buffer that hangs on the trunk with its output open when all its
  loads move: two on the grade in run M10. Such a buffer still takes the clock's power.
- The block's Metal2 marker was found only by sign-off's deck; the router's own check read markers
  at the ECO stage on every level (56 on the block), as in earlier runs, where the deck then found
  none.
- The block's mutant survivors at 766d167 are 2, 9 and 10; the plan, section Mutant survivors,
  gives why none changes an output within the interface. The bench's bound of 700 cycles between
  tile starts catches a buffer never released from its reading role, and its decode-paced tiles a
  walk entry that sends its words to pair steps.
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

It checks the vectors against the model, runs the model's self-checks, the four-state simulation and
sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` on the block, the grade and the
low-power build, runs the digest, bench-run and power-breakdown comparisons on bad inputs, builds
the block through placement with its own checks and a scan shift, and runs `signoff run --early` on
the placed block and on the grade's and the low-power build's netlists, and runs the strict antenna deck and its report check on a gate
without and with a diode (`make antenna-case`). It runs the three levels
side by side, each with its log in `build/test/`. Through `.ci/run`, on a clean clone of 766d167
with an empty HOME, it passed in 18 minutes 11 seconds, with the grade's bench at 555 cycles and the
low-power build's at 543, and the grade's and the low-power build's mutants caught with the block's
survivors. The later commits change records, documents, a bench comment, the power level script
the view read-back, and the stages after placement (clock tree, spare groups, ECO, clock leaf ECO,
the block's reroute ECO), none of which `make test` runs, and 8b2dfec adds the strict antenna
deck's case (`make antenna-case`) to it, which ran here on its own but not yet through `.ci/run`.

    make signoff

builds the block to its GDS and hand-off views and signs it off, and builds and signs off the
grade and the low-power build beside it, at 8, 4 and 12 threads, followed by the low-power build's
equivalence with the block's synthesized netlist and the power breakdown of both. Each level's
checks include the diode check on its final database (`make diode-check`) and the strict antenna
deck on its GDS (`make antenna-strict`), which counts the metal and the gates inside the macros.
`make check-tests` (with `make diode-case`), `make spares-case` and `make g150-check-tests` run
the project's own checks on bad inputs. The plan's
section Building and checking lists every make target and folder, and the integration notes say how
to use the views, the spare cells, the grade and the low-power build. Releases 1.1 to 1.5 are built
at commit 47ddb64.

`build/` holds everything that is built. It is not committed.
