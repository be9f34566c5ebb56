Dervock-RBD interface
=====================

Dervock-RBD takes compressed CMYK band data from the band DMA on its west side and delivers decoded,
rotated 32x32 tiles of 8-bit samples to the halftone screener on its east side. This guide describes what
you see at the ports: the stream format, the tile requests, the tile output, the status flags and the
behaviour under reset. It is written so that you can verify the block from it. Where two requests can
meet on one address or resource, the outcome is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 125 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     -
     - Fabric reset, active low, asynchronous assertion
   * - ``s_axis_tdata``
     - in
     - 64
     - ``fab_clk``
     - Stream data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``fab_clk``
     - Byte enables, must be all ones
   * - ``s_axis_tlast``
     - in
     - 1
     - ``fab_clk``
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``fab_clk``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``fab_clk``
     - Beat accepted when high together with ``s_axis_tvalid``
   * - ``dma_req_addr``
     - out
     - 32
     - ``fab_clk``
     - Byte address of the tile record that is requested. While ``dma_req_valid`` is low it holds
       the last request's address, or zero from a fabric reset's fall until the first request after it.
   * - ``dma_req_valid``
     - out
     - 1
     - ``fab_clk``
     - Request valid
   * - ``dma_req_ready``
     - in
     - 1
     - ``fab_clk``
     - Request taken when high together with ``dma_req_valid``
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``scr_tile_ready``
     - out
     - 1
     - ``core_clk``
     - A complete tile can be started
   * - ``scr_tile_start``
     - in
     - 1
     - ``core_clk``
     - Start of the offered tile, taken when high together with ``scr_tile_ready``
   * - ``scr_c_data``, ``scr_m_data``, ``scr_y_data``, ``scr_k_data``
     - out
     - 16
     - ``core_clk``
     - Two samples of one plane, first sample in bits 7:0
   * - ``scr_c_valid``, ``scr_m_valid``, ``scr_y_valid``, ``scr_k_valid``
     - out
     - 1
     - ``core_clk``
     - Sample pair valid
   * - ``scr_tile_x``, ``scr_tile_y``
     - out
     - 10
     - ``core_clk``
     - Output page coordinates of the tile being delivered
   * - ``err_flags``
     - out
     - 8
     - ``core_clk``
     - Sticky error flags
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test: bypasses the reset synchronizers and opens the plane clock gates
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chain 0 on ``fab_clk``, chains 1 to 7 on ``core_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Every stream, request, screener and status port is sampled or driven by a register next to its pin. Both handshakes
(``s_axis_*`` and ``dma_req_*``) follow AXI4-Stream rules: a transfer happens at a rising edge at which
valid and ready are both high, and valid, once high, holds its value until the transfer.

Stream packets
--------------

The stream carries packets. Every packet begins with a header beat whose bits 63:60 give its type.
``s_axis_tlast`` marks the last beat of every packet. Fields that the tables below do not name are
reserved and must be zero; the block ignores them.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - Page settings
     - 1
   * - 2
     - Band settings
     - 2
   * - 3
     - Table
     - 1 + ceil(N / 4)
   * - 4
     - Tile record
     - 1 + P + ceil(P / 32), P = sum of the plane lengths

Page settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Rotation: 0, 90, 180 or 270 degrees clockwise (codes 0 to 3)
   * - 7:4
     - Plane enables: bit 4 C, bit 5 M, bit 6 Y, bit 7 K. At least one plane must be enabled.
   * - 17:8
     - Page width in tiles, minus one
   * - 27:18
     - Page height in tiles, minus one

Band settings
~~~~~~~~~~~~~

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Band width in tiles, minus one (W - 1)
   * - 19:10
     - Band height in tiles, minus one (H - 1)
   * - 29:20
     - Tile column of the band's first tile on the page (X0)
   * - 39:30
     - Tile row of the band's first tile on the page (Y0)

The second beat holds the base address of the band's tile records in bits 31:0. W x H must be at most
512, or the packet is a packet error and is not taken. After reset the staged band settings are all zero
(one tile at column 0, row 0, base address 0). The band must lie inside the page; coordinates
are computed modulo 1024 and are not checked against the page size.

Table
~~~~~

The header beat gives N - 1 in bits 9:0, where N (1 to 512) is the number of tile offsets. A value of
N - 1 above 511 is a packet error. Payload beat
j holds offsets 4j to 4j + 3, offset 4j + k in bits 16k + 15 to 16k. Offsets past N in the last beat
are ignored. Offset i belongs to the tile at band column i mod W and band row i div W (stored order). N must
equal W x H; the block does not check it, and a tile whose offset was not loaded is requested from
whatever address the bank held. An offset counts 64-byte units from the band's base address, so the record of a
tile starts at byte address base + 64 x offset (modulo 2^32). Records must therefore be aligned to 64
bytes. The reach is 4 MiB, enough for 512 tiles at no compression.

