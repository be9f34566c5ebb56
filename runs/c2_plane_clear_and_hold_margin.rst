C2 and C3, the plane clear change and the hold margin
=====================================================

Run C2 rebuilt the block from synthesis with commit 2b26f24: the plane FIFO clear that leaves the
head copy, estimates scaled as sign-off extracts, port buffers on the scan inputs, and repair after
the tree and at global route with the test controls freed. Run C3 took C2's placement through the
clock tree and routing again, with the hold margin of both stages raised from 0.05 to 0.1 ns.
Neither run went through the ECO. Each routed database was finished without an ECO and judged by
``signoff run --only timing,routing,antenna``.

C2
--

The routing stage and sign-off agreed to the picosecond::

    route: routed block at slow, setup wns 0.1272 ns, tns 0.000 ns, hold wns 0.1412 ns
    route: routed block at fast, setup wns 3.0929 ns, tns 0.000 ns, hold wns -0.0123 ns
    fail hold/func/fast_1p32V_m40C: -0.012342 ns (at least 0), u_parser/table_data[1]$_DFFE_PN0P_/Q to u_table1/u_sram/A_DIN[1]; 3 of 15115 endpoints miss

Setup met with +0.127 ns, so B8's clear path (-0.357 ns) is gone, and no pin was over the slew limit.
The scan inputs have their buffers, and ``port_buffers`` passed. Hold missed on three table SRAM inputs
in both modes at the fast corner. Global routing had read +0.041 ns of hold there, and extraction
-0.012 ns. The repair's 0.05 ns margin did not cover that change of 0.053 ns.

C3
--

With a margin of 0.1 ns after the tree and at global route, hold met at every corner and in both modes::

    route: global route setup wns -0.123 ns, tns -0.3 ns, hold wns 0.067 ns
    route: routed block at fast, setup wns 3.0719 ns, tns 0.000 ns, hold wns 0.0384 ns
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_plane_m/u_decoder/_2828_/A 1.276 ns (at most 1), u_plane_m/u_decoder/place18001/X 1.27 ns (at most 1)

Five pins in the M plane's decoder exceeded the 1.0 ns slew limit after routing. The worst is a
placement buffer whose net crosses the M plane's SRAM strip. Only the routed detour shows such a
net, so the ECO's repair on the extracted block has to fix it (see C1).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - B8
     - C2, no ECO
     - C3, no ECO
   * - Setup WNS, slow
     - -0.357 ns (12 endpoints)
     - +0.127 ns
     - +0.127 ns
   * - Hold WNS, fast
     - -0.047 ns (8 endpoints)
     - -0.012 ns (3 endpoints)
     - +0.038 ns
   * - Pins over 1.0 ns slew
     - 44
     - 0
     - 5
   * - Unbuffered switching ports
     - 3
     - 0
     - 0
   * - Insertion, skew (sign-off)
     - 1.977 ns, 0.326 ns
     - 1.865 ns, 0.333 ns
     - 1.863 ns, 0.337 ns
   * - Clock-pin slew, typical
     - met
     - 109 ps
     - 100 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Cell area after routing
     - 1,703,665 um²
     - 1,711,251 um²
     - 1,721,415 um²

The clock-trunk report on C2's routed block still failed, with 2,943 of 6,144 trunk segments (10.6 of
82.5 mm) off Metal4 and Metal5 and 1,095 at single width. DRC, LVS and the function checks were not
run on C2 or C3.
