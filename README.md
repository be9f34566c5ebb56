# Dervock-RBD

Dervock-RBD is the rotated-band tile decompressor of a duplex production-printer engine controller.
It takes compressed CMYK band data from the band DMA on a 64-bit AXI4-Stream (fabric clock, 125 MHz),
requests the tiles of each band in rotated-page order, decodes four run-length coded planes of 32x32
8-bit tiles and delivers them rotated by 0, 90, 180 or 270 degrees to the halftone screener, two
samples a plane each core cycle (140 MHz). It is one flat hardened block, `rbd`, on IHP SG13G2 with
ten kit SRAMs, built for a ten-year long-life grade.

![Routed block of release 1.3 (runs R5 and R8): the tile SRAM rows, the two logic channels and the west column, with the clock trunk in red over the dimmed routing](runs/rbd_route.png)

**Release 1.4 is signed off; release 1.5 is not yet.** Release 1.4 is release 1.3 unchanged plus
the 150 MHz grade `rbd_150`: release 1.3's RTL, function, port timing, start latency, outline, pins
and pin order, built afresh through the whole flow for a 6.666 ns core clock under the same
long-life set-up, as a drop-in (`grade/`, `signoff/rbd_150.toml`). Release 1.3 is ECO 2 on release
1.2, made on the metal layers alone: the start flag (`err_flags` bit 3) is set only where
`scr_tile_start` rises while `scr_tile_ready` is low. Release 1.2 is ECO 1 on release 1.1 (format
errors fill from the row above). Each ECO lives in `eco/` beside the frozen RTL, constraints and
flow, with its own sign-off level.

Run R8, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 1e83d1e with an empty
build folder (2 hours 36 minutes 54 seconds), rebuilt releases 1.1 to 1.3 with R3's, R4's and
R5's stage digests and the grade with R6's, and the sign-off command gave:

    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rbd_150: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.5 will be release 1.4 unchanged plus the low-power build `rbd_lp`: release 1.3 with 98
clock gates on its rarely loaded register banks, smaller clock leaf buffers and power recovery on
the data paths, as a drop-in with release 1.3's function, port timing, latency, outline and pins
(`lowpower/`, `signoff/rbd_lp.toml`, plan section Release 1.5). Run L7 built it at commit 3f1d5c9
in this machine's build folder and signed it off alone:

    SIGNOFF PASS rbd_lp: 30 passed; not applicable: rebuilt, levels, faults, record

It draws 69.30 mW on the workload against release 1.3's 103.65 mW, under its goal of 88 mW, and
sign-off's `equiv` proves its final netlist against release 1.3's synthesized netlist register by
register. Release 1.5's `make signoff` on a clean checkout, which rebuilds and signs off all five
levels, has not run yet, and it is the one row of `signoff/pending`. The build's layout is in
`runs/rbd_lp_route.png`. Every figure of release 1.3 and the grade below comes from R8, and every
figure of the low-power build from L7.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with the long-life derates (late cells 1.12, early
0.95, nets 1.05 and 0.95) and the specification's uncertainty, on parasitics extracted as sign-off
extracts them. The limits are the block's; the grade's differ where the row says so. Release 1.1's
and 1.2's figures are in `runs/signoff.csv` beside these.

