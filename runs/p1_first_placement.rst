P1, first placement of the full RTL
===================================

The first run of the whole RTL through synthesis, scan replacement, floorplan, power grid and
placement (``make synth place timing``, 8 threads, 2 minutes) gave the block's size and its first
slow-corner timing with ideal clocks. The placement stage had design repair but no timing repair.

Synthesis counted 38,979 standard cells, of which 6,633 are registers and 3,235 synthesis buffers,
with 0.611 mm2 of cell area. Each plane takes about 5,200 cells (decoder 2,500 to 2,650, FIFO 1,800,
readout 420), the parser 2,663 and the fetch sequencer 2,673. The plan's 30,000 instances were an
estimate, and ``DECODE_WIDTH`` 2 is the width nearer to it, because width 4 only adds decoder logic.
The floorplan made a core of 2,459.52 x 1,236.06 um (3.04 mm2) at 52.0% starting utilization,
which placement repair took to 54%.

The worst setup path started at ``u_fetch/current_bank`` and ran through a chain of 20 fanout
buffers to the tag queue::

    Startpoint: u_fetch/current_bank$_DFFE_PN0P_
    Endpoint: u_fetch/tag_entry[24]$_DFFE_PN0P_
      8    0.136    0.865    0.851   10.239 ^ u_fetch/fanout845/X (sg13g2_buf_1)
                                    12.958   data arrival time
                                    -6.386   slack (VIOLATED)

The bank select drove the multiplexer of every band setting, about 100 bits, into the walk's
arithmetic, and design repair buffered that net as a chain. The fix was in the RTL:
``rbd_fetch_seq`` copies the current bank's settings into a register before each walk, so the select
drives one multiplexer level into that register only. Timing repair in the placement stage followed
in the next runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
   * - Setup WNS, ``core_clk``
     - -6.39 ns
   * - Setup TNS, ``func``
     - -2564 ns
   * - Setup WNS, ``fab_clk``
     - +0.48 ns
   * - Setup WNS, ``shift``
     - -0.48 ns
   * - Hold WNS (no hold repair yet)
     - -0.42 ns

Not run: clock tree, routing, sign-off. The hold figure is with ideal clocks and no repair and says
nothing about the final design.
