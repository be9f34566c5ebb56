G1, the 150 MHz grade stopped at global route
=============================================

Run G1 was the first build of the grade ``rbd_150`` through the whole flow at 6.666 ns, at commit
b1f49a7 on a development build at 6 threads. Synthesis, scan, the floorplan on the frozen outline,
placement, the clock tree and the spare stage ran, and the global-route stage stopped in the
legalization of its repairs::

    [WARNING DPL-0011] Padding check failed (4085).
     spare_0_0_mux2_0
     spare_0_0_nand2_1
     ...
    [ERROR DPL-0033] detailed placement checks failed.
    Error: global_route.tcl, 74 DPL-0033

Every cell in the list was a spare cell. The spare stage packs the cells of a group side by side,
with a free site only between a group and the design's cells, and the global-route stage
legalizes its repairs with a site of padding on every cell, so each spare that abuts another
breaks its padding. Release 1.2 met no such check, because its groups were sown on the routed
block and never legalized again.

The fix, in ``flow/global_route.tcl``, gives the spare cells no padding in that legalization. They
are placed firm, so the legalizer does not move them, and the block, which has no spare cells at
that stage, is unchanged by it. Run G2 then passed the stage.

Global routing itself had passed before the legalization (``route: global route done without
overflow``). No timing was read in this run.
