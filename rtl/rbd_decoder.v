// Run-length tile decoder

module rbd_decoder #(
    parameter DECODE_WIDTH = 2
) (
    input clk,
    input rst_n,
    input clear,
    input entry_valid,
    input [63:0] entry_data,
    input entry_last,
    input entry_end,
    output entry_pop,
    input fill_allowed,
    output fill_begin,
    output fill_done,
    output idle,
    output reg write_enable,
    output [7:0] write_addr,
    output [31:0] write_data,
    output [31:0] write_mask,
    output reg read_enable,
    output reg [7:0] read_addr,
    input [31:0] read_data,
    output reg format_error
);

    localparam [2:0] MODE_IDLE = 3'd0;
    localparam [2:0] MODE_DECODE = 3'd1;
    localparam [2:0] MODE_FILL = 3'd2;
    localparam [2:0] MODE_TRAIL = 3'd3;
    localparam [2:0] MODE_FINISH = 3'd4;

    // Control state
    reg [2:0] mode;
    reg [8:0] pair_index;
    reg discarding;

    // Current run
    reg [5:0] run_left;
    reg run_empty;
    reg run_single;
    reg run_literal;
    reg run_copy;
    reg [7:0] run_value;

    // Byte window
    reg [127:0] byte_store;
    reg [3:0] read_offset;
    reg [4:0] byte_count;
    reg fill_half;
    reg code_ended;
    reg [63:0] window;

    // Output pipeline
    // A stage holds one pair, or a whole word of two pairs where it is marked wide.
    reg stage1_valid;
    reg stage1_wide;
    reg [8:0] stage1_pair;
    reg [31:0] stage1_values;
    reg [3:0] stage1_above;
    reg stage2_valid;
    reg stage2_wide;
    reg [8:0] stage2_pair;
    reg [31:0] stage2_values;
    reg [3:0] stage2_above;
    reg stage3_valid;
    reg stage3_wide;
    reg [8:0] stage3_pair;
    reg [31:0] stage3_values;
    reg [3:0] stage3_above;
    reg [7:0] write_word;
    reg write_half;
    reg write_wide;
    reg [31:0] write_values;

    // Mode decode
    wire in_idle = (mode == MODE_IDLE);
    wire in_decode = (mode == MODE_DECODE);
    wire in_fill = (mode == MODE_FILL);
    wire in_trail = (mode == MODE_TRAIL);
    wire in_finish = (mode == MODE_FINISH);
    wire last_pair = (pair_index == 9'd511);
    wire last_word = (pair_index == 9'd510);
    wire top_row = (pair_index[8:4] == 5'd0);

    // Window bytes
    wire [7:0] byte0 = window[7:0];
    wire [7:0] byte1 = window[15:8];
    wire [7:0] byte2 = window[23:16];
    wire [7:0] byte3 = window[31:24];

    // Header kinds at each offset
    wire literal0 = (byte0[7:6] == 2'd0);
    wire repeat0 = (byte0[7:6] == 2'd1);
    wire copy0 = (byte0[7:6] == 2'd2);
    wire reserved0 = (byte0[7:6] == 2'd3);
    wire carries0 = !byte0[7];
    wire single0 = (byte0[5:0] == 6'd0);

    // Run limits near the tile end
    // A run that starts at sample p may hold at most 1024 - p samples. Below sample 960
    // every six-bit length fits, so only the low bits of the position are compared.
    wire near_end = (pair_index[8:5] == 4'hF);
    wire [5:0] first_limit = {~pair_index[4:0], 1'b1};
    wire [5:0] second_limit = {~pair_index[4:0], 1'b0};
    wire overlong_first = near_end && (byte0[5:0] > first_limit);
    wire overlong0 = near_end && (byte0[5:0] > second_limit);
    wire overlong1 = near_end && (byte1[5:0] > second_limit);
    wire overlong2 = near_end && (byte2[5:0] > second_limit);

    // Current run length
    wire run_long = !run_empty && !run_single;
    wire first_single = run_empty && single0;
    wire first_long = run_empty && !single0;

    // Compare with the bytes held
    wire [8:0] have;
    assign have[0] = 1'b1;
    assign have[1] = (byte_count >= 5'd1);
    assign have[2] = (byte_count >= 5'd2);
    assign have[3] = (byte_count >= 5'd3);
    assign have[4] = (byte_count >= 5'd4);
    assign have[5] = (byte_count >= 5'd5);
    assign have[6] = (byte_count >= 5'd6);
    assign have[7] = (byte_count >= 5'd7);
    assign have[8] = (byte_count >= 5'd8);

    // Take a whole buffer word of up to four runs
    // A word step starts only at an even pair, so that both pairs go into one buffer word. It
    // takes up to four samples of the current run, and then the runs whose headers follow in the
    // window until the word holds four samples. Four samples need at most eight bytes, so every
    // word fits the eight window bytes. Where a header is reserved, or the bytes are not yet held,
    // the decoder takes a pair step instead, which finds a format error at its own sample. Near
    // the tile's end a run can be overlong, so there the step reads no header but one at byte 0
    // after at most one sample of the current run, which the pair step checks as its first or
    // second header. A step consumes each header that it reads and the bytes of its samples.
    wire word_pair = !pair_index[0];
    wire [2:0] current_lanes = (run_left >= 6'd4) ? 3'd4 : run_left[2:0];

    // Walk from each header position with each number of samples already in the word
    // Entry 4 x at + taken describes the rest of the word from a header at byte at, after taken
    // samples. Each entry decodes its own header and selects among the entries of the headers
    // that can follow it, so the walk is a chain of selections with no position added in series.
    // An entry gives whether the walk fills the word, the byte after it (one-hot, 0 to 8),
    // whether it read one header, the byte of the last header and the samples that its run
    // gives the word (one-hot, 1 to 4), and for each lane from taken on the byte of its sample
    // (one-hot) or a mark to take the row above.
    wire [31:0] walk_ok_at;
    wire [287:0] walk_end_at;
    wire [31:0] walk_one_at;
    wire [255:0] walk_last_at;
    wire [127:0] walk_take_at;
    wire [127:0] walk_above_at;
    wire [1023:0] walk_source_at;

    genvar walk_entry;
    generate
        for (walk_entry = 0; walk_entry < 32; walk_entry = walk_entry + 1) begin : g_walk
            localparam integer AT = walk_entry / 4;
            localparam integer TAKEN = walk_entry % 4;
            localparam integer NEED = 4 - TAKEN;

            // The header
            wire [7:0] header = window[AT*8 +: 8];
            wire is_literal = (header[7:6] == 2'd0);
            wire is_repeat = (header[7:6] == 2'd1);
            wire is_copy = (header[7:6] == 2'd2);
            wire completes = (header[5:0] >= NEED - 1);

            reg entry_ok;
            reg [8:0] entry_end;
            reg [7:0] entry_last;
            reg [3:0] entry_take;
            reg [3:0] entry_above;
            reg [31:0] entry_source;
            integer kind;
            integer length;
            integer next_at;
            integer next;
            integer lane;
            integer source;
            reg match;

            always @(*) begin
                entry_ok = 1'b0;
                entry_end = 9'd0;
                entry_last = 8'd0;
                entry_take = 4'd0;
                entry_above = 4'b0000;
                entry_source = 32'd0;

                // The run fills the word: a copy, a repeat whose value is in the window, or a
                // literal whose samples are
                if (completes) begin
                    entry_last[AT] = 1'b1;
                    entry_take[NEED - 1] = 1'b1;
                    if (is_copy) begin
                        entry_ok = have[AT + 1];
                        entry_end[AT + 1] = 1'b1;
                    end
                    if (is_repeat && AT + 2 <= 8) begin
                        entry_ok = have[(AT + 2 <= 8) ? AT + 2 : 0];
                        entry_end[(AT + 2 <= 8) ? AT + 2 : 0] = 1'b1;
                    end
                    if (is_literal && AT + 1 + NEED <= 8) begin
                        entry_ok = have[(AT + 1 + NEED <= 8) ? AT + 1 + NEED : 0];
                        entry_end[(AT + 1 + NEED <= 8) ? AT + 1 + NEED : 0] = 1'b1;
                    end
                    for (lane = TAKEN; lane < 4; lane = lane + 1) begin
                        entry_above[lane] = is_copy;
                        if (AT + 1 <= 7) begin
                            entry_source[8*lane + ((AT + 1 <= 7) ? AT + 1 : 0)] = is_repeat;
                        end
                        if (AT + 1 + lane - TAKEN <= 7) begin
                            entry_source[8*lane + ((AT + 1 + lane - TAKEN <= 7) ? AT + 1 + lane - TAKEN : 0)] = entry_source[8*lane + ((AT + 1 + lane - TAKEN <= 7) ? AT + 1 + lane - TAKEN : 0)] || is_literal;
                        end
                    end
                end

                // The run ends inside the word: take its samples and select the entry of the
                // header after it
                for (kind = 0; kind < 3; kind = kind + 1) begin
                    for (length = 1; length < NEED; length = length + 1) begin
                        next_at = AT + 1 + ((kind == 1) ? 1 : 0) + ((kind == 0) ? length : 0);
                        next = (next_at <= 7) ? 4 * next_at + TAKEN + length : 0;
                        match = (header[7:6] == kind) && (header[5:0] == length - 1);
                        if (match && next_at <= 7) begin
                            entry_ok = walk_ok_at[next];
                            entry_end = walk_end_at[9*next +: 9];
                            entry_last = walk_last_at[8*next +: 8];
                            entry_take = walk_take_at[4*next +: 4];
                            entry_above = walk_above_at[4*next +: 4];
                            entry_source = walk_source_at[32*next +: 32];
                            for (lane = TAKEN; lane < TAKEN + length; lane = lane + 1) begin
                                source = (kind == 0) ? AT + 1 + lane - TAKEN : AT + 1;
                                entry_above[lane] = (kind == 2);
                                entry_source[8*lane +: 8] = 8'd0;
                                if (kind != 2 && source <= 7) begin
                                    entry_source[8*lane + ((source <= 7) ? source : 0)] = 1'b1;
                                end
                            end
                        end
                    end
                end
            end

            assign walk_ok_at[walk_entry] = entry_ok;
            assign walk_end_at[9*walk_entry +: 9] = entry_end;
            assign walk_one_at[walk_entry] = completes;
            assign walk_last_at[8*walk_entry +: 8] = entry_last;
            assign walk_take_at[4*walk_entry +: 4] = entry_take;
            assign walk_above_at[4*walk_entry +: 4] = entry_above;
            assign walk_source_at[32*walk_entry +: 32] = entry_source;
        end
    endgenerate

    // Start the walk after the current run's samples
    // A repeat or copy run reads no byte, so the walk starts at byte 0; a literal run's samples
    // are the first bytes of the window. A run with four or more samples left fills the word.
    reg walk_ok;
    reg [8:0] walk_end;
    reg walk_header;
    reg walk_one;
    reg [7:0] walk_last;
    reg [3:0] walk_take;
    reg [3:0] walk_from_above;
    reg [31:0] walk_source;
    integer start_taken;
    integer start_entry;
    integer start_lane;

    always @(*) begin
        walk_ok = (current_lanes == 3'd4) && (!run_literal || have[4]);
        walk_end = run_literal ? 9'b000010000 : 9'b000000001;
        walk_header = 1'b0;
        walk_one = 1'b0;
        walk_last = 8'd0;
        walk_take = 4'd0;
        walk_from_above = 4'b0000;
        walk_source = 32'd0;
        for (start_taken = 0; start_taken < 4; start_taken = start_taken + 1) begin
            start_entry = (start_taken > 0 && run_literal) ? 5 * start_taken : start_taken;
            if (current_lanes == start_taken) begin
                walk_ok = walk_ok_at[start_entry];
                walk_end = walk_end_at[9*start_entry +: 9];
                walk_header = 1'b1;
                walk_one = walk_one_at[start_entry];
                walk_last = walk_last_at[8*start_entry +: 8];
                walk_take = walk_take_at[4*start_entry +: 4];
                walk_from_above = walk_above_at[4*start_entry +: 4];
                walk_source = walk_source_at[32*start_entry +: 32];
            end
        end
        for (start_lane = 0; start_lane < 4; start_lane = start_lane + 1) begin
            if (start_lane < current_lanes) begin
                walk_from_above[start_lane] = run_copy;
                walk_source[8*start_lane +: 8] = 8'd0;
                if (run_literal) begin
                    walk_source[8*start_lane + start_lane] = 1'b1;
                end
            end
        end
    end

    // The run that is left after the word
    // The last run read gives the word its first samples up to four, and keeps the rest. With
    // no header read, the current run keeps what is over four.
    reg [5:0] walk_left;
    reg walk_zero;
    reg walk_single;
    reg walk_literal;
    reg walk_copy;
    reg [7:0] walk_value;
    integer last_at;
    integer last_take;

    always @(*) begin
        walk_left = run_left - 6'd4;
        walk_zero = (run_left == 6'd4);
        walk_single = (run_left == 6'd5);
        walk_literal = run_literal;
        walk_copy = run_copy;
        walk_value = run_value;
        if (walk_header) begin
            walk_left = 6'd0;
            walk_zero = 1'b0;
            walk_single = 1'b0;
            walk_literal = 1'b0;
            walk_copy = 1'b0;
            walk_value = 8'd0;
        end
        for (last_at = 0; last_at < 8; last_at = last_at + 1) begin
            for (last_take = 1; last_take <= 4; last_take = last_take + 1) begin
                if (walk_header && walk_last[last_at] && walk_take[last_take - 1]) begin
                    walk_left = window[last_at*8 +: 6] - (last_take - 1);
                    walk_zero = (window[last_at*8 +: 6] == last_take - 1);
                    walk_single = (window[last_at*8 +: 6] == last_take);
                end
            end
            if (walk_header && walk_last[last_at]) begin
                walk_literal = (window[last_at*8 + 6 +: 2] == 2'd0);
                walk_copy = (window[last_at*8 + 6 +: 2] == 2'd2);
                walk_value = (last_at < 7) ? window[((last_at < 7) ? last_at + 1 : 0)*8 +: 8] : 8'd0;
            end
        end
    end

    // The samples of the word
    // Each lane takes the row above in a copy run, the byte of its sample, or the current
    // repeat run's value.
    reg [3:0] walk_above;
    reg [31:0] walk_values;
    integer value_lane;
    integer value_byte;

    always @(*) begin
        walk_above = walk_from_above & {4{!top_row}};
        walk_values = 32'd0;
        for (value_lane = 0; value_lane < 4; value_lane = value_lane + 1) begin
            if (!walk_from_above[value_lane] && walk_source[8*value_lane +: 8] == 8'd0) begin
                walk_values[value_lane*8 +: 8] = run_value;
            end
            for (value_byte = 0; value_byte < 8; value_byte = value_byte + 1) begin
                if (walk_source[8*value_lane + value_byte]) begin
                    walk_values[value_lane*8 +: 8] = window[value_byte*8 +: 8];
                end
            end
        end
    end

    // Decide the word step
    wire walk_near = !walk_header || (walk_one && run_left <= 6'd1 && (run_empty || !run_literal));
    wire word_step = word_pair && walk_ok && (!near_end || walk_near);
    wire [8:0] walk_used = walk_end;

    // Place the second header
    // The second run of a cycle can start at byte 0, 1 or 2. Each offset is decoded
    // in parallel and one is selected, so two pointer updates never stand in series.
    wire second_at0 = run_single && !run_literal;
    wire second_at1 = (run_single && run_literal) || (first_single && copy0);
    wire second_at2 = first_single && !copy0;
    wire second_used = second_at0 || second_at1 || second_at2;
    wire [7:0] second_header = ({8{second_at0}} & byte0) | ({8{second_at1}} & byte1) | ({8{second_at2}} & byte2);
    wire [7:0] second_sample = ({8{second_at0}} & byte1) | ({8{second_at1}} & byte2) | ({8{second_at2}} & byte3);
    wire second_carries = !second_header[7];
    wire second_literal = (second_header[7:6] == 2'd0);
    wire second_copy = (second_header[7:6] == 2'd2);
    wire second_reserved = (second_header[7:6] == 2'd3);
    wire second_overlong = (second_at0 && overlong0) || (second_at1 && overlong1) || (second_at2 && overlong2);

    // Count bytes used, one-hot
    wire [4:0] used;
    assign used[0] = run_long && !run_literal;
    assign used[1] = (run_single && !run_literal && !second_carries) || (first_long && !carries0);
    assign used[2] = (run_long && run_literal) || (run_single && (run_literal != second_carries)) || (first_long && repeat0) || (first_single && copy0 && !second_carries);
    assign used[3] = (run_single && run_literal && second_carries) || (first_long && literal0) || (first_single && copy0 && second_carries) || (first_single && !copy0 && !second_carries);
    assign used[4] = first_single && !copy0 && second_carries;

    wire enough_all = |(used & have[4:0]);
    wire enough_first = run_empty ? (carries0 ? have[2] : have[1]) : (!run_literal || have[1]);

    // Decide the step
    // The decoder waits for four bytes unless the code has ended, so the step does not
    // depend on the bytes used. After a failed step the window is never read again.
    wire proceed = in_decode && (have[4] || code_ended);
    wire fail_first = proceed && ((run_empty && (reserved0 || overlong_first)) || !enough_first);
    wire fail_second = proceed && !fail_first && ((second_used && (second_reserved || second_overlong)) || !enough_all);
    wire decode_error = fail_first || fail_second;
    wire advance = proceed && !decode_error;
    wire [8:0] consume = proceed ? (word_step ? walk_used : {4'd0, used}) : 9'd1;
    wire wide = advance && word_step;

    // Pick the pair samples
    wire [7:0] first_sample = run_empty ? byte1 : (run_literal ? byte0 : run_value);
    wire first_from_above = run_empty ? copy0 : run_copy;
    wire [7:0] long_sample = run_literal ? byte1 : run_value;
    wire [7:0] first_long_sample = literal0 ? byte2 : byte1;
    wire [7:0] pair_second_sample = second_used ? second_sample : (run_empty ? first_long_sample : long_sample);
    wire second_from_above = second_used ? second_copy : (run_empty ? copy0 : run_copy);

    // Work out the next run
    // A step into the run at byte 0 leaves that run's length less the samples that it took:
    // four in its first cycle, or four less the current run's last ones.
    wire [5:0] first_left = byte0[5:0] - 6'd1;
    wire [5:0] long_left = run_left - 6'd2;
    wire [5:0] pair_left = second_used ? second_header[5:0] : (run_empty ? first_left : long_left);
    wire [5:0] run_left_next = word_step ? walk_left : pair_left;
    wire pair_empty = second_used ? (second_header[5:0] == 6'd0) : (run_empty ? (byte0[5:0] == 6'd1) : (run_left == 6'd2));
    wire pair_single = second_used ? (second_header[5:0] == 6'd1) : (run_empty ? (byte0[5:0] == 6'd2) : (run_left == 6'd3));
    wire run_empty_next = word_step ? walk_zero : pair_empty;
    wire run_single_next = word_step ? walk_single : pair_single;
    wire run_literal_next = word_step ? walk_literal : (second_used ? second_literal : (run_empty ? literal0 : run_literal));
    wire run_copy_next = word_step ? walk_copy : (second_used ? second_copy : (run_empty ? copy0 : run_copy));
    wire [7:0] run_value_next = word_step ? walk_value : (second_used ? second_sample : (run_empty ? byte1 : run_value));

    // Take FIFO entries
    // A half of the store is free whenever eight or fewer bytes are held, because entries
    // are written at eight-byte boundaries.
    wire take_ready = in_decode && entry_valid && !code_ended;
    wire store_write = take_ready && (byte_count <= 5'd8);
    wire load = store_write && !entry_end;
    wire end_take = take_ready && entry_end;
    wire ended_next = code_ended || (load && entry_last) || end_take;

    // Check the bytes after sample 1023
    wire [3:0] entry_tail = (read_offset[2:0] == 3'd0) ? 4'd0 : (4'd8 - {1'b0, read_offset[2:0]});
    wire later_bytes = (byte_count > {1'b0, entry_tail});
    wire trail_pop = in_trail && !later_bytes && !code_ended && entry_valid;
    wire trail_error = in_trail && (later_bytes || (trail_pop && !entry_end));
    wire trail_done = in_trail && (later_bytes || code_ended || entry_valid);

    // Drop the rest of a failed code
    wire discard_pop = discarding && entry_valid;
    wire decode_discard = decode_error && !ended_next;
    wire trail_discard = trail_error && !code_ended && !(trail_pop && entry_last);

    // Handshakes
    wire pipeline_empty = !stage1_valid && !stage2_valid && !stage3_valid && !write_enable;
    assign fill_begin = in_idle && fill_allowed && entry_valid && !clear;
    assign fill_done = in_finish && !discarding && pipeline_empty;
    assign idle = in_idle;
    assign entry_pop = load || end_take || trail_pop || discard_pop;

    // Bypass the entry being loaded
    // The free half is written even for an end entry, which keeps the head's end flag out of
    // this path. The count does not grow then, so those bytes are never read.
    wire [127:0] next_store;
    assign next_store[63:0] = (store_write && !fill_half) ? entry_data : byte_store[63:0];
    assign next_store[127:64] = (store_write && fill_half) ? entry_data : byte_store[127:64];

    // Rotate the store to the read offset
    wire [127:0] rotate8 = read_offset[3] ? {next_store[63:0], next_store[127:64]} : next_store;
    wire [127:0] rotate4 = read_offset[2] ? {rotate8[31:0], rotate8[127:32]} : rotate8;
    wire [127:0] rotate2 = read_offset[1] ? {rotate4[15:0], rotate4[127:16]} : rotate4;
    wire [127:0] ahead = read_offset[0] ? {rotate2[7:0], rotate2[127:8]} : rotate2;

    // Shift the window, the read offset and the byte count by the bytes used
    wire [4:0] count_loaded = byte_count + {load, 3'b000};
    reg [63:0] window_next;
    reg [3:0] offset_next;
    reg [4:0] count_next;
    integer shift;

    always @(*) begin
        window_next = 64'd0;
        offset_next = 4'd0;
        count_next = 5'd0;
        for (shift = 0; shift <= 8; shift = shift + 1) begin
            if (consume[shift]) begin
                window_next = window_next | ahead[shift*8 +: 64];
                offset_next = offset_next | (read_offset + shift);
                count_next = count_next | (count_loaded - shift);
            end
        end
    end

    // Form the pair for the write pipeline
    // From a format error to the tile end every sample repeats the row above, as in a copy
    // run, and row 0 reads zeros.
    wire emit = proceed || in_fill;
    wire conceal_first = in_fill || fail_first;
    wire conceal_second = conceal_first || fail_second;
    wire above_first = (conceal_first || first_from_above) && !top_row;
    wire above_second = (conceal_second || second_from_above) && !top_row;
    wire [7:0] value_first = (conceal_first || first_from_above) ? 8'd0 : first_sample;
    wire [7:0] value_second = (conceal_second || second_from_above) ? 8'd0 : pair_second_sample;

    // Control and window registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_IDLE;
            pair_index <= 9'd0;
            discarding <= 1'b0;
            run_left <= 6'd0;
            run_empty <= 1'b1;
            run_single <= 1'b0;
            run_literal <= 1'b0;
            run_copy <= 1'b0;
            run_value <= 8'd0;
            byte_store <= 128'd0;
            read_offset <= 4'd0;
            byte_count <= 5'd0;
            fill_half <= 1'b0;
            code_ended <= 1'b0;
            window <= 64'd0;
            format_error <= 1'b0;
        end else if (clear) begin
            mode <= MODE_IDLE;
            pair_index <= 9'd0;
            discarding <= 1'b0;
            run_left <= 6'd0;
            run_empty <= 1'b1;
            run_single <= 1'b0;
            read_offset <= 4'd0;
            byte_count <= 5'd0;
            fill_half <= 1'b0;
            code_ended <= 1'b0;
            format_error <= 1'b0;
        end else begin
            format_error <= decode_error || trail_error;

            // Start a tile
            if (fill_begin) begin
                mode <= MODE_DECODE;
                pair_index <= 9'd0;
                run_left <= 6'd0;
                run_empty <= 1'b1;
                run_single <= 1'b0;
                read_offset <= 4'd0;
                byte_count <= 5'd0;
                fill_half <= 1'b0;
                code_ended <= 1'b0;
            end

            // Step through the pairs
            if (wide) begin
                pair_index <= pair_index + 9'd2;
            end else if (emit) begin
                pair_index <= pair_index + 9'd1;
            end
            if (in_decode && decode_error) begin
                mode <= last_pair ? MODE_FINISH : MODE_FILL;
            end else if (advance && (last_pair || (wide && last_word))) begin
                mode <= MODE_TRAIL;
            end
            if (in_fill && last_pair) begin
                mode <= MODE_FINISH;
            end
            if (trail_done) begin
                mode <= MODE_FINISH;
            end
            if (fill_done) begin
                mode <= MODE_IDLE;
            end

            // Follow the run
            if (proceed) begin
                run_left <= run_left_next;
                run_empty <= run_empty_next;
                run_single <= run_single_next;
                run_literal <= run_literal_next;
                run_copy <= run_copy_next;
                run_value <= run_value_next;
            end

            // Update the byte window
            if (in_decode) begin
                byte_store <= next_store;
                read_offset <= offset_next;
                byte_count <= count_next;
                window <= window_next;
                code_ended <= ended_next;
            end
            if (load) begin
                fill_half <= !fill_half;
            end

            // Track discarded entries
            if (decode_discard || trail_discard) begin
                discarding <= 1'b1;
            end else if (discard_pop && (entry_last || entry_end)) begin
                discarding <= 1'b0;
            end
        end
    end

    // Pipeline stage 1 and the row-above read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_wide <= 1'b0;
            stage1_pair <= 9'd0;
            stage1_values <= 32'd0;
            stage1_above <= 4'b0000;
            read_enable <= 1'b0;
            read_addr <= 8'd0;
        end else if (clear) begin
            stage1_valid <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            stage1_valid <= emit;
            stage1_wide <= wide;
            stage1_pair <= pair_index;
            read_addr <= {pair_index[8:4] - 5'd1, pair_index[3:1]};
            if (wide) begin
                read_enable <= |walk_above;
                stage1_values <= walk_values;
                stage1_above <= walk_above;
            end else begin
                read_enable <= emit && (above_first || above_second);
                stage1_values <= {16'd0, value_second, value_first};
                stage1_above <= {2'b00, above_second, above_first};
            end
        end
    end

    // Pipeline stages 2 and 3
    // Stage 3 lines up with the row-above word in the capture register of the buffer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_wide <= 1'b0;
            stage2_pair <= 9'd0;
            stage2_values <= 32'd0;
            stage2_above <= 4'b0000;
            stage3_valid <= 1'b0;
            stage3_wide <= 1'b0;
            stage3_pair <= 9'd0;
            stage3_values <= 32'd0;
            stage3_above <= 4'b0000;
        end else if (clear) begin
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage2_wide <= stage1_wide;
            stage2_pair <= stage1_pair;
            stage2_values <= stage1_values;
            stage2_above <= stage1_above;
            stage3_wide <= stage2_wide;
            stage3_pair <= stage2_pair;
            stage3_values <= stage2_values;
            stage3_above <= stage2_above;
        end
    end

    // Merge the row above
    // A pair takes its half of the word above, and a wide stage the whole word.
    wire [15:0] above_pair = stage3_pair[0] ? read_data[31:16] : read_data[15:0];
    wire [31:0] above_values = stage3_wide ? read_data : {16'd0, above_pair};
    wire [31:0] merged;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_merge
            assign merged[lane*8 +: 8] = stage3_above[lane] ? above_values[lane*8 +: 8] : stage3_values[lane*8 +: 8];
        end
    endgenerate

    // Write stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_word <= 8'd0;
            write_half <= 1'b0;
            write_wide <= 1'b0;
            write_values <= 32'd0;
        end else if (clear) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= stage3_valid;
            write_word <= stage3_pair[8:1];
            write_half <= stage3_pair[0];
            write_wide <= stage3_wide;
            write_values <= merged;
        end
    end

    // Drive the buffer port
    // A pair is written to both halves and masked to its own, and a wide word unmasked.
    assign write_addr = write_word;
    assign write_data = write_wide ? write_values : {write_values[15:0], write_values[15:0]};
    assign write_mask = {{16{write_half || write_wide}}, {16{!write_half || write_wide}}};

    // Check the supported width and the byte window
    always @(posedge clk) begin
        assert (DECODE_WIDTH == 2) else $error("rbd_decoder: DECODE_WIDTH %0d is not supported", DECODE_WIDTH);
        assert (!(advance && !enough_all)) else $error("rbd_decoder: window underrun");
        assert (!(load && byte_count > 5'd8)) else $error("rbd_decoder: window overrun");
    end

endmodule
