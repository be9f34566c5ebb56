D1, repeatability of the flow
=============================

Two runs of the flow from one commit, at the pinned 8 threads, should build the same databases.
Release 1.0's records and a later clean run of 8bb4da6 (the design of 1c0aec2) disagreed: that run's
global-route line equalled R2's, while its routed block read setup +0.3525 ns and hold +0.0206 ns
(R2: +0.4325 and +0.0431) with 2,799 of 6,015 trunk segments off Metal4 and Metal5 (R2: 2,798 of
5,971). Runs C6 and R2 had disagreed too (setup +0.353 and +0.433 ns).

Method
------

``scripts/stage_digest.tcl`` reads a stage database and writes the MD5 of each part: the placed
cells, the ports, the nets with their wires, the supply wires, the global-route guides, the pin
access points and, apart, the pin access indexes. ``make digests`` writes them for every stage from
placement to routing, and ``scripts/compare_digests.py`` compares two runs stage by stage and fails
on any part that differs, except the pin access indexes (see below). ``make test`` runs it on bad
inputs (``tests/cases/digest_case.py``): two runs that differ in one stage's nets, an unparsed
line and a missing stage each fail it, and two that differ only in the indexes pass.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Comparison
     - First stage that differs
     - Cause
   * - C6 and R2 (1c0aec2's scripts from the clock tree on)
     - placement (9 cells by the west ports)
     - C6 ran on a placement built at 15:19, before fde8f56 changed ``flow/layer_rc.tcl``, which the
       placer's timing estimates read; R2's placement came from 1c0aec2. Not a repeat of one commit.
   * - R2 and a second run of R2's routing stage on R2's clock-tree database (8bb4da6's scripts)
     - none: the global-route database's cells, nets, guides and access points, and the routed
       database's every part, are the same; setup +0.4325 ns and hold +0.0431 ns again
     - detailed routing and antenna repair repeat on this machine
   * - Two clean runs of 70f9556, started within two minutes of each other
     - global placement and repair (``4_1_global_place``): 5 cells moved, 13 by detailed placement;
       synthesis, scan replacement, floorplan and grid were the same
     - ``flow/global_place.tcl`` moves each far port register to its pin with the cells of its hold
       loop, and listed those cells with ``lsort -unique``, which sorts the cells' handles, and so
       their addresses, which differ from run to run. The cells were then placed in that order.
       Commit fae553b keeps them in the order found.
   * - Run R3, the release (``make signoff`` on a clean checkout of b55a32e), and a second clean
       checkout of b55a32e built with ``make route``, both started at 22:57
     - none: every part of every stage from ``4_place`` to ``5_3_route`` is the same, the pin access
       indexes included; the trunk reports are the same file (MD5 a5c2c5ba...), and both routing
       stages read setup +0.4864 ns at slow and hold +0.0455 ns at fast
     - the flow repeats from the RTL to the routed block at the pinned 8 threads

The pin access indexes, the detailed router's numbering of cell classes, came out in another order
in R2 and its repeat (0 and 1 swapped for some antenna cells) with the same access points at the
same places, and the routed databases were the same. The comparison lists them and does not fail on
them.

The run of 8bb4da6 from another checkout is not at hand here, so its stages could not be compared.
Its global-route line matched R2's and its routed block did not; the address-ordered moves, which
touch only a few cells by the ports, would give that.
