R4, release 1.2: make signoff on a clean checkout of e7de021
============================================================

Run R4 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit e7de021, with an
empty build folder and the locked limits beside the checkout, at the pinned 8 threads. It started at
03:34 and took 1 hour 51 minutes 26 seconds from the RTL to the last verdict, with exit status 0.
It rebuilt release 1.1 and signed it off as ``rbd``, applied ECO 1 to the final database and signed
the result off as ``rbd_eco1``, with every project check on both. ``make`` ran ECO 1's checks and
sign-off ahead of release 1.1's sign-off command, because ECO 1's sign-off is a prerequisite of
``make signoff``. ``--record`` wrote both levels' figures to
``runs/signoff.csv``, which is committed with this record.

Release 1.1, rebuilt
--------------------

``make digests`` on R4's build and ``scripts/compare_digests.py`` against R3's digests
(``runs/r3_digests/``) found every part of every stage from placement to detailed routing the same::

    compare_digests: 5_3_route NETS: same (838581 and 838581 lines)
    compare_digests: 5_3_route ACCESS_INDEXES: same (185315 and 185315 lines)
    compare_digests: pass

The final database's digest equals R3's too (COMPONENTS b4cfe4f41f94bc5d072db68ed90e1908, NETS
18008d4038ec54dfba691b9c0c047ed9). The views passed their read-back, the scan shift
(``SCAN PASS: 8 chains``) and the four-state simulation passed, and the clock checks, the trunk
report and the TopMetal2 check passed with R3's figures.

