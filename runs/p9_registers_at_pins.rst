P9, registers at the SRAM and port pins
=======================================

The plan captures each SRAM's read data in registers at the macro's ``DOUT`` pins, because the
clock to output (5.25 ns at the slow corner, 5.9 ns derated) leaves little of the 7.142 ns period.
The P8 database did not keep that. Measured from each ``A_DOUT`` or ``B_DOUT`` pin to the centre of
the register on its net, the capture registers stood 27.7 um away on average and up to 172 um
(``u_plane_m/u_buffer0/a_read_data[8]``). Several port registers were also far from their pins.
The ``err_flags`` registers sat with ``u_out`` in the east column, up to 2,590 um from their pins
under the west column, and the ``scr_k_data`` registers stood 365 to 601 um from theirs.

Global placement now moves these cells after its design repair. Each capture register is found as
the one load of its ``DOUT`` net and moved to the nearest free place on the rows beside its pin,
without overlapping the other moved cells. Its ``DOUT`` net is marked dont-touch, so that no later
repair puts a buffer there. A port register that stands over 100 um from its pin moves there with
its port buffers, and an output register also takes the cells of its own hold or sticky loop. The
stage then repairs the nets that the moves lengthened. The cells stay ``PLACED``, and detailed
placement legalizes them.

.. code-block:: text

   global_place: 576 capture registers moved to their DOUT pins, distance mean 27.6 max 172.0 um before, mean 15.4 max 19.6 um after
   global_place: 82 port registers moved to their pins, 28 ports without a lone register
   global_place:   err_flags[3] 2589 to 28 um, 6 cells

.. list-table::
   :header-rows: 1

   * - Figure, on the detailed placement
     - P8
     - P9
   * - ``DOUT`` pin to capture register, mean and max
     - 27.7 um, 172.4 um
     - 15.4 um, 19.6 um
   * - Worst setup slack at a ``DOUT`` pin, placement parasitics
     - +0.623 ns
     - +0.706 ns
   * - ``err_flags`` register to pin, max
     - 2,590 um
     - 35 um
   * - ``scr_c_data``, ``scr_k_data`` registers to pin, max
     - 226 um, 601 um
     - 42 um, 44 um
   * - ``scr_tile_x``, ``scr_tile_y`` registers to pin, max
     - 204 um, 235 um
     - 98 um, 98 um
   * - ``dma_req_addr`` registers to pin, max
     - 156 um
     - 101 um
   * - Setup WNS ``core_clk``, ``fab_clk``
     - +0.347 ns, +1.268 ns
     - +0.363 ns, +0.897 ns
   * - Setup WNS ``shift``
     - +1.470 ns
     - +1.470 ns
   * - Hold WNS, not repaired
     - -0.496 ns
     - -0.468 ns
   * - check_floorplan
     - 63 of 63
     - 63 of 63
   * - Scan shift simulation
     - not rerun for this record
     - 8 chains pass

The sticky gate of ``err_flags[3]`` (a start while ready is low) moved with its register, so the
``scr_tile_start`` input now also runs to the south-west corner. That path has 2.45 ns of slack,
the worst from the port, and the port's other load stays 142 um from its pin. Three output registers also feed
other logic and were left where the placer put them: ``s_axis_tready`` (346 um from its pin),
``scr_tile_ready`` (158 um) and ``dma_req_valid`` (104 um). The inputs ``s_axis_tvalid``,
``dma_req_ready`` and ``scr_tile_start`` enter logic before any register, so no register can be
placed at their pins without an RTL change. Legalization moves cells by 2.5 um on average and up
to 155 um (repair buffers in ``u_plane_m/u_decoder``), against 147 um in P8.

Not run for this record: the clock tree, routing and sign-off, so the ``DOUT`` pin capacitance on
the routed layout is not yet measured.