| Target | Limit | Release 1.3, `rbd_eco2` | 150 MHz grade, `rbd_150` | Low-power build, `rbd_lp` (L7) | Tool |
|---|---|---|---|---|---|
| Core clock | 7.142 ns; grade 6.666 ns | 7.142 ns | 6.666 ns | 7.142 ns | constraints |
| Tile period at 2:1, every rotation | at most 600 core cycles | 525 | 525 | 525 | bench `workload`, signoff |
| Start to first sample | at most 7 cycles; grade and low-power build 6; equal for every tile | 6, equal | 6, equal | 6, equal | bench, every run |
| Bench runs, RTL and both netlists | every run passes | 12 of 12 | 12 of 12 at 6.666 ns | 12 of 12 | signoff `bench`, `gatesim` |
| Setup slack, both modes, every corner | at least 0 | +0.4499 ns (`func`); `shift` +4.076 ns, its recovery +1.963 ns | +0.1004 ns (`func`); `shift` +4.262 ns, its recovery +1.518 ns | +0.4646 ns (`func`); `shift` +4.490 ns, its recovery +1.564 ns | signoff `slack` |
| Hold slack, both modes, every corner | at least 0 | +0.0477 ns (fast) | +0.0395 ns (fast) | +0.0390 ns (fast) | signoff `slack` |
| Core clock insertion delay | at most 3.0 ns | 2.180 ns | 2.160 ns | 2.249 ns | `scripts/check_clock_tree.tcl` |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.377 ns | 0.393 ns | 0.444 ns | `scripts/check_clock_tree.tcl` |
| Clock slew at every tree pin, slow and fast | at most 0.5 ns | 0.305 ns | 0.266 ns | 0.455 ns | `scripts/check_clock_slew.tcl` |
| Clock-pin slew at the typical corner | at most 150 ps (sign-off's bar) | 124 ps | 94.2 ps, after the grade's clock leaf ECO | 146 ps, from the tree stage alone | signoff `clocks` |
| Data transition, capacitance, fanout | 1.0 ns and the kit's limits | no pin over | no pin over | no pin over | signoff `electrical` |
| Clock trunks on Metal4 and Metal5 at double width and spacing | every segment | 3,722 segments of 807 nets, every pin joined | 3,635 of 798 nets | 3,420 segments of 741 nets, the bank gates' nets among them | `scripts/trunk_report.tcl` |
| Port budgets (west 3.6 ns, east 2.5 ns), port-register skew | as the limits give | met | met | met | signoff `sdc`, `clocks` |
| Static IR drop | at most 2% a rail | 0.134% (VSS), 0.103% (VDD) | 0.171% (2.05 mV) | 0.17% (VSS), 0.11% (VDD) | signoff `ir` |
| Outline | about 2:1, 52% start | 2,500.80 x 1,251.18 um core, 51.8% start | release 1.3's, 51.7% start | release 1.3's, 49.7% start | signoff `goals`, `frozen` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met | met | met | signoff `routing`, `frozen` |
| DRC, LVS, antennas | no marker, the kit's ratios | 0 markers with the extra rules, LVS clean, no violation | the same | the same | signoff `drc`, `lvs`, `antenna` |
| Size | about 30,000 instances | 40,311 synthesized cells and 9,468 spare cells, 3 of them used | 526 spare groups of its own | 32,196 synthesized cells, 98 bank gates; 526 spare groups of its own | signoff `size`, `scripts/check_spares.tcl` |
| Spare groups | a whole group within 75 um, 7 loads a tie | 66.88 um, 7 loads | 69.65 um, 7 loads | 66.39 um, 7 loads | `scripts/check_spares.tcl` |
| Scan chains | every register on a chain of its clock | 8 chains, the core chains 929 and 930 | 8 chains, 7,185 registers | 8 chains, the core chains 929 and 930 | `scripts/check_floorplan.tcl`, shift simulation |
| Mutants caught | at least 85%, 70% in control logic | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | signoff `mutants` |
| Coverage | 90% of lines and branches | 99.8%, 99.0% | 99.8%, 99.0% | 99.8%, 99.0% | signoff `coverage` |
| Power on the workload, typical | reported; the low-power build at most 88 mW | 103.65 mW (clock 34.6, SRAM 22.2) | 109.55 mW (clock 36.0, SRAM 23.6) | 69.30 mW (clock 15.5, SRAM 22.2); goal at most 88 mW | signoff `power` |
| Power of a monochrome page (K alone), typical | reported | 46.46 mW | not measured | 27.56 mW | signoff `power`, `signoff/*_mono.toml` |

ECO 2's own bounds and figures are in the plan, section ECO 2, and the grade's read paths in
record G2.

## What is closed and what is open

Closed: the specification (the interface and the plan in `doc/`), the reference model and its
vectors, the RTL (frozen at a10d336, with one change at 2b26f24), the self-checking testbench,
both modes' constraints, every flow stage from synthesis to GDS, the clock trunk, the hand-off
views with their read-back, the scan chains, and every check of the sign-off command on all four
levels of release 1.4: release 1.1, ECO 1 (release 1.2), ECO 2 (release 1.3) and the grade. Clean
rebuilds repeat every stage digest (runs D1 to D3, R4 to R8; digests in `runs/r3_digests/` to
`runs/r6_digests/`). The low-power build's patch, flow, checks and sign-off are done (runs L1 to
L7), and its power is 33% below release 1.3's.