Tile record
~~~~~~~~~~~

A tile record is the DMA's answer to one request. The header beat gives the length of each plane in
payload beats:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Length of plane C in beats
   * - 17:9
     - Length of plane M
   * - 26:18
     - Length of plane Y
   * - 35:27
     - Length of plane K

The payload beats follow in groups of up to 32. A tag beat precedes each group and names the plane of each
beat in the group, two bits a beat (beat i of the group in bits 2i + 1 to 2i, code 0 C, 1 M, 2 Y, 3 K).
Every group but the last holds 32 beats. The bytes of one plane, taken in the order of its beats and from
byte 0 to byte 7 within a beat, form the plane's code for the tile. A disabled plane must have length
zero.

The producer of the records orders the payload beats by need. Each beat is placed by the decoder sample
position p at which its first byte is first read (a run header and a repeat value at the run's first
sample, a literal byte at its own sample), with ties in the order C, M, Y, K and then in beat order. All
four decoders start a tile together and read their bytes in sample order, so this order keeps them in
step. The
order affects throughput only: the tags make the routing correct for any order, including a round-robin
one.

Codec
-----

The code of one plane is made of the payload beats that the plane receives in the tile record. These
are fewer than its length where ``s_axis_tlast`` comes early or a tag sends a beat to another plane.
The code describes 1024 samples in raster order (sample position p = row x 32 + column).
It is a sequence of runs. Each run starts with a header byte: bits 7:6 give the kind and bits 5:0 the
run length minus one (1 to 64 samples). Runs may cross row ends.

.. list-table::
   :header-rows: 1

   * - Kind
     - Run
     - Bytes after the header
   * - 0
     - Literal: the samples follow, one byte each
     - length
   * - 1
     - Repeat: one sample value, repeated
     - 1
   * - 2
     - Copy: each sample equals the sample at p - 32 of the same tile; row 0 reads zeros
     - 0
   * - 3
     - Reserved
     -

Bytes left in the plane's last beat after the byte that completes sample 1023 are padding. These cases are
format errors: a reserved kind, a run that would pass sample 1023, whole beats after the beat that
completes sample 1023, and a code that ends before sample 1023 (including an enabled plane of length zero
and a plane that ``s_axis_tlast`` cuts short). The failing position is the first sample of a reserved
or overlong run, or the first sample whose byte is missing.

On a format error the plane's samples from the failing position to 1023 are filled as the table below
gives for each release.

.. list-table::
   :header-rows: 1

   * - Release
     - Each sample from the failing position to 1023
   * - 1.1
     - Zero
   * - 1.2 (ECO 1) and later
     - Equals the sample at p - 32 of the same tile, as in a copy run; row 0 reads zeros

From release 1.2 on, each column therefore repeats its last good sample down to row 31, and a column
whose row 0 sample is at or after the failing position is zero in every row. For example, a reserved
header at sample 300 (row 9, column 12) gives samples 300 to 319 the values of samples 268 to 287, and
samples 320 to 331 the values of samples 288 to 299. The plane's flag in ``err_flags`` is set, the rest
of the plane's beats in the record are discarded, and the next tile decodes normally. Whole beats after
sample 1023 set the flag without changing any sample.

Tile requests and band order
----------------------------

After a table packet has ended, the block walks the band's tiles in rotated-page order and requests each
tile's record from the DMA on ``dma_req_*``. The DMA must answer the requests in the order it takes them,
one tile record for each. At most four requests are outstanding: a request is outstanding from the cycle
in which the block queues it until its tile record starts in the core domain.

For a band with origin (X0, Y0), width W and height H on a page of PW x PH tiles, the band tile at page
column x and page row y is delivered at output coordinates (x', y'), and the tiles are requested in
output raster order within the band (rows of y' ascending, x' ascending in each row):

.. list-table::
   :header-rows: 1

   * - Rotation
     - x'
     - y'
     - Request order
   * - 0
     - x
     - y
     - y ascending, then x ascending
   * - 90
     - PH - 1 - y
     - x
     - x ascending, then y descending
   * - 180
     - PW - 1 - x
     - PH - 1 - y
     - y descending, then x descending
   * - 270
     - y
     - PW - 1 - x
     - x descending, then y ascending

The arithmetic is modulo 1024. The record address is base + 64 x offset[(y - Y0) x W + (x - X0)].

Settings and banks
------------------

