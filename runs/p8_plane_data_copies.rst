P8, a data register for each plane
==================================

The unit picture of P7 (``flow/unit_map.tcl`` and ``flow/unit_picture.py``, one colour a unit)
showed that the placer ignored the lanes. Only plane C (blue) stood in the north channel. M
(magenta) sat in the west half of the south channel, 350 um from the pins of its own macros, Y
(yellow) took the south channel's east half and K (black) the south-west corner of the block:

.. image:: rbd_units_p7.png

Measured on the P7 database, the decoders' median heights were 994 um (C), 420 um (M), 314 um (Y)
and 185 um (K), while the M macros' pins lie at 774 um on the north channel's side.

The cause was the parser's beat bus. One 64-bit register drove the inputs of all four plane FIFOs,
8 entries each, so every bit was one net with 32 loads in four FIFOs. The wire-length objective
pulled the four FIFOs together next to the parser, and each decoder followed its FIFO. The fix was in
the RTL: ``rbd_parser`` now keeps a copy of the beat for each plane, loaded only when the beat goes
to that plane. Each copy drives its own plane's FIFO, so the planes no longer share a net, and a
plane's data register also toggles only for its own beats. The bench passed unchanged (11 of 11
runs, 525 cycles a tile, start latency 6).

.. image:: rbd_units_p8.png

C and M now share the north channel, C above M, as the plan places them, and Y sits above K in the
south channel. K still spreads into the south of the west column, and a small part of M stays near
the parser at the west end of the south channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - P7 (with chains)
     - P8
   * - Setup WNS ``core_clk``
     - +0.260 ns
     - +0.347 ns
   * - Setup WNS ``shift``
     - +1.206 ns
     - +1.470 ns
   * - Hold WNS, not repaired
     - -0.473 ns
     - -0.496 ns
   * - check_floorplan
     - 63 of 63
     - 63 of 63

Not run on P8 before this record: the clock tree and routing.
