// Band walk and tile requests

module rbd_fetch_seq (
    input core_clk,
    input core_side_reset_n,
    input bank_load,
    input load_bank,
    input [9:0] load_width_m1,
    input [9:0] load_height_m1,
    input [9:0] load_origin_x,
    input [9:0] load_origin_y,
    input [31:0] load_base,
    input [1:0] load_rotation,
    input [3:0] load_enables,
    input [9:0] load_page_width_m1,
    input [9:0] load_page_height_m1,
    output current_bank,
    output other_loaded,
    output swap_due,
    output reg read_enable,
    output reg [7:0] read_addr,
    input [31:0] read_data,
    output req_valid,
    output reg [31:0] req_addr,
    input req_room,
    output tag_valid,
    output [9:0] tag_x,
    output [9:0] tag_y,
    output [1:0] tag_rotation,
    output [3:0] tag_enables,
    input tag_pop
);

    localparam SETTINGS = 98;
    localparam TAG = 26;

    localparam IDLE = 3'd0;
    localparam SETUP = 3'd1;
    localparam READ = 3'd2;
    localparam WAIT = 3'd3;
    localparam SUM_LOW = 3'd4;
    localparam SUM_HIGH = 3'd5;
    localparam PUSH = 3'd6;
    localparam LATCH = 3'd7;

    // Banks
    reg [1:0] loaded;
    reg current;
    reg [SETTINGS-1:0] bank0;
    reg [SETTINGS-1:0] bank1;
    wire [SETTINGS-1:0] load_settings;
    reg [SETTINGS-1:0] band;
    wire release_bank;

    // Settings of the current band
    wire [9:0] band_width_m1;
    wire [9:0] band_height_m1;
    wire [9:0] band_origin_x;
    wire [9:0] band_origin_y;
    wire [31:0] band_base;
    wire [9:0] band_page_width_m1;
    wire [9:0] band_page_height_m1;
    wire [1:0] band_rotation;
    wire [3:0] band_enables;

    // Walk
    reg [2:0] state;
    reg [3:0] setup_step;
    reg [8:0] multiplicand;
    reg [8:0] multiplier;
    reg [8:0] product;
    reg [9:0] mirror_x;
    reg [9:0] mirror_y;
    reg [9:0] start_x;
    reg [9:0] out_x;
    reg [9:0] out_y;
    reg [9:0] inner_m1;
    reg [9:0] inner_left;
    reg [9:0] outer_left;
    reg [8:0] index;
    reg [8:0] row_start;
    reg [8:0] inner_step;
    reg [8:0] row_step;
    reg half;
    reg [1:0] wait_count;
    reg [15:0] offset;
    reg [13:0] low_sum;
    wire [8:0] width;
    wire [8:0] next_row_start;
    wire row_end;
    wire band_end;
    wire push;

    // Tag queue
    reg [TAG-1:0] tag_entry [0:3];
    reg [1:0] tag_write;
    reg [1:0] tag_read;
    reg [2:0] tag_count;
    wire tag_full;
    wire tag_take;
    wire [TAG-1:0] tag_head;

    // Pack the bank settings
    assign load_settings = {load_enables, load_rotation, load_page_height_m1, load_page_width_m1, load_base, load_origin_y, load_origin_x, load_height_m1, load_width_m1};
    assign band_width_m1 = band[9:0];
    assign band_height_m1 = band[19:10];
    assign band_origin_x = band[29:20];
    assign band_origin_y = band[39:30];
    assign band_base = band[71:40];
    assign band_page_width_m1 = band[81:72];
    assign band_page_height_m1 = band[91:82];
    assign band_rotation = band[93:92];
    assign band_enables = band[97:94];

    // Hold the current bank's settings for the walk
    // The walk reads them from this register, so the bank select drives one mux level only.
    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            band <= {SETTINGS{1'b0}};
        end else if (state == IDLE) begin
            band <= current ? bank1 : bank0;
        end
    end

    // Report the banks to the parser
    assign current_bank = current;
    assign other_loaded = current ? loaded[0] : loaded[1];
    assign swap_due = !loaded[current] && other_loaded;

    // Capture loaded banks
    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            bank0 <= {SETTINGS{1'b0}};
        end else if (bank_load && !load_bank) begin
            bank0 <= load_settings;
        end
    end

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            bank1 <= {SETTINGS{1'b0}};
        end else if (bank_load && load_bank) begin
            bank1 <= load_settings;
        end
    end

    // Mark, release and swap the banks
    assign release_bank = push && band_end;

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            loaded <= 2'b00;
        end else begin
            if (release_bank && !current) begin
                loaded[0] <= 1'b0;
            end else if (bank_load && !load_bank) begin
                loaded[0] <= 1'b1;
            end
            if (release_bank && current) begin
                loaded[1] <= 1'b0;
            end else if (bank_load && load_bank) begin
                loaded[1] <= 1'b1;
            end
        end
    end

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            current <= 1'b0;
        end else if (state == IDLE && !loaded[current] && other_loaded) begin
            current <= !current;
        end
    end

    // Walk steps
    assign width = band_width_m1[8:0] + 9'd1;
    assign next_row_start = row_start + row_step;
    assign row_end = inner_left == 10'd0;
    assign band_end = row_end && outer_left == 10'd0;
    assign push = state == PUSH && req_room && !tag_full;
    assign req_valid = push;

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            state <= IDLE;
            setup_step <= 4'd0;
            multiplicand <= 9'd0;
            multiplier <= 9'd0;
            product <= 9'd0;
            mirror_x <= 10'd0;
            mirror_y <= 10'd0;
            start_x <= 10'd0;
            out_x <= 10'd0;
            out_y <= 10'd0;
            inner_m1 <= 10'd0;
            inner_left <= 10'd0;
            outer_left <= 10'd0;
            index <= 9'd0;
            row_start <= 9'd0;
            inner_step <= 9'd0;
            row_step <= 9'd0;
            half <= 1'b0;
            wait_count <= 2'd0;
            offset <= 16'd0;
            low_sum <= 14'd0;
            read_enable <= 1'b0;
            read_addr <= 8'd0;
            req_addr <= 32'd0;
        end else begin
            read_enable <= 1'b0;
            case (state)
                IDLE: begin
                    // Take the settings of a loaded current bank
                    if (loaded[current]) begin
                        state <= LATCH;
                    end
                end
                LATCH: begin
                    // Start the band
                    state <= SETUP;
                    setup_step <= 4'd0;
                    multiplicand <= width;
                    multiplier <= band_height_m1[8:0];
                    product <= 9'd0;
                    mirror_x <= band_page_width_m1 - band_origin_x;
                    mirror_y <= band_page_height_m1 - band_origin_y;
                end
                SETUP: begin
                    // Multiply (H - 1) x W by shift and add
                    setup_step <= setup_step + 4'd1;
                    if (multiplier[0]) begin
                        product <= product + multiplicand;
                    end
                    multiplicand <= {multiplicand[7:0], 1'b0};
                    multiplier <= {1'b0, multiplier[8:1]};

                    // Mirror the band origin
                    if (setup_step == 4'd0) begin
                        mirror_x <= mirror_x - band_width_m1;
                        mirror_y <= mirror_y - band_height_m1;
                    end

                    // Set the first tile and the steps of the rotation
                    if (setup_step == 4'd9) begin
                        state <= READ;
                        if (band_rotation[0]) begin
                            inner_m1 <= band_height_m1;
                            inner_left <= band_height_m1;
                            outer_left <= band_width_m1;
                        end else begin
                            inner_m1 <= band_width_m1;
                            inner_left <= band_width_m1;
                            outer_left <= band_height_m1;
                        end
                        case (band_rotation)
                            2'd0: begin
                                start_x <= band_origin_x;
                                out_x <= band_origin_x;
                                out_y <= band_origin_y;
                                index <= 9'd0;
                                row_start <= 9'd0;
                                inner_step <= 9'd1;
                                row_step <= width;
                            end
                            2'd1: begin
                                start_x <= mirror_y;
                                out_x <= mirror_y;
                                out_y <= band_origin_x;
                                index <= product;
                                row_start <= product;
                                inner_step <= ~band_width_m1[8:0];
                                row_step <= 9'd1;
                            end
                            2'd2: begin
                                start_x <= mirror_x;
                                out_x <= mirror_x;
                                out_y <= mirror_y;
                                index <= product + band_width_m1[8:0];
                                row_start <= product + band_width_m1[8:0];
                                inner_step <= 9'h1ff;
                                row_step <= ~band_width_m1[8:0];
                            end
                            default: begin
                                start_x <= band_origin_y;
                                out_x <= band_origin_y;
                                out_y <= mirror_x;
                                index <= band_width_m1[8:0];
                                row_start <= band_width_m1[8:0];
                                inner_step <= width;
                                row_step <= 9'h1ff;
                            end
                        endcase
                    end
                end
                READ: begin
                    // Read the word that holds the offset
                    read_enable <= 1'b1;
                    read_addr <= index[8:1];
                    half <= index[0];
                    wait_count <= 2'd0;
                    state <= WAIT;
                end
                WAIT: begin
                    // Take the offset two edges after the read
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        offset <= half ? read_data[31:16] : read_data[15:0];
                        state <= SUM_LOW;
                    end
                end
                SUM_LOW: begin
                    // Add 64 x offset to the base in two parts
                    low_sum <= {1'b0, band_base[18:6]} + {1'b0, offset[12:0]};
                    state <= SUM_HIGH;
                end
                SUM_HIGH: begin
                    req_addr[5:0] <= band_base[5:0];
                    req_addr[18:6] <= low_sum[12:0];
                    req_addr[31:19] <= band_base[31:19] + {10'd0, offset[15:13]} + {12'd0, low_sum[13]};
                    state <= PUSH;
                end
                PUSH: begin
                    // Advance to the next tile once the request is queued
                    if (push) begin
                        if (band_end) begin
                            state <= IDLE;
                        end else if (row_end) begin
                            state <= READ;
                            inner_left <= inner_m1;
                            outer_left <= outer_left - 10'd1;
                            out_x <= start_x;
                            out_y <= out_y + 10'd1;
                            row_start <= next_row_start;
                            index <= next_row_start;
                        end else begin
                            state <= READ;
                            inner_left <= inner_left - 10'd1;
                            out_x <= out_x + 10'd1;
                            index <= index + inner_step;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Queue the tile tags
    assign tag_full = tag_count[2];
    assign tag_take = tag_pop && tag_count != 3'd0;
    assign tag_head = tag_entry[tag_read];

    // Write one queue entry
    // Each entry has its own write select, so no variable part-select is written.
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_tag
            always @(posedge core_clk or negedge core_side_reset_n) begin
                if (!core_side_reset_n) begin
                    tag_entry[entry] <= {TAG{1'b0}};
                end else if (push && tag_write == entry) begin
                    tag_entry[entry] <= {band_enables, band_rotation, out_y, out_x};
                end
            end
        end
    endgenerate

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            tag_write <= 2'd0;
            tag_read <= 2'd0;
            tag_count <= 3'd0;
        end else begin
            if (push) begin
                tag_write <= tag_write + 2'd1;
            end
            if (tag_take) begin
                tag_read <= tag_read + 2'd1;
            end
            tag_count <= tag_count + {2'd0, push} - {2'd0, tag_take};
        end
    end

    assign tag_valid = tag_count != 3'd0;
    assign tag_x = tag_head[9:0];
    assign tag_y = tag_head[19:10];
    assign tag_rotation = tag_head[21:20];
    assign tag_enables = tag_head[25:22];

endmodule
