C4, Metal5 capacitance fitted to the extraction
===============================================

Run C3 met setup and hold before its ECO, but left five pins of the M plane's decoder over the 1.0 ns
slew limit. The worst was a placement buffer whose net crosses the M and Y SRAM strips on Metal5.

Cause
-----

A least-squares fit of the extracted wire capacitance at the slow corner against each net's routed
length on each layer, over 9,782 signal nets of run C2, gave these figures (fF/um, slow corner):

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted to the extraction
     - Platform figure x 1.12
   * - Metal2
     - 0.148
     - 0.189
   * - Metal3
     - 0.180
     - 0.205
   * - Metal4
     - 0.140
     - 0.186
   * - Metal5
     - 0.187
     - 0.096

Each via added about 0.10 fF. Nets with over 80% of their length on Metal5 (297 nets) read a median
1.75 times their layer estimate, and nets under 20% on Metal5 a median 0.94. The estimates at global
route therefore read half the capacitance of every net over the SRAM strips, where Metal5 is the
only signal layer and is crowded, and repair left those nets' drivers too small.

Fix
---

``flow/layer_rc.tcl`` gives Metal5 the fitted 0.1667 fF/um at nominal (0.187 at slow). The lower
layers keep the platform's figures, which read high and so also cover the via landings. Run C4 took
C3's clock-tree database through the routing stage again with this figure alone changed::

    route: global route setup wns -0.061 ns, tns -0.2 ns, hold wns 0.091 ns
    route: routed block at slow, setup wns 0.1244 ns, tns 0.000 ns, hold wns 0.1807 ns
    route: routed block at fast, setup wns 3.0747 ns, tns 0.000 ns, hold wns 0.0234 ns

Sign-off on C4's routed block, without an ECO (``--only timing,routing,antenna``), passed slack,
electrical (no pin over a slew, capacitance or fanout limit), clocks, routing, antenna, sdc,
constrained and exceptions. It failed only the pending row for slew, which no longer misses. The
trunk report still fails: 2,924 of 6,115 trunk segments lie off Metal4 and Metal5 and 1,085 are at
single width.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - C3, no ECO
     - C4, no ECO
   * - Setup WNS, slow
     - +0.127 ns
     - +0.124 ns
   * - Hold WNS, fast
     - +0.038 ns
     - +0.023 ns
   * - Pins over 1.0 ns slew
     - 5
     - 0
   * - Insertion, skew
     - 1.863 ns, 0.337 ns
     - 1.863 ns, 0.343 ns
   * - Cell area after routing
     - 1,721,415 um²
     - 1,720,740 um²

The ECO's own measurement of C4's routed block gave no miss in any class (0 slew, capacitance and
fanout misses, with antenna diodes aside as sign-off counts them), so the stage runs no round on it.
DRC, LVS, power and the function checks were not run on C4.
