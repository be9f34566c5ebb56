L3, bank gates with their leaf buffers at the clusters
=======================================================

Run L3 was the first with the bank gate patch (commit 18f0c27). The tree stage placed each bank gate
at the centre of its registers and each of its leaf buffers at the centre of its cluster of at most
8 registers. The floorplan stage reported 49.7% starting utilization, since the gates remove the
hold multiplexers. The gated paths came out late and the gate outputs slow::

    cts: balance round 1, core_clk taps from 1.393 to 2.881 ns
    cts: balance round 2, core_clk taps from 2.743 to 2.924 ns
    cts: 475 delay buffers added to balance the tree

The timer at the slow corner, with placement parasitics, read these gates (arrival at the output,
slew at the output):

=============================================  ===========  ==========
Gate                                           Arrival      Slew
=============================================  ===========  ==========
``u_plane_c/u_fifo/g_entry[3].u_gate_low``     2.486 ns     0.650 ns
``u_parser/g_data[0].u_gate``                  2.480 ns     0.655 ns
``u_ingress/g_word[2].u_gate_high``            0.867 ns     0.468 ns
``u_fetch/u_bank0_gate_low``                   2.140 ns     0.877 ns
=============================================  ===========  ==========

Each gate drove five to eight leaf buffers spread over its registers, up to about 200 um apart,
through a wire that the trunk rule puts on Metal4 and Metal5 at double width, so
``sg13g2_slgcp_1`` saw about 0.1 pF and took 0.65 to 0.83 ns, over the 0.5 ns clock bar. The late
gated taps then set the balance target for the whole tree, 0.7 ns above run L2's. The run was
stopped at the spare stage.

The fix puts the leaf buffers beside their gate, so that the gate drives only their inputs and a
short wire. The leaf nets are longer, but the leaf sizing gives them the drive they need, and they
switch only in the cycles that load their registers (run L4).
