M12, release 2.0 at 9baabc2: antenna diodes at the macros
=========================================================

Run M12 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 9baabc2, with an
empty build folder and the locked limits beside the checkout, at the pinned 8, 4 and 12 threads.
It started at 16:48 and ended at about 19:30 with status 2. Against run M11 it carries the antenna
diodes at the macros (8b2dfec and 9baabc2, plan, section Antenna diodes at the macros), the diode
check on every level's final database, and the strict antenna deck on every level's GDS, as well
as 894f754's rule for wide fanout splits, which leaves the block and the grade as before.

Results
-------

Block::

    route: 3348 antenna diodes added at the macro pins and at the cells that the macros drive
    route: 2772 macro pins, 0 without a diode of their own, the farthest 39.9 um from its diode
    route: 576 gate pins, 0 without a diode of their own, the farthest 24.9 um from its diode
    route: global route setup wns -0.280 ns, tns -3.2 ns, hold wns 0.091 ns
    eco: 122 antenna diodes moved and 0 added for macro pins and driven cells on new nets
    check_diodes: pass
    check_antenna_report: pass
    PASS  drc          3 of 3 items passed, 2786 s
    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

150 MHz grade::

    check_diodes: pass
    check_antenna_report: gate at (680.045, 902.090) Ant.b_Metal3, cumulative ratio 200.2
    check_antenna_report: FAIL 10 markers on 2 gates
    g150-checks: the strict antenna deck failed
    PASS  drc          3 of 3 items passed, 2722 s
    SIGNOFF PASS rbd_150: 30 passed; not applicable: rebuilt, levels, faults, record

Low-power build::

    route: global route setup wns -0.696 ns, tns -6.6 ns, hold wns 0.076 ns
    Error: global_route.tcl, 123 route: timing at global route is not nearly met

The block's final database has 3,407 diodes; each of its 2,772 macro input pins and 576 driven
cell pins is matched to a diode of its own, and its GDS gives no marker in the strict deck. Its
figures: tile period 543 core cycles, setup +0.2616 ns (``func``, slow), hold +0.0237 ns (fast),
104.65 mW on the workload, clock insertion 2.158 ns and skew 0.363 ns at slow, clock slew 0.363 ns,
trunk 3,855 segments of 815 nets, the farthest decoder or readout cell 71.15 um from a whole spare
group, mutant survivors 2, 9 and 10. The routing stage's first antenna round found 10 nets over a
ratio and added 11 diodes; the ECO stage's repairs moved macro pins to new nets, and 122 spare
diodes followed them, with no new one.

The grade's figures: tile period 555, setup +0.0961 ns, hold +0.0439 ns, 111.10 mW, 3,861 trunk
segments of 807 nets. The two gates of the strict deck's marker are the input of
``u_parser/place21537`` (``sg13g2_buf_2``, net ``u_parser/net21546``), which ``check_antennas`` reads
at 199.53 on Metal3 on the routed and the final database. The routing stage's first antenna round
(11 nets over a ratio, 33 diodes) left it without a diode, so ``repair_antennas`` repairs only nets
over the ratio, whatever its margin.

On the low-power build, the repairs of the global-route stage reached 0.000 ns before the diodes,
and the legalization after them moved 686 cells more than 20 um, up to 186.2 um
(``u_plane_c/u_fifo/place20187``), out of the channel below ``u_table0``, in front of whose pins
its 154 input diodes stand. A global route of the stage's failed database read -0.640 ns on the path
from ``u_plane_c/u_decoder`` to ``u_plane_c/u_fifo/head_entry[17]``, through buffers so moved. Its checks, sign-off, equivalence and power
breakdown failed for want of a layout. Rows of ``runs/signoff.csv`` for the block and the grade come
from this run; those of the low-power build stay from run M7.

After the run
-------------

A trial on a copy of the build's ``5_1_power.odb`` placed each diode first at a site free of every
cell within reach, and pushed cells only where none was free: setup read -0.489 ns at global route,
but 19 macro pins and 2 driven cells were left without a diode within reach, and one cell still
moved 185.2 um. It is not in the flow. Earlier, on the block built at 8b2dfec in the working folder,
the strict deck read the input of ``hold29453`` (net ``table_data[6]``) at 202.7 on Metal2, which
``check_antennas`` read at 198.8, and two bit mask pins lost their diodes in the ECO stage; 9baabc2
mends the second, and run M12's block shows neither.
