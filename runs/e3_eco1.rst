E3, ECO 1 on release 1.1's database
===================================

Run E3 built ECO 1 from a copy of run R3's build (release 1.1) with ``make eco1-signoff``, the
stage databases of R3 standing in for a rebuild (``ECO1_START``), and ran the sign-off command on
the result. It went through four tries, each stopped by a fault that the next one fixed. The
sign-off run of the last try (the scripts of commit 5848098) gave ``SIGNOFF FAIL rbd_eco1: 29
passed; failed: frozen, record``. ``frozen`` failed only on the spare flops, and passed 11 of 11
items in a run of its own once they were listed (commit e7de021). ``record`` fails until a run with
``--record`` writes ECO 1's row, which the release run does. ``drc`` passed in 32 minutes, and every
project check passed. The release run (R4) then rebuilt everything from a clean checkout.

Functional patch
----------------

The patched RTL synthesized in 3 minutes. The simulation of both netlists found exactly the
expected inputs changed, and the patch copies 9 gates a decoder::

    functional_patch: 17243 register, macro and output pins compared, 12 differ
    functional_patch: patched inputs equal the new netlist on every pattern
    functional_patch: 36 gates copied, 12 inputs reconnected
    eco1_patch: 36 gates added, 12 register inputs moved, 25 cells and 25 nets removed

Sign-off's ``equiv`` proved the database against the patched synthesis at the first try (6 of 6
items, 16 s).

Faults found and fixed
----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - What failed
     - Cause
     - Fix
   * - 1
     - The 36 new nets had no wires after routing, and the read-back of the views found them
       without parasitics. The router reported no violation.
     - The incremental global router of a new session knows only the nets created while it runs
       (``GRT-0009 rerouting 0 nets``), so the new nets got no guides and the detailed router
       skipped them.
     - The routing stage destroys every patched net and creates it again under its name with its
       pins, and stops if any patched net is left without wires.
   * - 2
     - Sign-off ``electrical``: 26 pins over the slew limit, worst ``eco1_c_9/A1`` at 1.377 ns;
       the routing stage needed 5 antenna diodes on two nets.
     - The patch took, among equal start nets, the one with the fewest loads. That was the parser's
       own copy of each plane clear (``u_parser/_2446_`` and three more), one load at the far west
       end, so each new gate pulled a wire across the channel and the whole net was routed again.
     - The patch takes the equal net nearest the changed register, from the start DEF. The parser
       nets are no longer touched, and ``electrical`` and ``slack`` passed (setup +0.4866 ns).
   * - 3
     - The routing stage stopped at ``ODB-0370`` on the first spare tie net.
     - The spares are ``dont_touch``, which bars any change to their pins.
     - The routing stage lifts the mark while it makes the nets again, and sets it back.
   * - 4
     - The read-back of the views: 6,838 unannotated drivers and 2,630 partially annotated ones.
     - The 6,838 are the spares' open outputs, which have nothing to annotate. The 2,630 are the
       tie nets: each tie cell carried its net's name, so OpenSTA read the net's SPEF nodes as the
       cell's pins (``pin spare_39_6_high_1:18 not found``).
     - Tie cells are named ``tielo_<n>`` and ``tiehi_<n>``. The read-back counts only drivers on a
       net and fails on partly annotated ones too; the views case still fails it.

Sign-off ``frozen`` then failed its clock-tree item on the 526 spare flops, which it counts as added
flops although their clock pins are tied low. They are listed under ``except`` with that reason.

Results
-------

Slack at the 12 changed registers, extracted as sign-off extracts (``make eco1-slack``):

.. list-table::
   :header-rows: 1

   * - Worst of the 12 (ns)
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Release 1.1 (R3's database)
     - 1.986
     - 0.684
     - 5.054
     - 0.249
   * - ECO 1 (E3)
     - 1.593
     - 0.706
     - 4.898
     - 0.243

The block's own worst setup slack went from +0.4864 ns to +0.4499 ns on the same extraction, and
fast hold from +0.0455 ns to +0.0477 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - E3
   * - Spare groups, cells
     - 526 groups (west 242, north 115, south 115, east 54), 9,468 cells of 112,616 um2
   * - Utilization of the core
     - 54.9% without the spares, 58.5% with them
   * - Farthest decoder or readout cell from a whole group
     - 66.88 um (limit 75)
   * - Nets routed by the stage, detailed-route iterations
     - 2,731, violations 8,476, 6,948, 7,174, 111, 0; one antenna net, one diode; 11 min at 8
       threads
   * - ``frozen`` figures
     - 9,504 cells added, 25 removed, 0 moved, 0 resized, 4,930 nets rerouted
   * - Clock tree (``scripts/check_clock_tree.tcl``, slow)
     - insertion 2.180 ns, skew 0.377 ns
   * - Clock slew (``scripts/check_clock_slew.tcl``)
     - 0.305 ns slow, 0.206 ns fast, no pin over 0.5 ns
   * - Trunk report, TopMetal2 check
     - pass, pass
   * - Scan shift, four-state simulation, spare report
     - ``SCAN PASS: 8 chains``, ``FOURSTATE PASS``, ``check_spares: pass``

The sign-off figures of the last try: setup +0.4499 ns and hold +0.0477 ns (``func``, every corner),
power 103.64 mW, cell area 960,780 um2, wire length 3,132,900 um, DRC 0 markers, LVS pass.
