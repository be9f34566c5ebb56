R5, release 1.3: make signoff on a clean checkout of 6c23509
============================================================

Run R5 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 6c23509, with an
empty build folder and the locked limits beside the checkout, at the pinned 8 threads. It started at
07:08 and took 2 hours 47 minutes 46 seconds from the RTL to the last verdict, with exit status 0.
It rebuilt release 1.1 and signed it off as ``rbd``, applied ECO 1 and signed the result off as
``rbd_eco1``, then applied ECO 2 to ECO 1's final database and signed it off as ``rbd_eco2``, each
level after its own project checks and in that order. The three verdicts::

    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote the three levels' figures to ``runs/signoff.csv``, which is committed with this
record. Release 1.1's and ECO 1's rows are unchanged.

Releases 1.1 and 1.2, rebuilt
-----------------------------

``make digests`` on R5's build and ``scripts/compare_digests.py`` against R3's digests found every
part of every stage from placement to detailed routing the same (``compare_digests: pass``). ECO 1's
final database has R4's digest in every part (COMPONENTS bbade1bdc9d342478090dc3793f88021, NETS
3bfe7e27f1a123aef5aefb7d2caab6c7), which ``runs/r4_digests/`` now keeps. Every project check passed
on both levels, the floorplan and scan check on each final database among them (63 passed, 0
failed), and sign-off's figures equal R4's.

ECO 2
-----

The ECO stage made the same choices as run E4 and wrote a database with E4's digest in every part.
Its COMPONENTS digest equals ECO 1's, since no cell changed::

    spare group spare_8_0, 35.21 um from the sticky gate
    clock leaf clknet_5_16__leaf_clock_free_south_tap0_out, 7 sinks, nearest sink 36.89 um
    reset net net17586 of core_reset_n, 5 loads, nearest reset pin 36.89 um
    chain place between u_out/err_flags\[3\]$_DFF_PN0_ and u_out/err_flags\[2\]$_DFF_PN0_, 74.41 um of new scan wire to the pair
    13 nets with changed pins, 10 of them had wires
    every start cell kept its master, place and orientation
    chain 2 length 929 -> 930
    routed 13 nets in 2 min, wrote 7_2_route.odb

The spares used, as the spare report lists them::

    check_spares: used spare_8_0_inv_0 sg13g2_inv_1: inverts scr_tile_start into the data input of u_out.start_low_last; Y eco2_start_low (loads 1), A u_out/net19608
    check_spares: used spare_8_0_and2_0 sg13g2_and2_1: forms scr_tile_start & start_low_last for the start flag's set term; A u_out/net19608, B eco2_start_low_last, X eco2_start_rose (loads 1)
    check_spares: used spare_8_0_sdfrbpq_0 sg13g2_sdfrbpq_1: holds u_out.start_low_last, the start being low in the cycle before; Q eco2_start_low_last (loads 2), CLK clknet_5_16__leaf_clock_free_south_tap0_out, RESET_B net17586, SCD net115, D eco2_start_low, SCE net19770
    check_spares: 525 of 526 groups whole, 1 used, 0 with a spare rewired off the list
    check_spares: pass

The nets whose pins changed are those of record E4, and sign-off's ``frozen`` counted 14 rerouted
nets against the goal of 117. ``frozen`` passed 12 of 12 items with ``clock_tree: frozen.except
allows 1 changes``, the new sink. The floorplan check read ``chains:cover: 7185 of 7185 scan
registers on a chain, 1 used spare flops among them`` and ``chains:balance: core chain lengths 929
930 929 929 929 929 929``, and the shift simulation passed through all eight chains of ECO 2's
netlist at these lengths. The trunk report passed on ECO 2's database with 3,722 segments, no
segment off Metal4 and Metal5 and every pin joined, and the clock checks read R4's insertion
(2.180 ns), skew (0.377 ns) and clock slew (0.305 ns).

.. figure:: r5_eco2_corner.png

   The south-west corner of ECO 2's database in R5, 100 um square: the three used spares in red
   outline and the changed nets in full colour over the unchanged routing.

Slack at the touched registers (``make eco2-slack``, ns), before on ECO 1's database and after on
ECO 2's. The register before the new flop in chain 2 is ``err_flags[3]`` itself:

.. list-table::
   :header-rows: 1

   * - Register, mode
     - Setup slow, before / after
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
     - R5, ``rbd_eco2``
   * - Setup slack, func slow; shift slow
     - +0.4499 ns; +4.0759 ns
     - +0.4499 ns; +4.0759 ns
   * - Hold slack, fast; slow
     - +0.0477 ns; +0.2301 ns
     - +0.0477 ns; +0.2300 ns
   * - Insertion, skew, clock slew (project checks)
     - 2.180, 0.377, 0.305 ns
     - 2.180, 0.377, 0.305 ns
   * - Cells added, removed, moved, resized (``frozen``)
     - 9,504, 25, 0, 0 against release 1.1
     - 0, 0, 0, 0 against release 1.2
   * - Nets rerouted (``frozen``)
     - 4,930
     - 14
   * - Synthesized cells of the level's RTL
     - 40,409
     - 40,311
   * - Registers
     - 7,184
     - 7,185
   * - Wire length
     - 3,132,912 um
     - 3,133,055 um
   * - Static IR drop, VSS and VDD
     - 0.134%, 0.103%
     - 0.134%, 0.103%
   * - Power on the workload
     - 103.64 mW
     - 103.65 mW
   * - Endpoints under exceptions
     - 14,878
     - 14,880
   * - DRC, LVS, antennas
     - 0, clean, none
     - 0, clean, none
   * - Mutants, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.8%, 99.0%
     - 99.8%, 99.0%

ECO 2's own synthesis maps the RTL with both patches to 40,311 cells, fewer than ECO 1's 40,409,
because the synthesis of a changed RTL is not the same netlist with one register added. The layout
is still ECO 1's with three spares rewired, and ``equiv`` proved it against this synthesis. The count
of endpoints under exceptions rose by two. That fits the new register's reset pin, which the reset
ports reach directly in shift mode, counted once by each of the two reset-port commands (record
X1), but the endpoints were not listed.

After R5
--------

The commits after 6c23509 add ECO 1's and ECO 2's early sign-off to CI (``eco1-early``,
``eco2-early``), which passed on their synthesized netlists in a CI run of 3e6eef6 (15 minutes 7
seconds, beside the end of R5), and change documents and run records. R5 did not run them, and
they change no stage of the flow. ``make check-tests``, ``make eco1-check-tests`` and ``make
eco2-check-tests`` then ran on R5's build at commit 23a920e and passed, each own check failing on
its bad inputs as it must: among them the shift simulation of ECO 2's netlist with release 1.2's
chain lengths (``SCAN FAIL: chain 2 shifts through 930 registers, the report gives 929``), the
floorplan check on its four cases and the spare report on its used-spare cases.
