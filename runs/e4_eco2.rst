E4, ECO 2 on ECO 1's database
=============================

Run E4 built ECO 2 on run R4's build of ECO 1 (release 1.2), with R4's final database, trunk state
and chain report standing in for a rebuild (``ECO2_START``, ``ECO2_TRUNK``, ``ECO2_SCAN_START``), and
ran every project check and the sign-off command on the result. The sign-off run gave ``SIGNOFF
FAIL rbd_eco2: 29 passed; failed: frozen, record``. ``frozen`` failed only on the new clock sink,
which the configuration had listed under the register's name instead of the spare's, and
``record`` fails until a run with ``--record`` writes ECO 2's row. The configuration was corrected
before it was first committed (commit cd720d1), with the goal on rerouted nets set from this run,
and the release run, R5, then rebuilt everything from a clean checkout. E4 ran the ECO script of
cd720d1 but for one later change, which keeps the picture's window inside the die.
``drc`` passed in 32 minutes.

Rewiring
--------

The first try stopped after routing with ``STA-0341 incomplete command at end of file``: the
script had been edited while OpenROAD was still reading it, and was run again unchanged. The
second try rewired the spares and routed the changed nets in 2 minutes. Its own lines::

    spare group spare_8_0, 35.21 um from the sticky gate
    clock leaf clknet_5_16__leaf_clock_free_south_tap0_out, 7 sinks, nearest sink 36.89 um
    reset net net17586 of core_reset_n, 5 loads, nearest reset pin 36.89 um
    chain place between u_out/err_flags\[3\]$_DFF_PN0_ and u_out/err_flags\[2\]$_DFF_PN0_, 74.41 um of new scan wire to the pair
    13 nets with changed pins, 10 of them had wires
    every start cell kept its master, place and orientation
    chain 2 grows by one, the new register is its register 5
    chain 2 length 929 -> 930

The detailed router left 17 violations after its first pass, 5, 3 and none after the next three, and ``check_antennas``
found none. The trunk was held and released with ``0 of them moved while held``.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_8_0_inv_0``
     - inverts ``scr_tile_start`` (``u_out/net19608``) into the data input of ``start_low_last``
   * - ``spare_8_0_and2_0``
     - forms ``scr_tile_start & start_low_last`` (``eco2_start_rose``) for the sticky gate's ``A2``
   * - ``spare_8_0_sdfrbpq_0``
     - holds ``start_low_last`` (``eco2_start_low_last``), clocked by the leaf above and reset by
       ``net17586``

The 13 nets whose pins changed are the start net, ``eco2_start_low``, ``eco2_start_low_last``,
``eco2_start_rose``, the clock leaf, ``net17586``, the scan enable net ``net19770``, the chain net
``net115`` (the output of ``err_flags[3]``) and the tie nets ``spare_8_0_low_0`` to ``_2``,
``spare_8_0_high_0`` and ``_1``. Sign-off's ``frozen`` counted 14 rerouted nets, so the detailed
router moved one neighbour aside. Chain 2 now holds 930 registers against 929 in each other core
chain, and the shift simulation passed through all eight chains of ECO 2's netlist at the new
length. With R4's lengths it fails on chain 2 (``make eco2-check-tests``).

.. figure:: e4_eco2_corner.png

   The south-west corner of ECO 2's database, 100 um square: the three used spares in red outline
   and the changed nets in full colour (Metal2 blue, Metal3 orange, Metal4 red), over the
   unchanged routing. The flag registers and the sticky gate sit in the cluster at the lower left.

Slack at the touched registers
------------------------------

``make eco2-slack`` read the slack on R4's ECO 1 database and on E4's, extracted as sign-off
extracts. The register before the new flop in its chain is ``err_flags[3]`` itself.

.. list-table::
   :header-rows: 1

   * - Register, mode
     - Setup slow, before / after (ns)
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``err_flags[3]``, func
     - 3.0338 / 3.0472
     - 3.2391 / 3.2239
     - 5.2957 / 5.3007
     - 1.3419 / 1.3363
   * - ``spare_8_0_sdfrbpq_0``, func
     - untimed / 4.6245
     - untimed / 1.8774
     - untimed / 6.0506
     - untimed / 0.6870
   * - ``err_flags[2]``, func
     - 4.6887 / 4.6253
     - 1.8683 / 1.9244
     - 6.0720 / 6.0507
     - 0.6882 / 0.7063
   * - ``err_flags[3]``, shift
     - 3.0122 / 3.0179
     - 0.5332 / 0.5340
     - 5.3308 / 5.3325
     - 0.1862 / 0.1863
   * - ``spare_8_0_sdfrbpq_0``, shift
     - untimed / 4.5968
     - untimed / 0.5942
     - untimed / 6.0838
     - untimed / 0.2048
   * - ``err_flags[2]``, shift
     - 4.6508 / 4.5907
     - 0.5503 / 0.5524
     - 6.1010 / 6.0808
     - 0.1899 / 0.1884

Against R4
----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - R4, ``rbd_eco1``
     - E4, ``rbd_eco2``
   * - Setup slack, func slow
     - +0.4499 ns
     - +0.4499 ns
   * - Hold slack, fast
     - +0.0477 ns
     - +0.0477 ns
   * - Setup slack, shift slow
     - +1.9629 ns
     - +1.9625 ns
   * - Insertion, skew (``scripts/check_clock_tree.tcl``)
     - 2.180, 0.377 ns
     - 2.180, 0.377 ns
   * - Clock slew at every tree pin (``scripts/check_clock_slew.tcl``)
     - 0.305 ns
     - 0.305 ns
   * - Cells added, removed, moved, resized (``frozen``)
     - 9,504, 25, 0, 0 against release 1.1
     - 0, 0, 0, 0 against release 1.2
   * - Nets rerouted (``frozen``)
     - 4,930
     - 14
   * - Registers
     - 7,184
     - 7,185
   * - Wire length
     - 3,132,912 um
     - 3,133,055 um
   * - Static IR drop
     - 0.134%
     - 0.134%
   * - Power on the workload
     - 103.64 mW
     - 103.65 mW
   * - DRC, LVS, antennas
     - 0, clean, none
     - 0, clean, none
   * - Whole spare groups (``scripts/check_spares.tcl``)
     - 526 of 526
     - 525 of 526, ``spare_8_0`` used

The floorplan check passed 63 of 63 items on E4's database, and the four-state simulations of
ECO 2's RTL and final netlist passed. ``make eco2-check-tests`` passed: the shift simulation with
R4's chain lengths failed on chain 2 and the planted short chain failed, and the floorplan and
spare reports failed on their bad cases. Mutants of the control logic fell from 19 of 20 to 18 of
20 because sign-off's proof that mutant 102 changes no output ran out of time on the patched RTL,
so it counts as a survivor here.
