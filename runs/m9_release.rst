M9, release 2.0 at f42f03e: make signoff with the decoder of four runs a cycle
===============================================================================

Run M9 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit f42f03e, the first
of the decoder of up to four runs a cycle (record M8), with an empty build folder and the locked
limits beside the checkout, at the pinned 8, 4 and 12 threads. It started at 15:00, a minute into
the session. It found one fault on each level, none of them in the RTL, and was stopped at 18:31,
during the block's sign-off, once each fault had a mend (record M10). It gave no verdict on any
level.

What each level reached
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Reached
     - Stopped on
   * - Block
     - global route around the trunk -0.219 ns; routed +0.088 ns setup and
       +0.006 ns hold; ECO round 1 +0.285 ns and +0.027 ns, no slew, capacitance, fanout or
       antenna miss; final database, views and every project check
     - sign-off's ``clocks``, 14 of 16 items: clock-pin slew at the typical corner 208.31 ps at
       ``u_out/coord_room``, 11 of 7,719 pins over 150 ps, in both modes. Sign-off had passed 26
       other checks (among them ``slack`` 39 of 39, ``equiv``, ``lvs``, ``rtl``, ``gatesim``,
       ``routing``, ``ir`` and ``mutants``) and was in ``drc`` when the run was stopped.
   * - 150 MHz grade
     - placement +0.105 ns; global route around the trunk -0.089 ns; routed +0.117 ns setup and
       +0.034 ns hold, kept by the ECO stage with nothing to repair
     - the clock leaf ECO's own check: one pin, ``u_out/plane_rotation[0]``, kept at 0.2278 ns
       over its 0.145 ns, so no final database
   * - Low-power build
     - placement +0.131 ns, at the decoder's window (``u_plane_y``); clock tree
     - the spare stage: ``no room for group 8_15 within 200.0 um of 517.44 1090.11``, so neither
       routing was run

The faults
----------

* **Far leaves.** On the block and the grade the tree stage hangs some leaves of the free clock's
  north and south taps on a buffer up to 1.1 mm from all of its loads, registers of ``u_out`` and
  ``u_parser``. The clock leaf ECO, which the block did not run, kept the nearest load of such a
  leaf on it, so that the leaf buffer and the trunk net above it kept a load, and that load stayed
  at 0.2278 ns on the grade.
* **Spare packing.** On the low-power build the first packing pass placed group 8_15, whose grid
  point lies between the two table SRAMs of the west column, 190.7 um from that point, past the 100
  um limit. The second pass, which packs the points given far cells first, left it no room within
  200 um, and the stage stopped, although the first pass had a result.

What was not run
----------------

No level was signed off. The block's ``drc``, ``frozen`` and ``goals`` checks did not run. The
grade's and the low-power build's sign-off started once the block's final database was written, with
no final database of their own: each passed its six function checks (``bench`` 16 of 16, with the
tile period at 555 and 543 core cycles, ``coverage``, ``mutants``, ``lock``, ``design`` and
``size``) and gave ``SIGNOFF FAIL`` on every check that reads the layout. The build's equivalence
and the power breakdowns did not run. The rows that ``--record`` wrote from those two runs were not
kept; ``runs/signoff.csv`` comes from run M10.
