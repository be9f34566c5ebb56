// One colour plane

module rbd_plane #(
    parameter PLANE = 0,
    parameter DECODE_WIDTH = 2
) (
    input clk,
    input core_reset_n,
    input core_side_reset_n,
    input test_mode,
    input plane_enable,
    input plane_clear,
    input fab_clear,
    input fab_keep,
    input beat_valid,
    input [63:0] beat_data,
    input beat_last,
    input beat_end,
    output beat_room,
    input read_start,
    input [1:0] rotation,
    output reg tile_full,
    output read_busy,
    output reg plane_idle,
    output pair_valid,
    output [15:0] pair_data,
    output format_error
);

    localparam [1:0] BUFFER_FREE = 2'd0;
    localparam [1:0] BUFFER_FILLING = 2'd1;
    localparam [1:0] BUFFER_FULL = 2'd2;
    localparam [1:0] BUFFER_READING = 2'd3;

    wire gclk;

    // FIFO head
    wire head_valid;
    wire [63:0] head_data;
    wire head_last;
    wire head_end;
    wire head_pop;

    // Decoder side
    wire fill_allowed;
    wire fill_begin;
    wire fill_done;
    wire decoder_idle;
    wire decoder_write_enable;
    wire [7:0] decoder_write_addr;
    wire [31:0] decoder_write_data;
    wire [31:0] decoder_write_mask;
    wire decoder_read_enable;
    wire [7:0] decoder_read_addr;
    wire [31:0] decoder_read_data;

    // Readout side
    wire readout_a_enable;
    wire [7:0] readout_a_addr;
    wire readout_b_enable;
    wire [7:0] readout_b_addr;
    wire [31:0] readout_a_data;
    wire [31:0] readout_b_data;

    // Buffer ports
    wire buffer0_a_enable;
    wire buffer0_a_write;
    wire [7:0] buffer0_a_addr;
    wire [31:0] buffer0_a_read_data;
    wire buffer0_b_enable;
    wire [7:0] buffer0_b_addr;
    wire [31:0] buffer0_b_read_data;
    wire buffer1_a_enable;
    wire buffer1_a_write;
    wire [7:0] buffer1_a_addr;
    wire [31:0] buffer1_a_read_data;
    wire buffer1_b_enable;
    wire [7:0] buffer1_b_addr;
    wire [31:0] buffer1_b_read_data;

    // Buffer states
    reg [1:0] state0;
    reg [1:0] state1;
    reg [1:0] state0_next;
    reg [1:0] state1_next;

    // Plane clock gate
    rbd_clock_gate u_clock_gate (
        .clk(clk),
        .enable(plane_enable),
        .test_enable(test_mode),
        .gclk(gclk)
    );

    // Input FIFO
    rbd_plane_fifo u_fifo (
        .clk(gclk),
        .rst_n(core_side_reset_n),
        .clear(plane_clear),
        .push(beat_valid),
        .push_data(beat_data),
        .push_last(beat_last),
        .push_end(beat_end),
        .room(beat_room),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_last(head_last),
        .head_end(head_end),
        .pop(head_pop)
    );

    // Decoder
    rbd_decoder #(
        .DECODE_WIDTH(DECODE_WIDTH)
    ) u_decoder (
        .clk(gclk),
        .rst_n(core_side_reset_n),
        .clear(plane_clear),
        .entry_valid(head_valid),
        .entry_data(head_data),
        .entry_last(head_last),
        .entry_end(head_end),
        .entry_pop(head_pop),
        .fill_allowed(fill_allowed),
        .fill_begin(fill_begin),
        .fill_done(fill_done),
        .idle(decoder_idle),
        .write_enable(decoder_write_enable),
        .write_addr(decoder_write_addr),
        .write_data(decoder_write_data),
        .write_mask(decoder_write_mask),
        .read_enable(decoder_read_enable),
        .read_addr(decoder_read_addr),
        .read_data(decoder_read_data),
        .format_error(format_error)
    );

    // Role of each buffer
    wire filling0 = (state0 == BUFFER_FILLING);
    wire filling1 = (state1 == BUFFER_FILLING);
    wire reading0 = (state0 == BUFFER_READING);
    wire reading1 = (state1 == BUFFER_READING);
    wire full0 = (state0 == BUFFER_FULL);
    wire full1 = (state1 == BUFFER_FULL);
    wire free0 = (state0 == BUFFER_FREE);
    wire free1 = (state1 == BUFFER_FREE);

    // Route buffer 0
    assign buffer0_a_enable = (filling0 && decoder_write_enable) || (reading0 && readout_a_enable);
    assign buffer0_a_write = filling0;
    assign buffer0_a_addr = filling0 ? decoder_write_addr : readout_a_addr;
    assign buffer0_b_enable = (filling0 && decoder_read_enable) || (reading0 && readout_b_enable);
    assign buffer0_b_addr = filling0 ? decoder_read_addr : readout_b_addr;

    // Route buffer 1
    assign buffer1_a_enable = (filling1 && decoder_write_enable) || (reading1 && readout_a_enable);
    assign buffer1_a_write = filling1;
    assign buffer1_a_addr = filling1 ? decoder_write_addr : readout_a_addr;
    assign buffer1_b_enable = (filling1 && decoder_read_enable) || (reading1 && readout_b_enable);
    assign buffer1_b_addr = filling1 ? decoder_read_addr : readout_b_addr;

    // Tile buffer 0
    rbd_tile_ram u_buffer0 (
        .clk(gclk),
        .rst_n(core_reset_n),
        .a_enable(buffer0_a_enable),
        .a_write(buffer0_a_write),
        .a_addr(buffer0_a_addr),
        .a_data(decoder_write_data),
        .a_mask(decoder_write_mask),
        .a_read_data(buffer0_a_read_data),
        .b_enable(buffer0_b_enable),
        .b_addr(buffer0_b_addr),
        .b_read_data(buffer0_b_read_data)
    );

    // Tile buffer 1
    rbd_tile_ram u_buffer1 (
        .clk(gclk),
        .rst_n(core_reset_n),
        .a_enable(buffer1_a_enable),
        .a_write(buffer1_a_write),
        .a_addr(buffer1_a_addr),
        .a_data(decoder_write_data),
        .a_mask(decoder_write_mask),
        .a_read_data(buffer1_a_read_data),
        .b_enable(buffer1_b_enable),
        .b_addr(buffer1_b_addr),
        .b_read_data(buffer1_b_read_data)
    );

    // Return the read data
    assign decoder_read_data = filling1 ? buffer1_b_read_data : buffer0_b_read_data;
    assign readout_a_data = reading1 ? buffer1_a_read_data : buffer0_a_read_data;
    assign readout_b_data = reading1 ? buffer1_b_read_data : buffer0_b_read_data;

    // Readout
    rbd_readout u_readout (
        .clk(gclk),
        .rst_n(core_reset_n),
        .clear(plane_clear),
        .read_start(read_start),
        .rotation(rotation),
        .a_enable(readout_a_enable),
        .a_addr(readout_a_addr),
        .b_enable(readout_b_enable),
        .b_addr(readout_b_addr),
        .a_read_data(readout_a_data),
        .b_read_data(readout_b_data),
        .pair_valid(pair_valid),
        .pair_data(pair_data),
        .busy(read_busy)
    );

    // Allow a new tile
    // At most one complete tile waits in a plane, so the decoder starts only when no buffer
    // is full. A fabric reset in progress stops it as well.
    assign fill_allowed = (free0 || free1) && !full0 && !full1 && !filling0 && !filling1 && !fab_clear && !plane_clear;

    // Next buffer states
    wire fill_target1 = !free0;
    wire read_target1 = !full0;
    always @(*) begin
        state0_next = state0;
        state1_next = state1;

        // Fill, complete, start and release
        if (fill_begin && !fill_target1) begin
            state0_next = BUFFER_FILLING;
        end
        if (fill_begin && fill_target1) begin
            state1_next = BUFFER_FILLING;
        end
        if (fill_done && filling0) begin
            state0_next = BUFFER_FULL;
        end
        if (fill_done && filling1) begin
            state1_next = BUFFER_FULL;
        end
        if (read_start && full0 && !read_target1) begin
            state0_next = BUFFER_READING;
        end
        if (read_start && full1 && read_target1) begin
            state1_next = BUFFER_READING;
        end
        if (reading0 && !read_busy) begin
            state0_next = BUFFER_FREE;
        end
        if (reading1 && !read_busy) begin
            state1_next = BUFFER_FREE;
        end

        // Drop tiles on a fabric reset
        if (fab_clear && (filling0 || (full0 && !fab_keep))) begin
            state0_next = BUFFER_FREE;
        end
        if (fab_clear && (filling1 || (full1 && !fab_keep))) begin
            state1_next = BUFFER_FREE;
        end

        // Clear the plane
        if (plane_clear) begin
            state0_next = BUFFER_FREE;
            state1_next = BUFFER_FREE;
        end
    end

    // Plane idle when nothing is held or arriving
    // A new fill needs a FIFO entry, which already keeps the plane busy, so the release terms
    // below leave out the fill start.
    wire release0 = free0 || (reading0 && !read_busy) || (fab_clear && (filling0 || (full0 && !fab_keep)));
    wire release1 = free1 || (reading1 && !read_busy) || (fab_clear && (filling1 || (full1 && !fab_keep)));
    wire idle_next = plane_clear || (!beat_valid && !head_valid && decoder_idle && release0 && release1 && !read_busy);

    // State and flag registers
    always @(posedge gclk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state0 <= BUFFER_FREE;
            state1 <= BUFFER_FREE;
            tile_full <= 1'b0;
            plane_idle <= 1'b1;
        end else begin
            state0 <= state0_next;
            state1 <= state1_next;
            tile_full <= (state0_next == BUFFER_FULL) || (state1_next == BUFFER_FULL);
            plane_idle <= idle_next;
        end
    end

    // Check the buffer roles
    // A buffer changes role only with both of its ports idle, and a start needs a full tile.
    always @(posedge gclk) begin
        if (state0_next != state0) begin
            assert (!buffer0_a_enable && !buffer0_b_enable) else $error("rbd_plane %0d: buffer 0 changes role while in use", PLANE);
        end
        if (state1_next != state1) begin
            assert (!buffer1_a_enable && !buffer1_b_enable) else $error("rbd_plane %0d: buffer 1 changes role while in use", PLANE);
        end
        assert (!(read_start && !full0 && !full1)) else $error("rbd_plane %0d: start without a full tile", PLANE);
        assert (!(filling0 && filling1)) else $error("rbd_plane %0d: two buffers filling", PLANE);
    end

endmodule
