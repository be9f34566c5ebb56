G2, the 150 MHz grade through the whole flow
============================================

Run G2 built the grade ``rbd_150`` from release 1.3's RTL through the whole flow at 6.666 ns, at
commit b1f49a7 (the spare cells without padding in the global-route legalization, the fix of run
G1) on a development build at 6 threads, and ran every project check and the sign-off command on
it, with release 1.3's final database of run R5 as the ``[frozen]`` start (``-D start_dir``). The
sign-off gave::

    SIGNOFF FAIL rbd_150 (not signed off): 25 passed; failed: gatesim, clocks, record;
      open: bench, coverage, mutants; not applicable: rebuilt, levels, faults

``clocks`` failed on the clock-pin slew at the typical corner, which run G3 then fixed.
``gatesim`` failed on the same fault of the simulator as ``bench`` (design review, row 39), and
its two items were added to ``signoff/pending`` after this run. ``record`` fails until a run with
``--record`` writes the grade's row. Slack, electrical, DRC (0 markers with the extra rules), LVS,
antennas, IR, frozen and goals passed.

Synthesis and floorplan
-----------------------

Synthesis at 6,666 ps gave the same netlist as ECO 2's at 7,142 ps, cell for cell, apart from the
source attributes (40,311 cells, 3,384 of them synthesis buffers): the area script that the flow
uses maps for delay and does not read the period. The floorplan stage took the frozen outline::

    floorplan: outline given, derived core differs from the frozen one by 0.6% of its area
    floorplan: core 2500.80 x 1251.18 um, fixed at RTL freeze, 51.7% starting utilization

No macro or pin moved. The floorplan check passed 63 of 63 on the placed and on the final
database, with ``outline:utilization`` at 51.7% under the placement density of 60%.

Worst paths by class
--------------------

Release 1.3's routed block (run R5, ``rbd_eco2``, sign-off's parasitics) has two setup endpoints
under +0.476 ns at 7.142 ns, the paths that would fail at 6.666 ns on the same layout. Both start at
the M decoder's ``read_offset[2]`` and end in the plane FIFO's head entry::

    +0.4499  u_plane_m/u_fifo/head_entry[10]$_DFFE_PN0P_/D   from u_plane_m/u_decoder/read_offset[2]
    +0.4625  u_plane_m/u_fifo/head_entry[14]$_DFFE_PN0P_/D   from u_plane_m/u_decoder/read_offset[2]

``grade/timing_classes.tcl`` lists the grade's endpoints under +0.3 ns by the units of their start
and end points, at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Class
     - Endpoints under +0.3 ns
     - Worst (ns)
   * - placed, ideal clocks
     - fetch sequencer to parser (``tag_read`` to ``beat_data``)
     - 7
     - +0.1735
   * - placed, ideal clocks
     - decoder to plane FIFO (``read_offset`` to ``head_entry``)
     - 8
     - +0.2215
   * - placed, ideal clocks
     - tile macro read (SRAM to capture register)
     - 512
     - +0.2257
   * - tree built, placement estimates
     - tile macro read
     - 490
     - +0.1033
   * - tree built, placement estimates
     - ``scr_tile_start`` to ``err_flags[3]``
     - 1
     - +0.1427
   * - routed, extracted
     - tile macro read
     - 473
     - +0.1004
   * - routed, extracted
     - decoder internal, table read
     - 1 each
     - +0.2620, +0.2926

Synthesis, placement, the clock tree with its 0.2 ns SRAM lead and the repairs at 6.666 ns closed
the decoder-to-FIFO class: it has no endpoint under +0.3 ns once the tree is built. No RTL change
and no larger lead was taken. The routed block's worst setup path is the K plane's second tile
buffer into its capture register, at +0.1004 ns.

SRAM read paths
---------------

The read slack is the worst setup path from each macro at the slow corner in ``func``. In
``shift`` every read path has over 33 ns. The lead is the register leaves' mean clock arrival less
the macro clock pin's, and the distance is the largest from a read-data pin to the register that its
worst path ends at. With ideal clocks at placement the read paths read +0.226 ns to +0.38 ns and the
lead is not defined.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read slack, tree built (ns)
     - Read slack, routed (ns)
     - Clock-pin slew, routed (ns)
     - Lead, tree built / routed (ns)
     - Distance, routed (um)
   * - ``u_plane_c/u_buffer0``
     - +0.172
     - +0.159
     - 0.051, 0.058
     - 0.19 / 0.15
     - 32.2
   * - ``u_plane_c/u_buffer1``
     - +0.211
     - +0.213
     - 0.051, 0.052
     - 0.22 / 0.18
     - 22.8
   * - ``u_plane_m/u_buffer0``
     - +0.232
     - +0.223
     - 0.053, 0.051
     - 0.24 / 0.22
     - 25.5
   * - ``u_plane_m/u_buffer1``
     - +0.199
     - +0.194
     - 0.052, 0.052
     - 0.19 / 0.12
     - 22.3
   * - ``u_plane_y/u_buffer0``
     - +0.126
     - +0.132
     - 0.055, 0.052
     - 0.16 / 0.08
     - 25.3
   * - ``u_plane_y/u_buffer1``
     - +0.148
     - +0.133
     - 0.054, 0.055
     - 0.17 / 0.10
     - 22.8
   * - ``u_plane_k/u_buffer0``
     - +0.119
     - +0.102
     - 0.049, 0.052
     - 0.17 / 0.15
     - 25.4
   * - ``u_plane_k/u_buffer1``
     - +0.103
     - +0.100
     - 0.055, 0.053
     - 0.15 / 0.04
     - 22.3
   * - ``u_table0``
     - +0.332
     - +0.293
     - 0.056
     - 0.22 / 0.23
     - 28.9
   * - ``u_table1``
     - +0.377
     - +0.374
     - 0.053
     - 0.22 / 0.23
     - 26.5