Sign-off's verdict on release 1.1, with the same figures as R3's::

    signoff 1.6d: rbd (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 16 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  crossings    14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  macros       11 of 11 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  corners      12 of 12 items passed, 124 s
    PASS  slack        39 of 39 items passed, 124 s
    PASS  routing      6 of 6 items passed, 214 s
    PASS  constrained  19 of 19 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 227 s
    PASS  exceptions   3 of 3 items passed, 227 s
    PASS  sdc          23 of 23 items passed, 227 s
    PASS  power        4 of 4 items passed, 247 s
    PASS  gatesim      22 of 22 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 333 s
    PASS  ir           2 of 2 items passed, 372 s
    PASS  lvs          11 of 11 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 446 s
    PASS  drc          3 of 3 items passed, 1756 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO 1
-----

The stages on R4's final database of release 1.1::

    functional_patch: 17243 register, macro and output pins compared, 12 differ
    functional_patch: patched inputs equal the new netlist on every pattern
    functional_patch: 36 gates copied, 12 inputs reconnected
    eco1_patch: 185315 start cells locked
    eco1_patch: 36 gates added, 12 register inputs moved, 25 cells and 25 nets removed
    spares: 526 groups on a grid of 61.92 x 69.72 um, 212 grid points in keep-outs, 130 groups beside design cells
    spares: 9468 cells of 112616 um2 in 526 groups, 11724 fillers removed, in 46.0 s
    eco1_patch: wrote 7_1_patch.odb, 2731 nets to route
    trunk_route: 807 trunk nets held as special nets, 7533 obstructions, 2286 cells locked
    eco1_route: 2731 nets to route, 65 of them had wires
    [INFO DRT-0199]   Number of violations = 0.
    eco1_route: antenna repair round 1, 8 cells, 265 fill cells taken out
    [INFO GRT-0015] Inserted 1 diodes.
    trunk_route: 2286 cells unlocked, 0 of them moved while held
    eco1_route: routed 2731 nets in 11 min, wrote 7_2_route.odb

Every figure of ECO 1's sign-off equals run E3's, which ran the same scripts on R3's database.

Slack at the 12 changed registers, before the change on release 1.1's final database and after it
on ECO 1's, extracted as sign-off extracts (``make eco1-slack``):

.. list-table::
   :header-rows: 1

   * - Worst of the 12 (ns)
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Release 1.1
     - 1.986
     - 0.684
     - 5.054
     - 0.249
   * - ECO 1
     - 1.593
     - 0.706
     - 4.898
     - 0.243

The project checks of ECO 1's database::

    check_clock_tree: pass insertion 2.180 ns (limit 3.0, slow) at u_fab_clear/later\[0\]$_DFF_PN0_/CLK
    check_clock_tree: pass skew 0.377 ns (limit 0.6, slow), earliest 1.803 ns at u_fetch/band\[55\]$_DFFE_PN0P_/CLK, mean 2.042 ns
    check_clock_slew: pass func slow: worst 0.305 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    check_clock_slew: pass func fast: worst 0.206 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 3722 segments, 12942 vias, 0 unrouted nets
    trunk_report: 0 segments off Metal4 and Metal5, 0 under 0.4 um wide, 0 under 0.42 um from another wire
    trunk_report: 0 nets with pins not joined by their wires and vias, 0 pins apart
    trunk_report: pass
    check_tm2: pass
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS
    check_spares: farthest decoder or readout cell u_plane_y/u_decoder/_3637_ at 1297.20 345.87 is 66.88 um from whole group spare_21_5, within 75 um
    check_spares: pass

The views of ECO 1 passed their read-back (58,227 cells and 190,563 pin connections of the netlists
equal the layout's; the SPEF read-back leaves out the spares' 6,838 open outputs).

Sign-off's verdict on ECO 1::

    signoff 1.6d: rbd_eco1 (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        16 of 16 items passed, 13 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  crossings    14 of 14 items passed, 69 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  corners      12 of 12 items passed, 103 s
    PASS  slack        39 of 39 items passed, 105 s
    PASS  macros       11 of 11 items passed, 123 s
    PASS  frozen       11 of 11 items passed, 161 s
    PASS  clocks       16 of 16 items passed, 174 s
    PASS  exceptions   3 of 3 items passed, 174 s
    PASS  constrained  19 of 19 items passed, 175 s
    PASS  sdc          23 of 23 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 212 s
    PASS  power        4 of 4 items passed, 251 s
    PASS  routing      6 of 6 items passed, 277 s
    PASS  rtl          6 of 6 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  ir           2 of 2 items passed, 412 s
    PASS  lvs          11 of 11 items passed, 502 s
    PASS  drc          3 of 3 items passed, 2006 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` noted that its exceptions allowed 25 changes in placement (the freed gates) and 526 in
the clock tree (the spare flops), and gave 9,504 cells added, 25 removed, 0 moved, 0 resized and
4,930 nets rerouted, all within the goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rbd)
     - Release 1.2 (rbd_eco1)
   * - Setup slack, ``func``, slow
     - +0.4864 ns
     - +0.4499 ns
   * - Hold slack, fast
     - +0.0455 ns
     - +0.0477 ns
   * - Cell area, utilization
     - 848,080 um2, 54.9%
     - 960,781 um2, 58.5%
   * - Wire length
     - 3,015,911 um
     - 3,132,912 um
   * - Power, typical corner
     - 103.56 mW
     - 103.64 mW
   * - Static drop, VSS
     - 0.134%
     - 0.134%

After R4
--------

The picture ``rbd_eco1.png`` shows ECO 1's 526 spare groups in blue and its 36 patch gates in red
over R4's routed block.

Three commits after e7de021 added checks that R4 did not run: the four-state simulation of the
final netlist (a8c80fd), and ``make eco1-check-tests`` with the source copy made first (bc209d9).
They ran on R4's build after a pull of bc209d9, with no stage rebuilt:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R4's build
   * - Four-state simulation of ECO 1's final netlist
     - ``FOURSTATE PASS``, 512 pairs out, no control output unknown after reset
   * - ``make eco1-check-tests``
     - the patch stopped on a renamed register and on a changed output, the spare report failed on
       all nine planted breaches, and the netlist four-state check failed on an undriven
       ``scr_tile_ready``
   * - ``make check-tests`` (release 1.1), with the SPEF read-back that leaves out open outputs
     - every case failed as it must, ``spef:annotated_slow`` among the 17 items of the views case

Nothing was left unchecked that the requirements name for a release. The spare flop's use by a later
change (design review row 19) is untried, because no later change exists.
