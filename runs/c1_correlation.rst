C1, flow timing correlated with sign-off
========================================

Run B8's routing stage read +0.066 ns of setup and -0.035 ns of hold on the routed block, and
sign-off read -0.357 ns and -0.047 ns on the same layout. Every post-route repair of the flow was
therefore judged on the wrong figures.

Cause
-----

The flow extracted with the platform's single OpenRCX model and its own via resistances, and read
that one SPEF at both corners. Sign-off extracts with the kit's OpenRCX rules, sets its own via
resistances (20 ohms for Via1 to Via4, 4 for TopVia1, 2.2 for TopVia2), and reads the result with the
capacitance unit scaled to 1.12 at the slow corner and 0.88 at the fast one, with resistance as
extracted. Its parasitics log and SPEF headers show this::

    set ::so::rules ".../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
    slow_1p08V_125C.spef: *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef: *C_UNIT 0.88 PF

Fix
---

``flow/extract.tcl`` holds one procedure, ``extract_corners``, that extracts in the same way and reads
a SPEF for each loaded corner. The routing stage, the ECO, the views and the clock checks use it.
Estimates before routing come from ``flow/layer_rc.tcl``, which scales the platform's layer
capacitance by the same corner factors and sets sign-off's via resistances. Over 1,515 nets of the B8
layout, the extracted wire capacitance at the slow corner was a median 1.08 times the placement
estimate (10% of nets under 0.82, 1% over 1.58). The worst outlier, 205 fF extracted against 59 fF
estimated, is the 340 um net that drives ``u_plane_m/u_fifo/head_entry[30]`` across the M plane's
SRAM strip, which only the routed detour shows.

Result
------

The procedure was run on the B8 final database with the flow's libraries and the ``func`` SDC, in one
OpenROAD session with both corners loaded::

    route: routed block at slow, setup wns -0.3567 ns, tns -0.663 ns, hold wns 0.0408 ns
    route: routed block at fast, setup wns 2.8688 ns, tns 0.000 ns, hold wns -0.0466 ns

.. list-table::
   :header-rows: 1

   * - Figure on the B8 layout
     - Flow, platform model
     - Flow, ``extract_corners``
     - Sign-off
   * - Setup WNS, slow
     - +0.066 ns
     - -0.3567 ns
     - -0.35673 ns
   * - Setup TNS, slow
     - 0
     - -0.663 ns
     - -0.6626 ns
   * - Hold WNS, fast
     - -0.035 ns
     - -0.0466 ns
     - -0.04656 ns
   * - Slew misses over 1.0 ns, slow
     - not read
     - 44 pins, worst 1.66 ns
     - 44 pins, worst 1.661 ns

The flow now agrees with sign-off within 1 ps on setup and hold on this layout. Only the ``func``
mode was compared. The ``shift`` mode, which sign-off also times, was not.