The tile macros have two clock pins (``A_CLK``, ``B_CLK``), whose slews are given in that order.
The lead falls from the tree stage to the routed block where the extracted register leaves come
out earlier than their estimate, and the K plane's second buffer keeps only 0.04 ns, but every read
path is met. The SRAM pins are still among the earliest sinks (1.767 ns at the table macros, the
earliest of the routed tree), and the skew with them counted is 0.393 ns.

Routing
-------

Global routing and the trunk stage had no overflow, with Metal2 at 43.6% and Metal3 at 45.5%::

    route: global route done without overflow
    route: global route setup wns -0.026 ns, tns -0.1 ns, hold wns 0.098 ns
    trunk_route: 798 nets, 3020 pins with a via stack, 0 pins unjoined, 105 rip-ups
    trunk: global route around the held trunk done without overflow
    route: routed block at slow, setup wns 0.1004 ns, tns 0.000 ns, hold wns 0.1609 ns
    route: routed block at fast, setup wns 2.5405 ns, tns 0.000 ns, hold wns 0.0395 ns
    eco: routed 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 82 DRC markers

The routing stage took three antenna rounds. The router's own checker lists 82 same-net Metal4
spacing markers on trunk nets, against 44 on release 1.3. Sign-off's routing check and DRC found
none. The ECO stage ran no round. Utilization was 53% after placement, 55% after the tree and 59%
after global routing with the spares. The slowest east input, ``scr_tile_start``, meets the start
flag's set term in the south-west corner with +0.3349 ns on the final database, well under the
plan's estimate of about 2.57 ns, because the wire from the east edge takes most of the 3.966 ns.

Spares
------

The spare stage placed 526 groups, 9,468 cells of 112,616 um2, on release 1.2's grid::

    spares: farthest served cell 69.65 um from a whole group
    spares: groups by region: west 242, north 115, south 115, east 54

On the final database the spare report passed: 526 of 526 groups whole, tie cells at 7 loads at
most, the farthest decoder or readout cell 69.65 um from a whole group (limit 75 um), and
utilization 54.9% without the spares and 58.5% with them.

Constraints as the timer reads them
-----------------------------------

``make g150-constraints`` wrote both modes' constraints on the final database with the block's
values and with the grade's. They differ in the core period and the three bounds and nowhere
else::

    < create_clock -name core_clk -period 7.1420 [get_ports {core_clk}]
    > create_clock -name core_clk -period 6.6660 [get_ports {core_clk}]
    <     -to [get_clocks {fab_clk}] 7.0000
    >     -to [get_clocks {fab_clk}] 6.5000

and likewise for the bound to ``core_clk`` and for the reset ports, in ``func`` and in ``shift``.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5, ``rbd_eco2``
     - G2, ``rbd_150``
   * - Core period
     - 7.142 ns
     - 6.666 ns
   * - Setup slack, slow, ``func``
     - +0.4499 ns
     - +0.1004 ns
   * - Hold slack, fast
     - +0.0477 ns
     - +0.0395 ns
   * - Setup slack, slow, ``shift``
     - +1.963 ns
     - +1.518 ns
   * - Insertion, skew (own script)
     - 2.180 ns, 0.377 ns
     - 2.160 ns, 0.393 ns
   * - Clock slew, slow and fast (own script)
     - 0.305 ns
     - 0.266 ns
   * - Clock-pin slew, typical (sign-off)
     - 124 ps
     - 150.3 ps, a miss (run G3: 94.2 ps)
   * - Power, workload, typical
     - 103.65 mW (clock 34.6, SRAM 22.2)
     - 109.58 mW (clock 36.0, SRAM 23.6)
   * - Static drop
     - 0.134%
     - 0.171% (2.05 mV)
   * - Cells placed, cell area
     - 58,217 with 9,468 spares, 960,781 um2
     - 58,485 with 9,468 spares, 962,164 um2
   * - Wire length
     - 3.133 m
     - 3.110 m
   * - DRC, LVS
     - 0, clean
     - 0, clean

The picture ``runs/rbd_150_route.png`` comes from run R6, whose grade equals G2's but for the three
leaf nets that run G3 routed again.
