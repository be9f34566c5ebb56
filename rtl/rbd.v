// Rotated-band tile decompressor

module rbd #(
    parameter DECODE_WIDTH = 2
) (
    input fab_clk,
    input fab_rst_n,
    input [63:0] s_axis_tdata,
    input [7:0] s_axis_tkeep,
    input s_axis_tlast,
    input s_axis_tvalid,
    output s_axis_tready,
    output [31:0] dma_req_addr,
    output dma_req_valid,
    input dma_req_ready,
    input scr_tile_start,
    output scr_tile_ready,
    output [15:0] scr_c_data,
    output scr_c_valid,
    output [15:0] scr_m_data,
    output scr_m_valid,
    output [15:0] scr_y_data,
    output scr_y_valid,
    output [15:0] scr_k_data,
    output scr_k_valid,
    output [9:0] scr_tile_x,
    output [9:0] scr_tile_y,
    input core_clk,
    input core_rst_n,
    input test_mode,
    // The flow stitches the scan chains, so the RTL leaves these unread
    /* verilator lint_off UNUSEDSIGNAL */
    input scan_en,
    input [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0] scan_out,
    output [7:0] err_flags
);

    // Reset nets
    wire either_rst_n;
    wire core_reset_n;
    wire core_side_reset_n;
    wire fab_reset_n;
    wire fab_side_reset_n;
    wire core_side_release_next;
    wire fab_side_released;
    wire fab_side_release_next;
    reg fab_clear;
    wire core_reset_seen;
    // The own-domain synchronizers drive only their reset nets, and the core side's last stage
    // only its net
    /* verilator lint_off UNUSEDSIGNAL */
    wire core_side_released;
    wire core_reset_released;
    wire core_reset_release_next;
    wire fab_reset_released;
    wire fab_reset_release_next;
    /* verilator lint_on UNUSEDSIGNAL */

    // West crossings
    wire beat_accepted;
    wire beat_waiting;
    wire [3:0] beat_type;
    wire beat_last;
    wire discard;
    wire request_taken;
    wire request_waiting;
    wire protocol_error;
    wire rd_valid;
    wire [63:0] rd_data;
    wire rd_last;
    wire rd_ready;
    wire req_valid;
    wire [31:0] req_addr;
    wire req_room;

    // Tag queue and banks
    wire tag_valid;
    wire [9:0] tag_x;
    wire [9:0] tag_y;
    wire [1:0] tag_rotation;
    wire [3:0] tag_enables;
    wire tag_pop;
    wire current_bank;
    wire other_loaded;
    wire swap_due;
    wire table_write;
    wire table_bank;
    wire [7:0] table_addr;
    wire [31:0] table_data;
    wire bank_load;
    wire load_bank;
    wire [9:0] load_width_m1;
    wire [9:0] load_height_m1;
    wire [9:0] load_origin_x;
    wire [9:0] load_origin_y;
    wire [31:0] load_base;
    wire [1:0] load_rotation;
    wire [3:0] load_enables;
    wire [9:0] load_page_width_m1;
    wire [9:0] load_page_height_m1;
    wire read_enable;
    wire [7:0] read_addr;
    wire [31:0] read_data;
    wire [31:0] table0_read_data;
    wire [31:0] table1_read_data;

    // Plane beats and settings
    wire [3:0] beat_valid;
    wire [255:0] beat_data;
    wire plane_beat_last;
    wire beat_end;
    wire [3:0] beat_room;
    wire [3:0] plane_enable;
    wire [1:0] rotation;
    wire [3:0] plane_clear;
    wire all_idle;
    wire tile_begin;
    wire [9:0] tile_x;
    wire [9:0] tile_y;
    wire coord_room;
    wire packet_error;
    wire record_error;

    // Plane outputs and readout control
    wire [1:0] plane_rotation;
    wire [3:0] tile_full;
    wire [3:0] read_busy;
    wire [3:0] plane_idle;
    wire [3:0] pair_valid;
    wire [63:0] pair_data;
    wire [3:0] format_error;
    wire read_start;
    wire fab_keep;

    // Make the reset nets
    // Each domain's own pin resets it at once, and the other domain's pin reaches it through
    // the stages, at an edge of its own clock.
    assign either_rst_n = core_rst_n & fab_rst_n;

    rbd_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_async(core_rst_n),
        .hold_n(1'b1),
        .test_mode(test_mode),
        .test_rst_n(core_rst_n),
        .rst_n(core_reset_n),
        .released(core_reset_released),
        .release_next(core_reset_release_next)
    );

    rbd_reset_sync u_core_side_reset (
        .clk(core_clk),
        .rst_n_async(core_rst_n),
        .hold_n(fab_rst_n),
        .test_mode(test_mode),
        .test_rst_n(either_rst_n),
        .rst_n(core_side_reset_n),
        .released(core_side_released),
        .release_next(core_side_release_next)
    );

    rbd_reset_sync u_fab_reset (
        .clk(fab_clk),
        .rst_n_async(fab_rst_n),
        .hold_n(1'b1),
        .test_mode(test_mode),
        .test_rst_n(fab_rst_n),
        .rst_n(fab_reset_n),
        .released(fab_reset_released),
        .release_next(fab_reset_release_next)
    );

    rbd_reset_sync u_fab_side_reset (
        .clk(fab_clk),
        .rst_n_async(fab_rst_n),
        .hold_n(core_rst_n),
        .test_mode(test_mode),
        .test_rst_n(either_rst_n),
        .rst_n(fab_side_reset_n),
        .released(fab_side_released),
        .release_next(fab_side_release_next)
    );

    // See a core reset in the fabric domain, whatever the fabric reset does
    // These stages take no reset, so that a fabric reset cannot clear the level that they hold.
    rbd_sync #(
        .STAGES(3),
        .WIDTH(1)
    ) u_core_reset_seen (
        .clk(fab_clk),
        .rst_n(1'b1),
        .d(!core_rst_n),
        .q(core_reset_seen)
    );

    // See a fabric reset in the core domain
    // It rises at the edge at which the fabric reset reaches the core side, and a core reset
    // holds it low.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fab_clear <= 1'b0;
        end else begin
            fab_clear <= !core_side_release_next;
        end
    end

    // Stream ingress
    rbd_ingress_cdc u_ingress (
        .fab_clk(fab_clk),
        .fab_reset_n(fab_reset_n),
        .fab_side_reset_n(fab_side_reset_n),
        .fab_side_release_next(fab_side_release_next),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .beat_accepted(beat_accepted),
        .beat_waiting(beat_waiting),
        .beat_type(beat_type),
        .beat_last(beat_last),
        .discard(discard),
        .core_clk(core_clk),
        .core_side_reset_n(core_side_reset_n),
        .core_side_release_next(core_side_release_next),
        .core_reset_seen(core_reset_seen),
        .protocol_error(protocol_error),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_last(rd_last),
        .rd_ready(rd_ready)
    );

    // Record tracker
    rbd_fab_tracker u_tracker (
        .fab_clk(fab_clk),
        .fab_reset_n(fab_reset_n),
        .fab_side_released(fab_side_released),
        .beat_accepted(beat_accepted),
        .beat_waiting(beat_waiting),
        .beat_type(beat_type),
        .beat_last(beat_last),
        .request_taken(request_taken),
        .request_waiting(request_waiting),
        .discard(discard)
    );

    // Tile requests
    rbd_request_cdc u_request (
        .core_clk(core_clk),
        .core_side_reset_n(core_side_reset_n),
        .req_valid(req_valid),
        .req_addr(req_addr),
        .req_room(req_room),
        .fab_clk(fab_clk),
        .fab_side_reset_n(fab_side_reset_n),
        .fab_side_release_next(fab_side_release_next),
        .fab_reset_n(fab_reset_n),
        .dma_req_addr(dma_req_addr),
        .dma_req_valid(dma_req_valid),
        .dma_req_ready(dma_req_ready),
        .request_taken(request_taken),
        .request_waiting(request_waiting)
    );

    // Packet parser
    rbd_parser u_parser (
        .core_clk(core_clk),
        .core_reset_n(core_reset_n),
        .core_side_reset_n(core_side_reset_n),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_last(rd_last),
        .rd_ready(rd_ready),
        .tag_valid(tag_valid),
        .tag_x(tag_x),
        .tag_y(tag_y),
        .tag_rotation(tag_rotation),
        .tag_enables(tag_enables),
        .tag_pop(tag_pop),
        .current_bank(current_bank),
        .other_loaded(other_loaded),
        .swap_due(swap_due),
        .table_write(table_write),
        .table_bank(table_bank),
        .table_addr(table_addr),
        .table_data(table_data),
        .bank_load(bank_load),
        .load_bank(load_bank),
        .load_width_m1(load_width_m1),
        .load_height_m1(load_height_m1),
        .load_origin_x(load_origin_x),
        .load_origin_y(load_origin_y),
        .load_base(load_base),
        .load_rotation(load_rotation),
        .load_enables(load_enables),
        .load_page_width_m1(load_page_width_m1),
        .load_page_height_m1(load_page_height_m1),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_last(plane_beat_last),
        .beat_end(beat_end),
        .beat_room(beat_room),
        .plane_enable(plane_enable),
        .rotation(rotation),
        .plane_clear(plane_clear),
        .all_idle(all_idle),
        .tile_begin(tile_begin),
        .tile_x(tile_x),
        .tile_y(tile_y),
        .coord_room(coord_room),
        .packet_error(packet_error),
        .record_error(record_error)
    );

    // Table banks
    // The fetch sequencer reads only the current bank and changes it only while idle, so the
    // read data is selected by the current bank without a delayed copy.
    rbd_table_ram u_table0 (
        .clk(core_clk),
        .rst_n(core_side_reset_n),
        .write_enable(table_write && !table_bank),
        .write_addr(table_addr),
        .write_data(table_data),
        .read_enable(read_enable && !current_bank),
        .read_addr(read_addr),
        .read_data(table0_read_data)
    );

    rbd_table_ram u_table1 (
        .clk(core_clk),
        .rst_n(core_side_reset_n),
        .write_enable(table_write && table_bank),
        .write_addr(table_addr),
        .write_data(table_data),
        .read_enable(read_enable && current_bank),
        .read_addr(read_addr),
        .read_data(table1_read_data)
    );

    assign read_data = current_bank ? table1_read_data : table0_read_data;

    // Fetch sequencer
    rbd_fetch_seq u_fetch (
        .core_clk(core_clk),
        .core_side_reset_n(core_side_reset_n),
        .bank_load(bank_load),
        .load_bank(load_bank),
        .load_width_m1(load_width_m1),
        .load_height_m1(load_height_m1),
        .load_origin_x(load_origin_x),
        .load_origin_y(load_origin_y),
        .load_base(load_base),
        .load_rotation(load_rotation),
        .load_enables(load_enables),
        .load_page_width_m1(load_page_width_m1),
        .load_page_height_m1(load_page_height_m1),
        .current_bank(current_bank),
        .other_loaded(other_loaded),
        .swap_due(swap_due),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(read_data),
        .req_valid(req_valid),
        .req_addr(req_addr),
        .req_room(req_room),
        .tag_valid(tag_valid),
        .tag_x(tag_x),
        .tag_y(tag_y),
        .tag_rotation(tag_rotation),
        .tag_enables(tag_enables),
        .tag_pop(tag_pop)
    );

    // Planes C, M, Y, K
    rbd_plane #(
        .PLANE(0),
        .DECODE_WIDTH(DECODE_WIDTH)
    ) u_plane_c (
        .clk(core_clk),
        .core_reset_n(core_reset_n),
        .core_side_reset_n(core_side_reset_n),
        .test_mode(test_mode),
        .plane_enable(plane_enable[0]),
        .plane_clear(plane_clear[0]),
        .fab_clear(fab_clear),
        .fab_keep(fab_keep),
        .beat_valid(beat_valid[0]),
        .beat_data(beat_data[63:0]),
        .beat_last(plane_beat_last),
        .beat_end(beat_end),
        .beat_room(beat_room[0]),
        .read_start(read_start),
        .rotation(plane_rotation),
        .tile_full(tile_full[0]),
        .read_busy(read_busy[0]),
        .plane_idle(plane_idle[0]),
        .pair_valid(pair_valid[0]),
        .pair_data(pair_data[15:0]),
        .format_error(format_error[0])
    );

    rbd_plane #(
        .PLANE(1),
        .DECODE_WIDTH(DECODE_WIDTH)
    ) u_plane_m (
        .clk(core_clk),
        .core_reset_n(core_reset_n),
        .core_side_reset_n(core_side_reset_n),
        .test_mode(test_mode),
        .plane_enable(plane_enable[1]),
        .plane_clear(plane_clear[1]),
        .fab_clear(fab_clear),
        .fab_keep(fab_keep),
        .beat_valid(beat_valid[1]),
        .beat_data(beat_data[127:64]),
        .beat_last(plane_beat_last),
        .beat_end(beat_end),
        .beat_room(beat_room[1]),
        .read_start(read_start),
        .rotation(plane_rotation),
        .tile_full(tile_full[1]),
        .read_busy(read_busy[1]),
        .plane_idle(plane_idle[1]),
        .pair_valid(pair_valid[1]),
        .pair_data(pair_data[31:16]),
        .format_error(format_error[1])
    );

    rbd_plane #(
        .PLANE(2),
        .DECODE_WIDTH(DECODE_WIDTH)
    ) u_plane_y (
        .clk(core_clk),
        .core_reset_n(core_reset_n),
        .core_side_reset_n(core_side_reset_n),
        .test_mode(test_mode),
        .plane_enable(plane_enable[2]),
        .plane_clear(plane_clear[2]),
        .fab_clear(fab_clear),
        .fab_keep(fab_keep),
        .beat_valid(beat_valid[2]),
        .beat_data(beat_data[191:128]),
        .beat_last(plane_beat_last),
        .beat_end(beat_end),
        .beat_room(beat_room[2]),
        .read_start(read_start),
        .rotation(plane_rotation),
        .tile_full(tile_full[2]),
        .read_busy(read_busy[2]),
        .plane_idle(plane_idle[2]),
        .pair_valid(pair_valid[2]),
        .pair_data(pair_data[47:32]),
        .format_error(format_error[2])
    );

    rbd_plane #(
        .PLANE(3),
        .DECODE_WIDTH(DECODE_WIDTH)
    ) u_plane_k (
        .clk(core_clk),
        .core_reset_n(core_reset_n),
        .core_side_reset_n(core_side_reset_n),
        .test_mode(test_mode),
        .plane_enable(plane_enable[3]),
        .plane_clear(plane_clear[3]),
        .fab_clear(fab_clear),
        .fab_keep(fab_keep),
        .beat_valid(beat_valid[3]),
        .beat_data(beat_data[255:192]),
        .beat_last(plane_beat_last),
        .beat_end(beat_end),
        .beat_room(beat_room[3]),
        .read_start(read_start),
        .rotation(plane_rotation),
        .tile_full(tile_full[3]),
        .read_busy(read_busy[3]),
        .plane_idle(plane_idle[3]),
        .pair_valid(pair_valid[3]),
        .pair_data(pair_data[63:48]),
        .format_error(format_error[3])
    );

    // East interface
    rbd_out_ctrl u_out (
        .core_clk(core_clk),
        .core_reset_n(core_reset_n),
        .fab_clear(fab_clear),
        .scr_tile_start(scr_tile_start),
        .scr_tile_ready(scr_tile_ready),
        .scr_tile_x(scr_tile_x),
        .scr_tile_y(scr_tile_y),
        .scr_c_data(scr_c_data),
        .scr_c_valid(scr_c_valid),
        .scr_m_data(scr_m_data),
        .scr_m_valid(scr_m_valid),
        .scr_y_data(scr_y_data),
        .scr_y_valid(scr_y_valid),
        .scr_k_data(scr_k_data),
        .scr_k_valid(scr_k_valid),
        .err_flags(err_flags),
        .plane_enable(plane_enable),
        .rotation(rotation),
        .plane_rotation(plane_rotation),
        .tile_full(tile_full),
        .read_busy(read_busy),
        .plane_idle(plane_idle),
        .pair_valid(pair_valid),
        .pair_data(pair_data),
        .read_start(read_start),
        .fab_keep(fab_keep),
        .all_idle(all_idle),
        .tile_begin(tile_begin),
        .tile_x(tile_x),
        .tile_y(tile_y),
        .coord_room(coord_room),
        .packet_error(packet_error),
        .record_error(record_error),
        .format_error(format_error),
        .protocol_error(protocol_error)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 8'd0;

endmodule
