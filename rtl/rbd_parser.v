// Packet parser

module rbd_parser (
    input core_clk,
    input core_reset_n,
    input core_side_reset_n,
    input rd_valid,
    input [63:0] rd_data,
    input rd_last,
    output reg rd_ready,
    input tag_valid,
    input [9:0] tag_x,
    input [9:0] tag_y,
    input [1:0] tag_rotation,
    input [3:0] tag_enables,
    output reg tag_pop,
    input current_bank,
    input other_loaded,
    input swap_due,
    output reg table_write,
    output reg table_bank,
    output reg [7:0] table_addr,
    output reg [31:0] table_data,
    output reg bank_load,
    output load_bank,
    output [9:0] load_width_m1,
    output [9:0] load_height_m1,
    output [9:0] load_origin_x,
    output [9:0] load_origin_y,
    output [31:0] load_base,
    output [1:0] load_rotation,
    output [3:0] load_enables,
    output [9:0] load_page_width_m1,
    output [9:0] load_page_height_m1,
    output reg [3:0] beat_valid,
    output reg [255:0] beat_data,
    output reg beat_last,
    output reg beat_end,
    input [3:0] beat_room,
    output reg [3:0] plane_enable,
    output reg [1:0] rotation,
    output reg [3:0] plane_clear,
    input all_idle,
    output reg tile_begin,
    output reg [9:0] tile_x,
    output reg [9:0] tile_y,
    input coord_room,
    output reg packet_error,
    output reg record_error
);

    localparam HEADER = 4'd0;
    localparam DISCARD = 4'd1;
    localparam BAND_BASE = 4'd2;
    localparam TABLE = 4'd3;
    localparam RECORD_CHECK = 4'd4;
    localparam RECORD_DRAIN = 4'd5;
    localparam RECORD_SUM = 4'd6;
    localparam RECORD_TOTAL = 4'd7;
    localparam RECORD_START = 4'd8;
    localparam RECORD_TAG = 4'd9;
    localparam RECORD_PAYLOAD = 4'd10;
    localparam RECORD_END = 4'd11;

    // Input beats
    reg main_valid;
    reg [63:0] main_data;
    reg main_last;
    reg spare_valid;
    reg [63:0] spare_data;
    reg spare_last;
    reg pop;
    wire take;
    wire refill;
    wire spare_valid_next;
    wire [3:0] head_type;

    // Packet state
    reg [3:0] state;
    reg discard_to_end;

    // Staged settings
    reg [1:0] stage_rotation;
    reg [3:0] stage_enables;
    reg [9:0] stage_page_width_m1;
    reg [9:0] stage_page_height_m1;
    reg [9:0] stage_width_m1;
    reg [9:0] stage_height_m1;
    reg [9:0] stage_origin_x;
    reg [9:0] stage_origin_y;
    reg [31:0] stage_base;
    wire page_take;
    wire band_take;

    // Band size check
    reg [9:0] hold_width_m1;
    reg [9:0] hold_height_m1;
    reg [9:0] hold_origin_x;
    reg [9:0] hold_origin_y;
    reg [3:0] check_step;
    reg [10:0] check_multiplicand;
    reg [10:0] check_multiplier;
    reg [10:0] check_sum;
    reg check_shifted_out;
    reg check_over;
    wire [11:0] check_sum_next;
    wire check_done;
    wire band_too_large;

    // Table packet
    reg table_phase;
    reg [7:0] table_beat;
    reg [7:0] table_beats_m1;
    wire table_final;

    // Tile record
    reg [35:0] lengths;
    reg header_last;
    reg [9:0] sum_low;
    reg [9:0] sum_high;
    reg [10:0] payload_left;
    reg [5:0] group_left;
    reg [63:0] tag_shift;
    reg [35:0] remaining;
    reg [3:0] done;
    reg [3:0] head_need;
    reg [2:0] quiet_count;
    wire [1:0] tag_plane;
    wire plane_wanted;
    wire payload_stall;
    wire plane_final;
    wire [3:0] plane_select;
    wire beat_load;
    wire [8:0] plane_remaining;
    wire [35:0] remaining_step;
    wire payload_final;
    wire [3:0] end_need;
    wire end_room;
    wire head_room;
    wire mismatch;
    wire accept;
    wire apply;
    wire push_any;
    wire [3:0] length_zero;

    // Settings in force
    reg [3:0] clear_mask;
    reg [2:0] settings_step;
    reg settings_busy;

    // Hold incoming beats in two registers
    // Ready is registered, so the spare register takes the beat that arrives while the
    // main register waits.
    assign take = rd_valid && rd_ready;
    assign refill = pop || !main_valid;
    assign spare_valid_next = refill ? (spare_valid && take) : (spare_valid || take);
    assign head_type = main_data[63:60];

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            main_valid <= 1'b0;
            main_data <= 64'd0;
            main_last <= 1'b0;
            spare_valid <= 1'b0;
            spare_data <= 64'd0;
            spare_last <= 1'b0;
            rd_ready <= 1'b0;
        end else begin
            rd_ready <= !spare_valid_next;
            spare_valid <= spare_valid_next;
            if (refill) begin
                if (spare_valid) begin
                    main_valid <= 1'b1;
                    main_data <= spare_data;
                    main_last <= spare_last;
                end else begin
                    main_valid <= take;
                    main_data <= rd_data;
                    main_last <= rd_last;
                end
            end
            if (take && (spare_valid || !refill)) begin
                spare_data <= rd_data;
                spare_last <= rd_last;
            end
        end
    end

    // Count down the tagged plane
    // Each plane's count has its own select, so no variable part-select is written.
    assign plane_select = 4'b0001 << tag_plane;
    assign plane_remaining = tag_plane[1] ? (tag_plane[0] ? remaining[35:27] : remaining[26:18]) : (tag_plane[0] ? remaining[17:9] : remaining[8:0]);

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : g_count
            assign remaining_step[plane*9 +: 9] = plane_select[plane] ? remaining[plane*9 +: 9] - 9'd1 : remaining[plane*9 +: 9];
        end
    endgenerate

    // Load the named plane's data register
    // Each plane has its own copy of the beat, loaded only for that plane, so the placer can put
    // each plane's FIFO in its own channel instead of pulling all four towards one shared bus.
    assign beat_load = state == RECORD_PAYLOAD && pop && plane_wanted;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : g_data
            always @(posedge core_clk or negedge core_side_reset_n) begin
                if (!core_side_reset_n) begin
                    beat_data[plane*64 +: 64] <= 64'd0;
                end else if (beat_load && plane_select[plane]) begin
                    beat_data[plane*64 +: 64] <= main_data;
                end
            end
        end
    endgenerate

    // Record decisions
    assign tag_plane = tag_shift[1:0];
    assign plane_wanted = plane_enable[tag_plane] && !done[tag_plane];
    assign payload_stall = plane_wanted && !beat_room[tag_plane];
    assign plane_final = plane_remaining == 9'd1;
    assign payload_final = payload_left == 11'd1;
    assign end_need = plane_enable & ~done;
    assign end_room = (end_need & ~beat_room) == 4'd0;
    assign head_room = (head_need & ~beat_room) == 4'd0;
    assign mismatch = tag_rotation != rotation || tag_enables != plane_enable;
    assign accept = main_valid && tag_valid && !mismatch && !settings_busy && coord_room;
    assign apply = state == RECORD_DRAIN && quiet_count == 3'd7 && all_idle && !settings_busy;
    assign table_final = table_beat == table_beats_m1;
    assign length_zero[0] = lengths[8:0] == 9'd0;
    assign length_zero[1] = lengths[17:9] == 9'd0;
    assign length_zero[2] = lengths[26:18] == 9'd0;
    assign length_zero[3] = lengths[35:27] == 9'd0;

    // Pop the head beat
    always @(*) begin
        case (state)
            HEADER: pop = main_valid && head_type != 4'd4 && !(head_type == 4'd3 && swap_due);
            DISCARD: pop = main_valid;
            BAND_BASE: pop = main_valid && check_done;
            TABLE: pop = main_valid && table_phase;
            RECORD_CHECK: pop = accept || (main_valid && !tag_valid);
            RECORD_TAG: pop = main_valid;
            RECORD_PAYLOAD: pop = main_valid && !payload_stall;
            default: pop = 1'b0;
        endcase
    end

    // Packet state machine
    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            state <= HEADER;
            discard_to_end <= 1'b0;
            hold_width_m1 <= 10'd0;
            hold_height_m1 <= 10'd0;
            hold_origin_x <= 10'd0;
            hold_origin_y <= 10'd0;
            table_phase <= 1'b0;
            table_beat <= 8'd0;
            table_beats_m1 <= 8'd0;
            table_write <= 1'b0;
            table_bank <= 1'b0;
            table_addr <= 8'd0;
            table_data <= 32'd0;
            bank_load <= 1'b0;
            lengths <= 36'd0;
            header_last <= 1'b0;
            sum_low <= 10'd0;
            sum_high <= 10'd0;
            payload_left <= 11'd0;
            group_left <= 6'd0;
            tag_shift <= 64'd0;
            remaining <= 36'd0;
            done <= 4'd0;
            head_need <= 4'd0;
            beat_valid <= 4'd0;
            beat_last <= 1'b0;
            beat_end <= 1'b0;
            tag_pop <= 1'b0;
            tile_begin <= 1'b0;
            tile_x <= 10'd0;
            tile_y <= 10'd0;
            packet_error <= 1'b0;
            record_error <= 1'b0;
        end else begin
            table_write <= 1'b0;
            bank_load <= 1'b0;
            beat_valid <= 4'd0;
            tag_pop <= 1'b0;
            tile_begin <= 1'b0;
            packet_error <= 1'b0;
            record_error <= 1'b0;
            case (state)
                HEADER: begin
                    discard_to_end <= 1'b0;
                    if (main_valid && !(head_type == 4'd3 && swap_due)) begin
                        case (head_type)
                            4'd1: begin
                                // Page settings are one beat
                                if (!main_last) begin
                                    packet_error <= 1'b1;
                                    state <= DISCARD;
                                end
                            end
                            4'd2: begin
                                // Band settings: hold the header and check W x H
                                hold_width_m1 <= main_data[9:0];
                                hold_height_m1 <= main_data[19:10];
                                hold_origin_x <= main_data[29:20];
                                hold_origin_y <= main_data[39:30];
                                if (main_last) begin
                                    packet_error <= 1'b1;
                                end else begin
                                    state <= BAND_BASE;
                                end
                            end
                            4'd3: begin
                                // Table: drop it when the other bank is loaded
                                table_bank <= !current_bank;
                                table_beats_m1 <= main_data[9:2];
                                table_beat <= 8'd0;
                                table_phase <= 1'b0;
                                if (other_loaded || main_last || main_data[9]) begin
                                    packet_error <= 1'b1;
                                    if (!main_last) begin
                                        state <= DISCARD;
                                    end
                                end else begin
                                    state <= TABLE;
                                end
                            end
                            4'd4: begin
                                state <= RECORD_CHECK;
                            end
                            default: begin
                                packet_error <= 1'b1;
                                if (!main_last) begin
                                    state <= DISCARD;
                                end
                            end
                        endcase
                    end
                end
                DISCARD: begin
                    // Drop beats up to the last one
                    if (main_valid && main_last) begin
                        state <= discard_to_end ? RECORD_END : HEADER;
                    end
                end
                BAND_BASE: begin
                    // Take the base once the size check is done
                    if (main_valid && check_done) begin
                        if (!main_last) begin
                            packet_error <= 1'b1;
                            state <= DISCARD;
                        end else begin
                            packet_error <= band_too_large;
                            state <= HEADER;
                        end
                    end
                end
                TABLE: begin
                    // Write two words a beat
                    if (main_valid) begin
                        table_write <= !table_beat[7];
                        table_addr <= {table_beat[6:0], table_phase};
                        table_data <= table_phase ? main_data[63:32] : main_data[31:0];
                        table_phase <= !table_phase;
                        if (table_phase) begin
                            table_beat <= table_beat + 8'd1;
                            if (main_last) begin
                                bank_load <= table_final;
                                packet_error <= !table_final;
                                state <= HEADER;
                            end else if (table_final) begin
                                packet_error <= 1'b1;
                                state <= DISCARD;
                            end
                        end
                    end
                end
                RECORD_CHECK: begin
                    // Take the tag of the oldest request
                    if (main_valid) begin
                        if (!tag_valid) begin
                            record_error <= 1'b1;
                            state <= main_last ? HEADER : DISCARD;
                        end else if (mismatch) begin
                            state <= RECORD_DRAIN;
                        end else if (accept) begin
                            tag_pop <= 1'b1;
                            tile_begin <= 1'b1;
                            tile_x <= tag_x;
                            tile_y <= tag_y;
                            lengths <= main_data[35:0];
                            header_last <= main_last;
                            discard_to_end <= 1'b1;
                            state <= RECORD_SUM;
                        end
                    end
                end
                RECORD_DRAIN: begin
                    // Change the settings once the block is idle
                    if (apply) begin
                        state <= RECORD_CHECK;
                    end
                end
                RECORD_SUM: begin
                    // Start the plane counts
                    sum_low <= {1'b0, lengths[8:0]} + {1'b0, lengths[17:9]};
                    sum_high <= {1'b0, lengths[26:18]} + {1'b0, lengths[35:27]};
                    remaining <= lengths;
                    done <= ~plane_enable | length_zero;
                    head_need <= plane_enable & length_zero;
                    record_error <= (~plane_enable & ~length_zero) != 4'd0;
                    state <= RECORD_TOTAL;
                end
                RECORD_TOTAL: begin
                    payload_left <= {1'b0, sum_low} + {1'b0, sum_high};
                    state <= RECORD_START;
                end
                RECORD_START: begin
                    // End empty planes at the header, then check the header's last mark
                    if (head_room) begin
                        if (head_need != 4'd0) begin
                            beat_valid <= head_need;
                            beat_last <= 1'b1;
                            beat_end <= 1'b1;
                        end
                        if (header_last) begin
                            record_error <= payload_left != 11'd0;
                            state <= RECORD_END;
                        end else if (payload_left == 11'd0) begin
                            record_error <= 1'b1;
                            state <= DISCARD;
                        end else begin
                            state <= RECORD_TAG;
                        end
                    end
                end
                RECORD_TAG: begin
                    // Take the tags of the next group
                    if (main_valid) begin
                        tag_shift <= main_data;
                        group_left <= payload_left[10:5] != 6'd0 ? 6'd32 : {1'b0, payload_left[4:0]};
                        if (main_last) begin
                            record_error <= 1'b1;
                            state <= RECORD_END;
                        end else begin
                            state <= RECORD_PAYLOAD;
                        end
                    end
                end
                RECORD_PAYLOAD: begin
                    // Route the beat to the plane that its tag names
                    if (pop) begin
                        if (plane_wanted) begin
                            beat_valid <= plane_select;
                            beat_last <= plane_final;
                            beat_end <= 1'b0;
                            remaining <= remaining_step;
                            done <= done | (plane_final ? plane_select : 4'd0);
                        end else begin
                            record_error <= 1'b1;
                        end
                        payload_left <= payload_left - 11'd1;
                        group_left <= group_left - 6'd1;
                        tag_shift <= {2'b00, tag_shift[63:2]};
                        if (main_last) begin
                            if (!payload_final) begin
                                record_error <= 1'b1;
                            end
                            state <= RECORD_END;
                        end else if (payload_final) begin
                            record_error <= 1'b1;
                            state <= DISCARD;
                        end else if (group_left == 6'd1) begin
                            state <= RECORD_TAG;
                        end
                    end
                end
                RECORD_END: begin
                    // End every enabled plane that did not get its last beat
                    if (end_room) begin
                        if (end_need != 4'd0) begin
                            beat_valid <= end_need;
                            beat_last <= 1'b1;
                            beat_end <= 1'b1;
                        end
                        done <= 4'b1111;
                        state <= HEADER;
                    end
                end
                default: begin
                    state <= HEADER;
                end
            endcase
        end
    end

    // Check W x H <= 512 by shift and add
    // The sum saturates through check_over, so that 11 bits cover widths and heights up to 1024.
    assign check_sum_next = {1'b0, check_sum} + {1'b0, check_multiplicand};
    assign check_done = check_step == 4'd12;
    assign band_too_large = check_over || check_sum > 11'd512;

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            check_step <= 4'd0;
            check_multiplicand <= 11'd0;
            check_multiplier <= 11'd0;
            check_sum <= 11'd0;
            check_shifted_out <= 1'b0;
            check_over <= 1'b0;
        end else if (state == HEADER && main_valid && head_type == 4'd2) begin
            check_step <= 4'd0;
            check_multiplicand <= {1'b0, main_data[9:0]} + 11'd1;
            check_multiplier <= {1'b0, main_data[19:10]} + 11'd1;
            check_sum <= 11'd0;
            check_shifted_out <= 1'b0;
            check_over <= 1'b0;
        end else if (check_step != 4'd12) begin
            check_step <= check_step + 4'd1;
            if (check_multiplier[0]) begin
                check_sum <= check_sum_next[10:0];
                if (check_sum_next[11] || check_shifted_out) begin
                    check_over <= 1'b1;
                end
            end
            if (check_multiplicand[10]) begin
                check_shifted_out <= 1'b1;
            end
            check_multiplicand <= {check_multiplicand[9:0], 1'b0};
            check_multiplier <= {1'b0, check_multiplier[10:1]};
        end
    end

    // Count quiet cycles after the last push
    // The planes report idle a few cycles after a beat reaches them, so the settings change
    // waits for seven quiet cycles before it trusts all_idle.
    assign push_any = beat_valid != 4'd0 || tile_begin;

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            quiet_count <= 3'd0;
        end else if (push_any) begin
            quiet_count <= 3'd0;
        end else if (quiet_count != 3'd7) begin
            quiet_count <= quiet_count + 3'd1;
        end
    end

    // Staged page settings
    assign page_take = state == HEADER && main_valid && head_type == 4'd1 && main_last;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage_rotation <= 2'd0;
            stage_enables <= 4'b1111;
            stage_page_width_m1 <= 10'd1023;
            stage_page_height_m1 <= 10'd1023;
        end else if (page_take) begin
            stage_rotation <= main_data[1:0];
            stage_enables <= main_data[7:4];
            stage_page_width_m1 <= main_data[17:8];
            stage_page_height_m1 <= main_data[27:18];
        end
    end

    // Staged band settings
    assign band_take = state == BAND_BASE && main_valid && check_done && main_last && !band_too_large;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage_width_m1 <= 10'd0;
            stage_height_m1 <= 10'd0;
            stage_origin_x <= 10'd0;
            stage_origin_y <= 10'd0;
            stage_base <= 32'd0;
        end else if (band_take) begin
            stage_width_m1 <= hold_width_m1;
            stage_height_m1 <= hold_height_m1;
            stage_origin_x <= hold_origin_x;
            stage_origin_y <= hold_origin_y;
            stage_base <= main_data[31:0];
        end
    end

    // Settings that go with a loaded table
    assign load_bank = table_bank;
    assign load_width_m1 = stage_width_m1;
    assign load_height_m1 = stage_height_m1;
    assign load_origin_x = stage_origin_x;
    assign load_origin_y = stage_origin_y;
    assign load_base = stage_base;
    assign load_rotation = stage_rotation;
    assign load_enables = stage_enables;
    assign load_page_width_m1 = stage_page_width_m1;
    assign load_page_height_m1 = stage_page_height_m1;

    // Apply new settings and clear the planes that are enabled again
    // The clear starts two cycles after the enable, because the plane clock gate opens one
    // edge late, and the parser takes no beat until the sequence has ended.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            plane_enable <= 4'b1111;
            rotation <= 2'd0;
            plane_clear <= 4'd0;
            clear_mask <= 4'd0;
            settings_step <= 3'd0;
            settings_busy <= 1'b0;
        end else if (apply) begin
            plane_enable <= tag_enables;
            rotation <= tag_rotation;
            clear_mask <= tag_enables & ~plane_enable;
            settings_step <= 3'd0;
            settings_busy <= 1'b1;
        end else if (settings_busy) begin
            settings_step <= settings_step + 3'd1;
            plane_clear <= (settings_step >= 3'd1 && settings_step <= 3'd3) ? clear_mask : 4'd0;
            if (settings_step == 3'd6) begin
                settings_busy <= 1'b0;
            end
        end
    end

endmodule
