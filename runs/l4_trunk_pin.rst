L4, bank gate leaves beside the gate, and a trunk pin left open
===============================================================

Run L4 kept run L3's placement and put each bank gate's leaf buffers beside the gate. The gate
outputs and the balance came back inside their bars::

    cts: leaf buffers sized for 0.150 ns at the clock pins: sg13g2_buf_2 597, sg13g2_buf_1 181, sg13g2_buf_8 264, sg13g2_buf_4 273
    cts: worst bank gate output slew 0.394 ns at u_fetch/u_band_gate_high/u_cell
    cts: balance round 2, core_clk taps from 2.200 to 2.346 ns
    cts: 275 delay buffers added to balance the tree

The gated leaves that stand away from their registers take ``sg13g2_buf_4`` and ``sg13g2_buf_8``.
The band gate opens in 29% of the cycles (record L1), so its leaves draw the most of them.

Power recovery
--------------

The recovery held 800 pads ahead of the SRAM inputs and left their hold as it was, but it took
no setup margin::

    recover_power: before recovery setup wns 0.321 ns, tns 0.000 ns, hold wns 0.073 ns, SRAM input hold 0.262 ns slow, 0.096 ns fast
    recover_power: after recovery setup wns 0.164 ns, tns 0.000 ns, hold wns 0.073 ns, SRAM input hold 0.262 ns slow, 0.096 ns fast

``repair_timing -recover_power`` passes no setup margin to the recovery, whatever
``-setup_margin`` says. The stage now repairs setup back to the tree stage's margin of 0.3 ns right
after the recovery, with the pads still held.

Trunk
-----

Global routing ended without overflow at -0.061 ns of setup, and the trunk stage then failed::

    trunk_route: clknet_4_15_0_clock_free_north_tap0_out_regs: no free path to the pin at 510.72 1064.28, blocked by clknet_4_14_0_clock_free_north_tap0_out_regs 6409, macro 464, supply 459
    trunk_route: 720 nets, 2756 pins with a via stack, 1 pins unjoined, 205 rip-ups
    Error: trunk.tcl, 41 trunk: 1 trunk pins left unjoined, see 5_2_trunk_failed.odb

Two gate taps had taken two of the 8 taps that a branch driver may drive, so the ungated north
branch split its 739 registers into six taps, one of 363 sinks around the two table macros. The
builder's levels of that tap stood south of ``u_table1``, and their leaf buffers in the 100 um
channel between the table macros, so its trunk nets crowded the channel and the Metal5 over the
macro. In R8 the same branch had 8 taps.

The gate taps now hang from a branch buffer of their own, of the branch driver's size, beside it
and driven from the same net. Each branch keeps its 8 register taps, and a gated register still
sees the branch level, a tap, its gate and a leaf buffer (run L5).
