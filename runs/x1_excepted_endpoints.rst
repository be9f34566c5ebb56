X1, endpoints under exceptions between runs
===========================================

Sign-off's figure ``excepted_endpoints`` read 14,864 in run R2, 14,868 in run T5 and 14,876 in
runs R3 and R4, on one RTL and one set of constraints. The figure comes from the ``exceptions``
check's audit of each mode at the slow corner. The audit holds the path exceptions back, applies the
delay limits, and counts the endpoints of every path that each exception's ``-from`` and ``-to``
match, at setup and hold. Its ``covers`` lines in ``timing/<mode>/slow_1p08V_125C/audit.tsv`` of
each sign-off run are added up over the commands and both modes. The crossings' exceptions give
73 endpoints each from fabric to core and 40 from core to fabric in every mode and run, so only the
reset ports' pair moves:

.. list-table::
   :header-rows: 1

   * - Database
     - ``func``, reset ports
     - ``shift``, reset ports
     - Crossings, both modes
     - Figure
     - Antenna diodes on the reset nets
   * - R4's placed database
     - 18
     - 7,186
     - 452
     - 14,860, as CI's early sign-off reads
     - none, before routing
   * - R2, final
     - 19
     - 7,187
     - 452
     - 14,864
     - 1
   * - R3 and R4, final
     - 19
     - 7,193
     - 452
     - 14,876
     - 7
   * - ECO 1 in R4, final
     - 19
     - 7,194
     - 452
     - 14,878
     - 8

Each reset-port count appears twice, once for ``set_max_delay 7.0 -from [get_ports {core_rst_n
fab_rst_n}]`` and once for the ``set_false_path -hold`` beside it (``constraints/rbd_ports.tcl``,
lines 48 and 50). R2's 14,864 is 2 x (19 + 7,187) + 452.

Method
------

Each final database, and R4's placed database, was loaded in OpenROAD with the slow-corner Liberty
and each mode's SDC, without parasitics, which do not change which paths exist. The false paths
were held back as the audit holds them. The endpoints of every path that each exception's ``-from``
and ``-to`` match were then listed at setup and hold, and the lists of the builds were compared.
The listing script was a one-off run and is not kept. Its counts equal every ``covers`` line of
sign-off's audits of R2, R3 and R4.

Endpoints that differ
---------------------

The reset ports' endpoints in ``shift`` are the same 7,186 pins in every build: 7,184 register
``RESET_B`` pins, which ``test_mode`` joins to the ports past the synchronizers, and the ``D`` pins
of ``u_fab_clear/stage0`` and ``u_tracker/u_core_reset_sync/stage0``. The pins that differ are all
the ``A`` input of an antenna diode (``sg13g2_antennanp``) on a reset net:

.. list-table::
   :header-rows: 1

   * - Run
     - Diode
     - Net
     - Inserted by
   * - R2
     - ``ANTENNA_33``
     - ``fab_rst_n`` (the port's net)
     - global-route stage (R2's flow had no trunk stage)
   * - R3, R4
     - ``ANTENNA_22``
     - ``fab_rst_n`` (the port's net)
     - trunk stage
   * - R3, R4
     - ``ANTENNA_20``, ``ANTENNA_21``
     - ``net16331`` (``core_rst_n`` tree, driven by ``place16331``)
     - trunk stage
   * - R3, R4
     - ``ANTENNA_50``
     - ``net16563`` (``core_rst_n`` tree, driven by ``place16563``)
     - routing stage
   * - R3, R4
     - ``ANTENNA_67``, ``ANTENNA_68``, ``ANTENNA_69``
     - ``net16759`` (``core_rst_n`` tree, driven by ``place16759``)
     - routing stage
   * - ECO 1
     - ``ANTENNA_84``, beside R3's seven
     - ``net16659`` (``core_rst_n`` tree, driven by ``place16659``)
     - ECO 1's routing

A diode's input has no timing arc, so the timer ends a path there, and a delay limit from a port
counts it as an endpoint. The diode on ``fab_rst_n`` also counts in ``func``, where it is the 19th
endpoint of the final databases and is missing from the placed database's 18. R3 and R4 give the
same list pin for pin. R3's diodes came from the trunk stage's antenna repair (3 of its 49) and the
routing stage's (4 of its 34). R2's global-route and routing stages put 143 diodes on the block,
one of them on a reset net. The figure ``timed_endpoints`` moves with them too. The ``shift`` mode's
timed endpoints in the audit differ by the same six diode pins (22,554 in R2, 22,560 in R3), and the
figure by six (44,918 and 44,924).

T5's build was not found. None of the build folders and logs on this machine holds a sign-off
report with 14,868, so its endpoints could not be listed. Its figure is 4 over R2's, which fits two
more diodes than R2 on the ``core_rst_n`` tree nets, or one more on a reset port's net. This is not
shown.

Cause and outcome
-----------------

The figure moves with the number of antenna diodes that the router puts on the reset nets. Scan
stitch order, cloned or repair cells and merged registers play no part, because no register, port
or gate input differs between the lists. No exception matches an endpoint that it should not. The
diode pins lie on nets whose register pins are under the same limit, and they have no check of
their own, so the limit and the false hold path change no timing there. The constraints stay as
they are. A sign-off ``record`` comparison between two routings of the same design can therefore
differ by two for each diode on a ``core_rst_n`` tree net and by four for one on a reset port's net.
The 2% tolerance of the ``record`` item covers this.

Not listed: the setup and hold sides apart, since the audit counts a pin once for both, and the
fast and typical corners, where the audit does not run.
