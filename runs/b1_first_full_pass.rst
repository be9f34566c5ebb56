B1 to B5, first pass from placement to GDS
==========================================

These runs took the P1 placement (the full RTL of 90a0c5e, placed before the scan chains were
stitched and before setup was closed at placement) through the clock tree, routing, the ECO
stage, the final database, the GDS and the hand-off views, and then through sign-off. Every stage
ran at 8 threads with ``make -f Makefile -f flow/back.mk signoff NUM_CORES=8
PLACED_DB=build/back/4_place.odb``. They test the stages, not the design: the P1 placement misses
setup by 6.4 ns with ideal clocks, and its scan flops have no chain.

Clock tree
----------

``flow/cts.tcl`` builds the plan's tree by script and took 2.5 minutes. The root stands north of
the K macros under the gap, one trunk net climbs the gap to a buffer on each channel's centre line,
and each channel's crossing holds its two clock gates, moved there from the west end of their
lanes, and one buffer for the ungated branch. Each branch driver feeds up to 8 taps, placed at the
centres of compact clusters of the branch's sinks, and the tree builder makes the leaf trees below
the taps only::

    cts: core_clk sinks: 1502 ungated north, 232 ungated south, c 1058, m 1058, y 1058, k 1058; fab_clk sinks: 681
    cts: 18 buffers added to keep clock fanout at 8
    cts: balance round 1, core_clk taps from 1.243 to 2.068 ns
    cts: balance round 2, core_clk taps from 1.956 to 2.110 ns
    cts: 236 delay buffers added to balance the tree

The first builds showed two faults of the tree builder on this kit: it joined levels into a net of
16 buffers, which breaks the fanout limit of 8, and it added 725 dummy loads. The stage now splits
any clock net over 8 loads and builds with ``-dont_use_dummy_load``. Each tap's tree is built
alone, so the taps arrived between 1.24 and 2.07 ns. Chains of ``sg13g2_buf_2`` ahead of the
early taps and a leaf buffer for each SRAM clock pin bring them within 0.15 ns. Setup repair after
the tree took the slow-corner WNS from -6.67 to -0.03 ns with placement parasitics, and hold
repair added 396 buffers.

Routing
-------

B1 stopped after global routing, as the routing stage is meant to when timing is not nearly met::

    route: global route setup wns -0.357 ns, tns -2.6 ns, hold wns 0.037 ns

Global-route parasitics read setup worse than extraction on this kit, so the floor became -0.5 ns.
B2 stopped at once (``DRT-0509``: ``-bottom_routing_layer`` is gone), and the stage now relies on
``set_routing_layers``. B3 routed in 23 minutes with no overflow (Metal2 40%, Metal3 52%, Metal4
10%, Metal5 27% of the derated capacity) and no router violation. One net kept an antenna
violation through three repair rounds. Its own extraction gave -1.28 ns of setup. The worst path
runs from the M plane's FIFO to its decoder across both channels, because P1 placed half of the M
plane in the south channel.

ECO
---

B4 stopped in the ECO's detailed route with ``DRT-1231`` (a pin without access point) on cells that
the repair had resized in place. The stage had dropped the wires of moved cells only. It now drops
the wires of every net within 3 um of a new, moved or resized cell, and within 10 um if the router
still stops. In B5 the 3 um clearing failed on the same pins and the 10 um clearing routed clean.
The round mended hold but lost setup, and left six antenna violations::

    eco: routed block setup wns -1.280 ns, tns -20.1 ns, hold wns -0.002 ns
    eco: after round 1 setup wns -1.440 ns, tns -39.8 ns, hold wns 0.028 ns

Own checks on the final layout
------------------------------

The checks read the final database with the parasitics that ``flow/views.tcl`` extracted, one
corner a session. The clock checks first counted antenna diodes on clock nets as sinks (skew 1.42
ns) and clock cells. They were fixed and run again on the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - Insertion delay, slow
     - 2.244 ns over 5,966 sinks, 18 SRAM clock pins among them
     - pass (at most 3.0 ns)
   * - Skew, slow
     - 0.479 ns, earliest the table SRAM clock pins at 1.765 ns
     - pass (at most 0.6 ns)
   * - Insertion and skew, fast
     - 1.078 ns and 0.239 ns
     - reported
   * - Clock slew, both modes
     - 0.351 ns slow, 0.279 ns fast, at 11,113 pins
     - pass (at most 0.5 ns)
   * - Trunk layers and width
     - 2,637 of 5,946 segments (8.5 mm of 90 mm) on Metal2 and Metal3, 967 of them at single width
     - fail
   * - Trunk spacing
     - no trunk segment nearer than 0.42 um to another wire
     - pass
   * - TopMetal2
     - no shape
     - pass

The trunk's Metal2 and Metal3 pieces are the router's jogs near buffer pins, inside the pin access
boxes that global routing gives every layer from the pin's up to the trunk's. 1,351 of them are
under 2 um long and 111 over 10 um. Global routing kept the trunk nets on Metal4 and Metal5
otherwise.

Sign-off
--------

``signoff run signoff/rbd.toml --out build/signoff/back_full`` ran on the result in 33 minutes, most
of it in the extra DRC rules, and gave SIGNOFF FAIL. The P1 netlist
predates the scan chains, so every scan flop's ``SCD`` and ``SCE`` is undriven: that alone fails
structure, constrained (13,258 unconstrained endpoints in each mode), gatesim, equiv and rtl,
whose compare and simulation see the scan muxes select an unknown input. The working tree's RTL
is also newer than the netlist. These checks say nothing about the stages and must be read again
on a stitched placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - B3 (routed)
     - B5 (sign-off)
   * - Setup WNS, func, slow
     - -1.280 ns (own extraction)
     - -1.940 ns on core_clk (186 of 7,398 endpoints, -82.19 ns in all), +0.585 ns on fab_clk
   * - Setup WNS, func, typical and fast, and shift, slow
     -
     - +1.735 ns, +2.805 ns, +0.322 ns
   * - Hold WNS
     - -0.002 ns
     - +0.028 ns (fast), +0.094 ns (slow), both modes
   * - Overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - DRC markers (main and extra rules, density not run)
     - not run
     - 0
   * - Antenna nets
     - 1
     - 6, one of them the trunk net ``clock_branch_m_out``
   * - Slew over 1.0 ns, slow
     -
     - 133 pins, worst 1.285 ns
   * - Capacitance over the SRAM output limit of 64 fF
     -
     - 26 pins at slow, worst 83.9 fF
   * - Clock-pin slew at typical (at most 150 ps)
     -
     - 290 ps, 47 of 6,629 pins over
   * - Static IR drop
     -
     - 0.21% on VDD, 0.18% on VSS
   * - Power, typical corner
     -
     - 145 mW
   * - Core clock latency and register skew (sign-off's own figures)
     -
     - 1.86 ns mean at slow, 0.40 ns
   * - LVS
     -
     - pass
   * - Cell area
     - 1,700,998 um², 56%
     - 1,703,665 um², 56%

The item ``record`` fails because ``runs/signoff.csv`` has no row yet; a run with ``--record``
writes it.

Not judged here: the design's timing and function, which belong to the stitched placement. The IR
drop rests on feed points that assume the chip's TopMetal2 lines, and the own extraction for the
ECO and the views uses the platform's single RC model at both corners.