Open: release 1.5's `make signoff` on a clean checkout of all five levels, the one row of
`signoff/pending`. Until it has run, release 1.4 is the release.

Known items, each written up where the pointer says:

- ECO 2's bench cases are epochs of the `screener` run, as sign-off takes at most 12 runs (design
  review, row 30).
- Sign-off's proof that mutant 102 changes no output runs out of time on ECO 2's RTL, so it counts
  as a survivor on ECO 2 and the grade (plan, section Verification).
- The bound on the nets that an ECO routes again rests partly on measurement (records E3, E4).
- ECO 1's patch script matches nets by simulation only; sign-off's `equiv` proves the result
  (plan, section ECO 1).
- The spare report knows a used spare by the ECO's list, and ECO 2's script marks `dont_touch`
  again only on tie nets that keep loads (record S2).
- The grade's synthesis gives the 7,142 ps netlist, as the area script does not read the period
  (record G2).
- The grade's clock leaf ECO selects pins over 135 ps and fails over 145 ps on its own extraction,
  which read G2's worst pin as sign-off did (record G3).
- The plane FIFO's head-copy assertion is not gated by reset, so from a random start the RTL stops
  on it at 3.0 ns; sign-off's RTL runs start from zeros (record G4).
- From Verilator's plain random starts a register behind a reset synchronizer that starts low is
  never reset; sign-off's own gate-level starts pass (design review, row 41).
- `check_setup` lists the 525 unused spare flops' clock pins as unclocked, since their clocks are
  tied low (integration notes, section Hand-off views).
- Of the trunk: its stage's own timing line leaves out the trunk's wire parasitics, which routing's
  extraction has (record T5); the router's checker lists 44 Metal4 markers inside one trunk net's
  wire, which sign-off and the kit's DRC do not find (record R3); and its antenna rule counts every
  load as the smallest gate (plan, section Clock tree).
- The count of endpoints under exceptions grows with each antenna diode on a reset net (record X1).
- The low-power build's mutant 12, the request port's address register without its reset, survives:
  the DMA reads the address only with `dma_req_valid`, and the locked bench cannot test it (record L7).
- The leaf sizing rests on two ratios, 0.65 between the typical and the slow corner's transition
  in the kit's Liberty and about 1.4 between a routed leaf wire's clock-pin slew and its estimate,
  and L7's worst clock pin reads 146 ps against 150 ps (plan, section Release 1.5).
- The low-power build's static drop on VSS, 0.17%, is above release 1.3's 0.13% at lower power,
  and its cause was not analysed (record L7).
- The monochrome page's power is a window of the bench's `pages` run, not a sustained run
  (record L7).

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. The
model and the vector generator need only Python 3.

The test command, which CI runs, is:

    make test

It checks the vectors against the model, runs the model's self-checks, the four-state simulation
and sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` on all five levels, runs the
digest, bench-run and power-breakdown comparisons on bad inputs, builds the block through placement
with its own checks and a scan shift, and runs `signoff run --early` on the placed block and on the
ECOs', the grade's and the low-power build's netlists. It runs three groups of levels side by side,
each with its log in `build/test/`. Through `.ci/run`, on a clean checkout with an empty HOME, it
took 9 minutes 54 seconds (run on b73dcf4, whose test target the later commits leave as it is).

    make signoff

builds release 1.1 to its GDS and hand-off views, signs it off, applies ECO 1 and ECO 2 and signs
each off, and builds and signs off the grade and then the low-power build beside them, followed by
the low-power build's equivalence with release 1.3 and the power breakdown of both; R8 took
2 hours 37 minutes for the first four levels, at 8 threads for the release chain and 6 for the
grade. `make check-tests`, `make eco1-check-tests`, `make eco2-check-tests` and `make
g150-check-tests` run the project's own checks on bad inputs. The plan's section Building and
checking lists every make target and folder, and the integration notes say how to use the views,
the spare cells, the grade and the low-power build.

`build/` holds everything that is built. It is not committed.
