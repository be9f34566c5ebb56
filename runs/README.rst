Dervock-RBD runs
================

Each row is one run of the flow or of the sign-off command that decided something. Timing is at the
slow corner (1.08 V, 125 C) with the long-life derates, ideal clocks before the clock tree, in the
``func`` mode unless the row says otherwise. A record of each run follows the table in its own file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / fab (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells, area
   * - P1
     - e215538 (RTL of 90a0c5e)
     - detailed placement
     - -6.39 / +0.48
     - -2564
     - -0.42 (no repair)
     - not routed
     - not routed
     - 38,979 synthesized, 54% of 3.04 mm2

Records:

- `P1, first placement of the full RTL <p1_first_placement.rst>`_