The block holds two table banks. Each bank holds a table with the band settings and the page settings
that go with it. One bank is current and is walked. A page settings packet and a band settings packet
only load staging registers. When a table packet ends without error, the table goes into the bank that is
not current, together with the staged band and page settings, and that bank is marked loaded. A table
packet that finds the other bank already loaded is dropped with a packet error, because holding it would
block the current band's records behind it. When the current band's last request has been queued, the
current bank is released, and the banks swap as soon as the other bank is loaded. A table header is held
until such a swap has been made, so a table never races a swap that is due. You must send a band's table
at most one band ahead: send the table of band k + 2 only after the DMA has taken the last request of
band k.

After reset the staged page settings are rotation 0, all planes enabled and a page of 1024 x 1024 tiles,
and both banks are empty.

Each request carries its own band's page settings with it, so every tile is decoded and read out with
the settings of its own page, whatever packets the DMA sends ahead. When a tile record starts whose
rotation or plane enables differ from those of the tiles still in the block, the block holds the record
at its header. It takes at most ten beats after the header, and ``s_axis_tready`` stays low after the
tenth until every plane and the readout are idle. The new settings then take effect: the clock
gate of a disabled plane closes, and a plane that is enabled again is cleared with its gate open before
it takes a beat. The drain needs no further stream beats, so it cannot deadlock, provided that the
screener goes on starting tiles.

Tile output
-----------

``scr_tile_ready`` is high when every enabled plane holds a complete tile that has not been started and
no tile is being delivered. A plane holds at most one complete tile that has not been started. It
starts to decode its next tile only after that tile has been started, and the next record waits in the
input buffers until then. A start is taken at a rising edge at which ``scr_tile_start`` and
``scr_tile_ready`` are both high. ``scr_tile_ready`` is low from the next cycle until the last sample pair
of the tile has been delivered and the next tile is complete. A start while ``scr_tile_ready`` is low is
ignored, and a start that is still high when ``scr_tile_ready`` rises is taken at that edge. You can
therefore hold ``scr_tile_start`` high to take each tile at the first edge at which it is offered.

Which starts set the start flag (``err_flags`` bit 3) depends on the release, as the table below gives.

.. list-table::
   :header-rows: 1

   * - Release
     - The start flag is set at a rising edge at which ``scr_tile_ready`` is low and
   * - 1.1 and 1.2
     - ``scr_tile_start`` is high
   * - 1.3 (ECO 2) and later
     - ``scr_tile_start`` is high and was low at the rising edge before

From release 1.3 on, a start that stays high after it has been taken sets no flag, whether it is held
for two cycles, for a whole tile or through a stream of tiles. A start that goes low for at least one
cycle and rises again while ``scr_tile_ready`` is low sets the flag. So does a start that rises while
``scr_tile_ready`` is low and is held until the next tile is offered, and that start takes the tile. For
example, a start that rises at pair 200 of a delivery and stays high sets the flag and takes the next
tile at the edge at which ``scr_tile_ready`` rises. The rule at a reset is given under Status flags.

If the start is taken at rising edge n, the enabled planes' valid outputs are first high at rising edge
n + 6 and stay high for exactly 512 consecutive edges, one sample pair each. The latency is the same for
every tile and rotation. The valid output of a disabled plane stays low and its data is undefined.
``scr_tile_x`` and ``scr_tile_y`` change at the edge at which the first pair of a tile is presented and
hold until the first pair of the next tile.

Pair k (k = 0 to 511) of a tile holds output samples (u, v) and (u, v + 1), where u = k div 16 and
v = 2 x (k mod 16), the first in bits 7:0. Output sample (u, v) is the decoded sample at row r and column
c of the tile:

.. list-table::
   :header-rows: 1

   * - Rotation
     - r
     - c
   * - 0
     - u
     - v
   * - 90
     - 31 - v
     - u
   * - 180
     - 31 - u
     - 31 - v
   * - 270
     - v
     - 31 - u

Status flags
------------

Each flag is set by the event and stays set until ``core_rst_n`` is asserted. A fabric reset alone clears
none of them. The start flag is high from the rising edge after the one at which the start that sets it
is sampled.

