S1, spare groups on release 1.1's routed block
==============================================

Run S1 placed ECO 1's spare groups on a copy of release 1.1's final database (run R3's
``6_final.odb``) and read them back with the spare report. Nothing was routed, so it says nothing
about the routing of the tie nets, which ECO 1's routing stage does.

What was run
------------

One OpenROAD session at 4 threads read the copy, sourced ``flow/libraries.tcl`` and
``eco/spares.tcl``, called ``spares_place`` with its defaults, compared every cell other than
the fillers before and after, ran ``check_placement -verbose`` and wrote the result. ``make
spares-check`` and ``make spares-case`` then ran on that result (the second makes the bad database
from it). The placement took 46 s::

    spares: 331 rows, 15 keep-outs, 2286 trunk cells kept clear by 2.40 um and a row
    spares: pass 1, 130 groups beside design cells, farthest served cell 66.88 um from a whole group, 0 beyond 70.0 um
    spares: 526 groups on a grid of 61.92 x 69.72 um, 212 grid points in keep-outs, 130 groups beside design cells
    spares: farthest cell from its grid point 15.12 um in the median group, 73.15 um at most, 110 groups beyond 25.0 um
    spares: 9468 cells of 112616 um2 in 526 groups, 11725 fillers removed, in 45.9 s
    48747 cells before, 0 removed, 0 moved or changed, 9468 new; nets 51952 (were 49322)

``check_placement`` passed on the result and failed on the bad database (``DPL-0033``), whose moved
groups overlap other cells.

ECO 1's patch stage (``eco/eco1_patch.tcl``) was then run on the same copy, with the functional
patch that ECO 1's build had generated. It locked every start cell, placed the patch's 36 gates and
then the spares, which came out the same apart from one filler that a patch gate had taken (11,724
removed). The stage's own ``check_placement`` passed, and the report passed on its database with
the same farthest cell (66.88 um). That database has 15,042 decoder and readout cells by the
report's rule: the 25 cells that the patch removed are gone, and its 36 gates, named
``eco1_<plane>_<n>``, fall outside ``u_plane_*/u_decoder/``.

The report's own lines on the first result::

    check_spares: 526 groups, 15067 decoder and readout cells
    check_spares: groups by region: west 241, north 116, south 115, east 54
    check_spares: 526 of 526 groups whole
    check_spares: 445 spare cells abut a cell of the design without a free site between
    check_spares: decoder and readout cells by distance to the nearest whole group (um): up to 40 8823, up to 50 4778, up to 60 1391, up to 70 75
    check_spares: farthest decoder or readout cell u_plane_y/u_decoder/_3637_ at 1297.20 345.87 is 66.88 um from whole group spare_21_5, within 75 um
    check_spares: design cells 48654, 847628 um2; antenna diodes 83, 452 um2; macros 869110 um2
    check_spares: spare cells 9468, 112616 um2, 13.3% of the design's cell area
    check_spares: core utilization 54.9% without the spares, 58.5% with them
    check_spares: breaches by class: content 0, tie 0, clock 0, scan 0, output 0, dont_touch 0, placement 0, keepout 0, landing 0, name 0, distance 0
    check_spares: pass

Every group line reads ``tie loads high_0 5, high_1 4, low_0 7, low_1 6, low_2 6``. The largest
group box is 47.04 x 30.24 um and the mean 26.0 x 24.0 um.

The bad case (``tests/cases/spares_case.tcl``) moves the six groups around the middle of the C
decoder 400 um west, gives a tie cell an eighth load, puts a spare flop's clock on a leaf net of
``core_clk``, loads a spare output, joins a spare flop's scan input to ``scan_in[0]``, removes an
inverter, clears a ``dont_touch`` mark, and moves one spare into a macro keep-out and another beside
a trunk cell. The report failed on each, ending with::

    check_spares: FAIL distance: 437 decoder and readout cells have no whole group within 75.0 um
    check_spares: FAIL content 1, tie 2, clock 1, scan 1, output 1, dont_touch 1, keepout 1, landing 17, distance 1

Of the 17 landing breaches, 14 are cells of the moved groups that came to lie beside trunk cells,
and 3 are the one spare moved beside a trunk cell, which lies within reach of three of them.

How the grid came about
-----------------------

The first version kept one free site between every spare and the design's cells and used a grid of
69.12 x 69.72 um with a box of 36 um by six rows. Near 131 of 466 grid points it found no place for
the flop within 15 um, and with the search widened to 60 um 21 points still had none and 127
decoder and readout cells were more than 75 um from a whole group (the farthest 100.01 um). Along
the pin edges of the tile macros the capture registers and hold pads leave few runs of fillers as
long as the flop and its two free sites (17.76 um). With the free site kept, 22 decoder and readout
cells had no such run within 75 um at all, so no placement could meet the rule. Without it, every
such cell has a run within 65.6 um.

.. list-table::
   :header-rows: 1

   * - Version (development runs on the same copy)
     - Grid (um)
     - Farthest decoder or readout cell
     - Spare cells abutting the design's cells
   * - Free site always, box 36 um x 6 rows
     - 69.12 x 69.72
     - 100.01 um, 127 cells beyond 75 um
     - none
   * - Free site given up where a group would stand over 25 um from its point
     - 69.12 x 69.72
     - 73.25 um
     - 1,731
   * - The same, abutting costed as 5 um of distance
     - 69.12 x 69.72
     - 74.18 um
     - 712
   * - Box 48 um x 8 rows, repacking for far cells, pitch from the bound (this run)
     - 61.92 x 69.72
     - 66.88 um
     - 445

The first grid had no bound behind it, and the two middle versions met 75 um by less than 2 um. The
pitch of this run follows from the box (see Spare cell grid in the plan), at the price of 60 more
groups.

Unchecked
---------

* The tie nets were not routed, so the DRC, antenna and pin access of the spares, 445 of which
  abut a cell of the design, are untried. ECO 1's stage script routes them.
* No timing run. ``check_setup`` on the result lists the 526 spare flops' ``CLK`` pins as unclocked
  register pins and no new unconstrained endpoint (release 1.1 has two). ECO 1's sign-off must
  accept the unclocked spare flops.
* ``scripts/check_floorplan.tcl`` on the result fails ``chains:cover`` (7184 of 7710 scan registers
  on a chain), because it counts every scan flop, spares included.
* The report finds the decoder and readout cells by their instance paths, so it does not count
  ECO 1's patch gates, which sit beside the decoder cells that they join.
* The 66.88 um was measured on release 1.1's database and on the patch stage's database, before
  routing. It leaves 8.1 um of the 75 um.

After this run
--------------

Run E3 routed the groups in ECO 1's routing stage and passed sign-off's ``drc``, ``antenna``,
``routing``, ``electrical`` and ``constrained`` on them. Two things changed after S1: the tie cells
were renamed from ``low_<n>`` and ``high_<n>`` to ``tielo_<n>`` and ``tiehi_<n>``, apart from their
nets (run E3, try 4), and the report and the placement now count ECO 1's patch gates
(``eco1_<plane>_<n>``) among the cells that a group must serve. The report on E3's final database
gave the same farthest cell, 66.88 um.
