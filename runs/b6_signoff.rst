B6 sign-off, the first full verdict on the stitched block
=========================================================

Run B6 took the P8 placement (RTL of a10d336, chains stitched) through the clock tree, routing, the
ECO stage, the final database, the GDS and the views with the stages of b050110, and then ran
``make signoff`` on the result (8 threads, 40 minutes for the stages and 36 for sign-off). Every
check of the command ran and gave a verdict::

    SIGNOFF FAIL rbd (not signed off): 25 passed; failed: ir, slack, clocks, electrical

The ``ir`` failure was an input fault of the project. The feed points in ``signoff/rbd.toml`` had
been written for the P1 outline, so they missed the straps of the frozen outline::

    error drop/VDD: power.sources: ['TopMetal1', 1595.18, 24.94] lies on no wire of VDD

``scripts/power_sources.tcl`` wrote them again from the B6 database, and ``--only power,ir`` then
passed with 0.27% (3.23 mV) of static drop at 103.2 mW.

The other three failures are the design's::

    fail setup/func/slow_1p08V_125C: -0.2791 ns, u_plane_m/u_decoder/read_offset[2] to u_plane_m/u_fifo/head_entry[18]; 3 of 15137 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.044112 ns, u_parser/table_data[2] to u_table0/u_sram/A_DIN[2]; 2 of 15115 endpoints miss
    fail slew/func/typ_1p20V_25C: 171.8 ps (at most 150), u_plane_m/u_fifo/entries[353]/CLK; 39 of 7184 pins over
    fail slew/func/slow_1p08V_125C: 68 pins over; worst u_plane_m/u_fifo/head_entry[10]/SCD 1.644 ns (at most 1)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[4], scan_in[6]

The ECO stage had rejected its own round (see the B6 and B7 record), so these are the routed
block's figures. Equivalence, the netlist against the RTL, gate simulation from random and all-ones
starts, crossings, DRC with the extra rules, LVS, antennas, routing, power and coverage passed.
The project's own checks gave insertion 2.175 ns and skew 0.541 ns at the slow corner, 0.245 ns of
clock slew at worst, no TopMetal2 shape, and failed the trunk rule (2,463 of 5,730 segments off
Metal4 and Metal5). Figures went to ``runs/signoff.csv`` with ``--record``.

Not run in B6: the scan shift through the final netlist and the four-state simulation, which were
added to ``make signoff`` after it. Both ran on the placed database in the flow checks.