From release 1.3 on, the start counts as high at the edge before the core domain's first rising edge out
of reset. The core domain leaves reset through its three-stage synchronizer, so that first edge is the
fourth rising edge of ``core_clk`` after ``core_rst_n`` rises, or the fifth where the rise falls close to
an edge. A start that is high through a core reset, or that rises at the fourth edge after it or
earlier, therefore sets no flag. A start that rises at the sixth edge or later while ``scr_tile_ready``
is low sets it, and one that rises at the fifth edge may or may not set it. A fabric reset alone does not
change what the start counts as at the edge before. A start held high through a fabric reset sets no
flag, and a start that rises during a fabric reset or after it while ``scr_tile_ready`` is low sets it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - Stream protocol
     - A beat with ``s_axis_tkeep`` not all ones. The beat is used as it is.
   * - 1
     - Packet
     - An unknown type, a settings or table packet whose ``s_axis_tlast`` is not on its last beat, band
       settings with W x H over 512, a table with N - 1 over 511, a table packet that finds the other bank
       loaded. The packet is
       discarded up to its last beat.
   * - 2
     - Record
     - A tile record with no outstanding request (discarded whole), a tag that names a plane that is
       disabled or has all its beats (beat discarded), a disabled plane with a length other than zero,
       ``s_axis_tlast`` before or after the last beat that the lengths give (the record ends at
       ``s_axis_tlast``)
   * - 3
     - Start
     - A start while ``scr_tile_ready`` is low, by the rule of the release (see Tile output)
   * - 4 to 7
     - Format C, M, Y, K
     - A format error in the plane's code (see Codec)

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously. Each resets its own domain at once, and
reaches the other domain through a three-stage synchronizer in that domain, so that its effect there
begins and ends at a clock edge of that domain. Each is released through a three-stage synchronizer in
its own domain. Each must stay low for at least 40 ns, which is five cycles of ``fab_clk`` and covers the
synchronizers of both clocks with a cycle of margin. Both resets may be asserted in any cycle, alone or
together, with any overlap.

The other domain sees a reset from the third rising edge of its clock after the pin falls, or the fourth
where the pin falls within a setup time of the first edge. That edge itself still runs as without the
reset. The other domain sees the release from the third edge after the pin rises, or the fourth.

.. list-table::
   :header-rows: 1

   * - Pins
     - While the core reset lasts
     - While the fabric reset lasts
   * - ``s_axis_tready``
     - is set as without the reset (high while the input buffer has room) at every ``fab_clk``
       edge before the third after ``core_rst_n`` falls (fourth, as above), so the block takes a
       beat at the third edge as it would without the reset. It is low after that edge, until the
       core side is out of reset and the fabric side has seen it. Every beat that the block takes
       is counted.
     - low
   * - ``dma_req_*``
     - a request that waits there stays until it is taken and is counted then. Up to the second
       ``fab_clk`` edge after the fall (third, as above), a queued request is loaded as without the
       reset, at the edge at which the one before it is taken or the pins are empty, and then waits
       in the same way. No request is loaded from the third edge on.
     - ``dma_req_valid`` low
   * - ``scr_tile_ready``, valid outputs, ``err_flags``
     - low, and ``err_flags`` zero
     - as without the reset, until the fabric reset reaches the core side

A fabric reset alone makes the core side abandon the current band from the core edge at which it arrives.
The core side reads the input buffer up to the second ``core_clk`` edge after ``fab_rst_n`` falls (third,
as above). The request queue, the tile record in progress, the banks, the beats left in the input buffer
and every tile that is not complete in all enabled planes are dropped, and the fetch sequencer, the
parser and the decoders return to idle. A tile that is being delivered, or that is complete in every
enabled plane, is kept and can still be started. The page settings in force, the staged settings and the
error flags are kept. The DMA is expected to be reset with the fabric domain and to send again every
band from the one that the block was walking, each with its page settings, band settings and table,
because the staged settings may already be those of a later band and a table takes the settings that are
staged when it ends. Nothing that the DMA sends after the fabric reset is discarded. The block walks the
band from its start again, so every tile of it is offered again, including those delivered or kept
before the reset.

A core reset alone resets the core domain completely. The DMA is not reset with it, and the chip's reset
control must tell the DMA of a core reset, so that it can follow the rules below. The fabric domain keeps
count of the requests that the DMA has taken and the tile records that have ended, and notes whether a
packet is open. A packet is open from its first beat that the block takes, or that the DMA presents while
the fabric side sees a core reset that began while the fabric domain was out of reset, to its last beat.
After the core reset, every beat is taken and discarded until no packet is open, no request is waiting on
``dma_req_*`` and every tile record for a taken request has ended. A discarded beat still sets the
``s_axis_tkeep`` flag. So the block discards the packet that the DMA was sending or presenting when the
reset came, any packet whose first beat the DMA presents before the third ``fab_clk`` edge after
``core_rst_n`` rises (fourth, as above), and the record of every request that it took before the reset
or that waited on ``dma_req_*``. It takes a packet that the DMA begins from the fifth edge after the rise.
You must finish each discarded packet, take the waiting request and answer it with the others, begin no
other packet until ``core_rst_n`` has been high for five ``fab_clk`` cycles, and then send the page
settings, band settings and table again. The first packet that the core sees is then the page settings.

Where the two resets overlap, the fabric reset's rule holds for the stream: the fabric side counts nothing
from before it, the DMA is reset with it, and nothing that the DMA sends after it is discarded. The core
domain has been reset, so you must send the page settings, band settings and table.

After either reset, the first beat can be taken in the first cycle in which ``s_axis_tready`` is high.
