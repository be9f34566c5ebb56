// East interface control

module rbd_out_ctrl (
    input core_clk,
    input core_reset_n,
    input fab_clear,
    input scr_tile_start,
    output reg scr_tile_ready,
    output reg [9:0] scr_tile_x,
    output reg [9:0] scr_tile_y,
    output reg [15:0] scr_c_data,
    output reg scr_c_valid,
    output reg [15:0] scr_m_data,
    output reg scr_m_valid,
    output reg [15:0] scr_y_data,
    output reg scr_y_valid,
    output reg [15:0] scr_k_data,
    output reg scr_k_valid,
    output reg [7:0] err_flags,
    input [3:0] plane_enable,
    input [1:0] rotation,
    output reg [1:0] plane_rotation,
    input [3:0] tile_full,
    input [3:0] read_busy,
    input [3:0] plane_idle,
    input [3:0] pair_valid,
    input [63:0] pair_data,
    output reg read_start,
    output fab_keep,
    output reg all_idle,
    input tile_begin,
    input [9:0] tile_x,
    input [9:0] tile_y,
    output reg coord_room,
    input packet_error,
    input record_error,
    input [3:0] format_error,
    input protocol_error
);

    localparam COORD = 20;

    // Start and ready
    reg [3:0] start_delay;
    reg start_low_last;
    wire taken;
    wire start_error;
    wire all_full;
    wire busy;
    wire idle;
    wire ready_next;

    // Coordinate queue
    reg [COORD-1:0] coord_entry [0:3];
    reg [1:0] coord_read;
    reg [2:0] coord_count;
    reg [2:0] coord_count_next;
    reg [9:0] start_x;
    reg [9:0] start_y;
    wire [1:0] coord_write;
    wire [COORD-1:0] coord_head;

    // Plane summary
    assign all_full = (tile_full | ~plane_enable) == 4'b1111;
    assign busy = (read_busy & plane_enable) != 4'd0;
    assign idle = (plane_idle | ~plane_enable) == 4'b1111;
    assign fab_keep = all_full;

    // Take a start while ready is high, and flag one that rises while ready is low
    assign taken = scr_tile_start && scr_tile_ready;
    assign start_error = scr_tile_start && !scr_tile_ready && start_low_last;
    assign ready_next = !taken && !read_start && all_full && !busy && coord_count != 3'd0;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            scr_tile_ready <= 1'b0;
            read_start <= 1'b0;
            start_delay <= 4'd0;
        end else begin
            scr_tile_ready <= ready_next;
            read_start <= taken;
            start_delay <= {start_delay[2:0], read_start};
        end
    end

    // Remember a low start for the start flag
    // The register resets to 0, so a start held high through a core reset counts as high
    // in the cycle before and sets no flag.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            start_low_last <= 1'b0;
        end else begin
            start_low_last <= !scr_tile_start;
        end
    end

    // Queue the coordinates of accepted tiles
    // A fabric clear keeps only the head, and only while it is the complete tile that every
    // enabled plane keeps. A head that has just been started is gone already.
    assign coord_write = coord_read + coord_count[1:0];
    assign coord_head = coord_entry[coord_read];

    always @(*) begin
        if (fab_clear) begin
            if (read_start) begin
                coord_count_next = 3'd0;
            end else if (fab_keep && coord_count != 3'd0) begin
                coord_count_next = 3'd1;
            end else begin
                coord_count_next = 3'd0;
            end
        end else begin
            coord_count_next = coord_count + {2'd0, tile_begin} - {2'd0, read_start};
        end
    end

    // Write one queue entry
    // Each entry has its own write select, so no variable part-select is written.
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_coord
            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    coord_entry[entry] <= {COORD{1'b0}};
                end else if (tile_begin && coord_write == entry) begin
                    coord_entry[entry] <= {tile_y, tile_x};
                end
            end
        end
    endgenerate

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            coord_read <= 2'd0;
            coord_count <= 3'd0;
            coord_room <= 1'b0;
            start_x <= 10'd0;
            start_y <= 10'd0;
        end else begin
            if (read_start) begin
                coord_read <= coord_read + 2'd1;
                start_x <= coord_head[9:0];
                start_y <= coord_head[19:10];
            end
            coord_count <= coord_count_next;
            coord_room <= coord_count_next != 3'd4;
        end
    end

    // Check that the queue never overflows
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
        end else begin
            assert (!(tile_begin && !read_start && coord_count == 3'd4)) else $error("rbd_out_ctrl: coordinate queue overflow");
            assert (!(read_start && coord_count == 3'd0)) else $error("rbd_out_ctrl: start without coordinates");
        end
    end

    // East pin registers
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            scr_c_data <= 16'd0;
            scr_c_valid <= 1'b0;
            scr_m_data <= 16'd0;
            scr_m_valid <= 1'b0;
            scr_y_data <= 16'd0;
            scr_y_valid <= 1'b0;
            scr_k_data <= 16'd0;
            scr_k_valid <= 1'b0;
            scr_tile_x <= 10'd0;
            scr_tile_y <= 10'd0;
        end else begin
            scr_c_data <= pair_data[15:0];
            scr_c_valid <= pair_valid[0] && plane_enable[0];
            scr_m_data <= pair_data[31:16];
            scr_m_valid <= pair_valid[1] && plane_enable[1];
            scr_y_data <= pair_data[47:32];
            scr_y_valid <= pair_valid[2] && plane_enable[2];
            scr_k_data <= pair_data[63:48];
            scr_k_valid <= pair_valid[3] && plane_enable[3];

            // Change the coordinates with the first pair
            if (start_delay[3]) begin
                scr_tile_x <= start_x;
                scr_tile_y <= start_y;
            end
        end
    end

    // Pass the rotation to the readouts
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            plane_rotation <= 2'd0;
        end else begin
            plane_rotation <= rotation;
        end
    end

    // Report idle to the parser
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            all_idle <= 1'b0;
        end else begin
            all_idle <= idle && !busy && coord_count == 3'd0 && !tile_begin && !read_start;
        end
    end

    // Sticky error flags
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            err_flags <= 8'd0;
        end else begin
            err_flags <= err_flags | {format_error, start_error, record_error, packet_error, protocol_error};
        end
    end

endmodule
