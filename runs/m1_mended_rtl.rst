M1, release 1.3's RTL mended: resets across domains, packets held through a core reset, word steps
====================================================================================================

Run M1 is the function runs on the way from release 1.3's RTL, as ECO 1's and ECO 2's patches
leave it (commit 2778709, where both patches were folded into the sources), to the mended RTL. All
are ``signoff run`` with ``--only design,bench`` or the function checks, on this machine's build
folder. Five faults of release 1.3 were mended (design review, rows 52 to 56), and the tile period
figure was made the longest interval between starts (row 57).

Faults shown on release 1.3's RTL
---------------------------------

The new bench cases fail on release 1.3's RTL with these lines (run on a copy of the RTL at
2778709 in the build folder):

* A table header presented 0.1 ns before a core reset (``core_reset``)::

    fabric edge 1 after core_rst_n fell: s_axis_tvalid 1, s_axis_tready 0, seen by the DMA as 0
    BENCH FAIL: dma_req_addr 00000180, expected 004000c0 (request 27 of the list, epoch 5)

* A table header held behind a record at a settings change (``core_reset``, run alone)::

    5 one-beat packets sent until s_axis_tready stayed low for 32 cycles
    BENCH FAIL: dma_req_addr 00000340, expected 00120340 (request 2 of the list, epoch 2)

* A core reset 1.5 ns before the edge that takes a record's header, with the DMA seeing
  ``s_axis_tready`` 4.0 ns late (``resets``)::

    fabric edge 1 after core_rst_n fell: s_axis_tvalid 1, s_axis_tready 0, seen by the DMA as 1
    BENCH FAIL: watchdog: waited 250000 fabric cycles for a request to answer with a record

* The same before a record's last beat (``resets``, run alone)::

    BENCH FAIL: dma_req_addr 00100880, expected 00100000 (request 2 of the list, epoch 1)

* The dense 2:1 tiles (``workload``)::

    FIGURE tile_cycles 688
    BENCH FAIL: tile_cycles: 688 core cycles between tile starts, the specification allows 600

The request FIFO case with equal non-zero pointers and the fabric reset swept across plane K's
last pairs pass on release 1.3's RTL, as a zero-delay simulation must (rows 54 and 55). They fail
on private copies of the mended RTL with a fault put back: the request FIFO's fabric half left out
of the core reset (``dma_req_addr 00101040, expected 00100000``), a request loaded at the third
edge after the fall (``dma_req_addr 00130340, expected 00130000``) and ``s_axis_tready`` left high
(``s_axis_tready is high at fabric edge 4 after core_rst_n fell``).

Tile period
-----------

``bench_tile_cycles`` by code of the ``workload`` case, the longest interval between successive
starts in steady state:

.. list-table::
   :header-rows: 1

   * - RTL
     - Random
     - First quarter
     - Short copy
     - Offset copy
   * - Release 1.3 (2778709)
     - 525
     - 688
     - not in the case then
     - not in the case then
   * - Word steps within a run (62b5c0b)
     - 518
     - 518
     - 575
     - 609
   * - As 62b5c0b, plane FIFOs of 16 entries (d1c32fb)
     - 518
     - 518
     - 533
     - 568
   * - Word steps across runs, plane FIFOs of 8 (15ba09d)
     - 518
     - 518
     - 518
     - 518

The 16-entry plane FIFOs took the synthesized cells from 768,406 um2 to 986,995 um2 and the
starting utilization on the frozen outline from 52.3% to 59.3%, against the floorplan check's bound
of the 60% placement density, so they were reverted (07b4472). The grade's bench at 6.666 ns gave
575 with the 16-entry FIFOs.

Not yet closed
--------------

The function checks at 62b5c0b caught 25 of 30 mutants, one under the 85% bar; the survivors were
9, 11 and 15 of the new RTL and 2, 10 and 108. The interface then made the ready and request rules
after a core reset and ``dma_req_addr`` while ``dma_req_valid`` is low exact, so that the bench can
test them.
