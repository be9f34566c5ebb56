L2, leaf sizing and power recovery on release 1.3's RTL
========================================================

Run L2 took release 1.3's RTL, without the bank gates, through the low-power build's flow to global
routing, to try two flow items before the gates came in: leaf buffers sized down to the smallest
that keeps the clock pins at 0.15 ns at the slow corner's placement estimate, as commit 18f0c27 has
it, and a first version of the power recovery stage.

Placement
---------

Global placement stopped at the capture check::

    Error: global_place.tcl, 146 global_place: u_plane_c/u_buffer0/u_sram/A_DOUT[27] does not feed one register D pin alone

Release 1.3's RTL had never been placed by this flow at 7.142 ns, since ECO 2 works on a routed
database. Here global placement put one capture register far from its macro, and the placement
repair buffered that read data net before the stage moved the register to the macro's pins. The
stage now marks every SRAM read data net ``dont_touch`` before the repair, as it already did after
moving the registers. Release 1.1's stage digests at commit 18f0c27 and the grade's at commit
46b7764 equal R3's and R6's (run D3), so the change moves nothing in the released levels. The
floorplan stage then reported::

    floorplan: core 2500.80 x 1251.18 um, fixed at RTL freeze, 51.7% starting utilization

Leaf sizing
-----------

The tree stage sized the leaf buffers as follows::

    cts: leaf buffers sized for 0.150 ns at the clock pins: sg13g2_buf_2 986, sg13g2_buf_1 349, sg13g2_buf_4 84, sg13g2_buf_8 7
    cts: balance round 2, core_clk taps from 2.072 to 2.200 ns
    cts: 212 delay buffers added to balance the tree

R8's trees have 241 delay buffers and a balance target of 2.265 ns. The timer's power report at the
typical corner, with placement parasitics and its default activity, read the clock group of the
tree stage's database at 22.7 mW, against 32.5 mW on R8's release 1.1 database read in the same way.
That comparison is between two different netlists and is a rough estimate only. Sign-off's power
comes from run L5.

Power recovery
--------------

The first recovery stage found no pads ahead of the SRAM inputs, because it looked for cells named
``hold*`` and the repair names them by hierarchy (``u_plane_c/hold21734``). The recovery then sized
the pads down::

    recover_power: 2772 SRAM inputs, 0 hold pads ahead of them
    recover_power: before recovery setup wns 0.417 ns, tns 0.000 ns, hold wns 0.096 ns, SRAM input hold 0.289 ns slow, 0.099 ns fast
    recover_power: after recovery setup wns 0.210 ns, tns 0.000 ns, hold wns 0.094 ns, SRAM input hold 0.250 ns slow, 0.094 ns fast

The SRAM input hold at the slow corner lost 0.039 ns, which is the fault of the design review's row
46. The stage now holds every buffer and delay cell in the chain that ends on an SRAM input,
whatever its name, since the placement repair's buffers in that chain set the hold as much. Global
routing of this run ended without overflow at -0.019 ns of setup.
