// Stream ingress and clock crossing

module rbd_ingress_cdc (
    input fab_clk,
    input fab_reset_n,
    input fab_side_reset_n,
    input fab_side_release_next,
    input [63:0] s_axis_tdata,
    input [7:0] s_axis_tkeep,
    input s_axis_tlast,
    input s_axis_tvalid,
    output reg s_axis_tready,
    output beat_accepted,
    output beat_waiting,
    output [3:0] beat_type,
    output beat_last,
    input discard,
    input core_clk,
    input core_side_reset_n,
    input core_side_release_next,
    input core_reset_seen,
    output protocol_error,
    output reg rd_valid,
    output reg [63:0] rd_data,
    output reg rd_last,
    input rd_ready
);

    localparam DEPTH = 8;
    localparam WORD = 65;

    // Stream pin registers
    reg [63:0] in_data;
    reg [7:0] in_keep;
    reg in_last;
    reg in_valid;
    reg in_waiting;

    // Fabric write side
    reg [3:0] write_binary;
    reg [3:0] write_gray;
    reg [DEPTH-1:0] word_strobe;
    reg [WORD-1:0] word_data;
    reg keep_error;
    wire write;
    wire [3:0] write_binary_next;
    wire [3:0] read_gray_synced;
    wire [3:0] read_binary_synced;
    wire [3:0] used_next;
    wire [4:0] demand;
    reg core_side_up;
    wire core_side_running;
    wire [DEPTH*WORD-1:0] word_bus;

    // Core read side
    reg [3:0] read_binary;
    reg [3:0] read_gray;
    wire [3:0] read_binary_next;
    wire [3:0] read_gray_next;
    wire [3:0] write_gray_synced;
    wire fifo_filled;
    wire load;
    wire [WORD-1:0] read_word;

    // Capture the pins in every cycle
    // The pin registers take the fabric reset only, so that the tracker also counts a beat
    // taken in the cycle before a core reset reaches the fabric side.
    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            in_data <= 64'd0;
            in_keep <= 8'd0;
            in_last <= 1'b0;
            in_valid <= 1'b0;
            in_waiting <= 1'b0;
        end else begin
            in_data <= s_axis_tdata;
            in_keep <= s_axis_tkeep;
            in_last <= s_axis_tlast;
            in_valid <= s_axis_tvalid && s_axis_tready;
            in_waiting <= s_axis_tvalid && !s_axis_tready;
        end
    end

    // Report taken and waiting beats to the tracker
    assign beat_accepted = in_valid;
    assign beat_waiting = in_waiting;
    assign beat_type = in_data[63:60];
    assign beat_last = in_last;

    // Claim a word for each beat that the tracker keeps
    // The beat is staged with a one-hot strobe for its word and written at the next edge. A reset
    // can only clear a strobe, so it cannot make a word load that holds a beat the core side has
    // still to read. The pointer moves at the claim, a period before the write, because the core
    // side uses it three core edges after it arrives at the earliest, and the crossing bound keeps
    // the word's path shorter than that.
    assign write = in_valid && !discard;
    assign write_binary_next = write_binary + {3'd0, write};

    always @(posedge fab_clk or negedge fab_side_reset_n) begin
        if (!fab_side_reset_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
            word_strobe <= {DEPTH{1'b0}};
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
            word_strobe <= {{DEPTH-1{1'b0}}, write} << write_binary[2:0];
        end
    end

    // Stage the beat
    always @(posedge fab_clk) begin
        word_data <= {in_last, in_data};
    end

    // FIFO words
    // The words take no reset, so that no reset of the fabric side can change a word that the
    // core side is reading. The core side reads a word only behind the write pointer.
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_word
            reg [WORD-1:0] word;

            always @(posedge fab_clk) begin
                if (word_strobe[entry]) begin
                    word <= word_data;
                end
            end

            assign word_bus[entry*WORD +: WORD] = word;
        end
    endgenerate

    // Bring the read pointer over
    rbd_sync #(
        .STAGES(3),
        .WIDTH(4)
    ) u_read_pointer_sync (
        .clk(fab_clk),
        .rst_n(fab_side_reset_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    assign read_binary_synced[3] = read_gray_synced[3];
    assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
    assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
    assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];

    // See the core half out of reset
    // Ready waits for the core half, so that no beat is taken while it is still in reset at
    // any ratio of the two clocks.
    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            core_side_up <= 1'b0;
        end else begin
            core_side_up <= 1'b1;
        end
    end

    rbd_sync #(
        .STAGES(3),
        .WIDTH(1)
    ) u_core_side_sync (
        .clk(fab_clk),
        .rst_n(fab_side_reset_n),
        .d(core_side_up),
        .q(core_side_running)
    );

    // Keep room for the beat in the pin registers and one more
    // A beat taken while ready is high reaches the FIFO two edges later, so ready is given
    // only while the FIFO after this edge, plus the beat that may be in the pin registers,
    // leaves a free entry.
    assign used_next = write_binary_next - read_binary_synced;
    assign demand = {1'b0, used_next} + {4'd0, s_axis_tready};

    // Drive ready at fabric edges only
    // Ready takes the fabric reset alone. A core reset drops it at the edge at which the
    // fabric side's reset net falls, through the stage before that net, so that every beat
    // that the DMA sees taken is taken inside as well.
    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= fab_side_release_next && core_side_running && demand < DEPTH;
        end
    end

    // Hold the keep error
    // Only a core reset clears it, at fabric edges, because a core reset clears every error
    // flag and the level would otherwise set the flag again after it. A fabric reset keeps the
    // flags, so it leaves the level as it is.
    always @(posedge fab_clk) begin
        if (core_reset_seen) begin
            keep_error <= 1'b0;
        end else if (in_valid && in_keep != 8'hff) begin
            keep_error <= 1'b1;
        end
    end

    // Pass the keep error as a level
    rbd_sync #(
        .STAGES(3),
        .WIDTH(1)
    ) u_protocol_error_sync (
        .clk(core_clk),
        .rst_n(core_side_reset_n),
        .d(keep_error),
        .q(protocol_error)
    );

    // Bring the write pointer over
    rbd_sync #(
        .STAGES(3),
        .WIDTH(4)
    ) u_write_pointer_sync (
        .clk(core_clk),
        .rst_n(core_side_reset_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    // Read a word only after its pointer has arrived
    // A fabric reset reaches this side at a core edge, and no word is read from the edge before
    // on, so that a pointer that the reset clears is never used, whatever the skew between the
    // pin and the pointer.
    assign fifo_filled = write_gray_synced != read_gray;
    assign load = core_side_release_next && fifo_filled && (!rd_valid || rd_ready);
    assign read_binary_next = read_binary + 4'd1;
    assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
    assign read_word = word_bus[read_binary[2:0]*WORD +: WORD];

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (load) begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
        end
    end

    // Output register
    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            rd_valid <= 1'b0;
            rd_data <= 64'd0;
            rd_last <= 1'b0;
        end else if (load) begin
            rd_valid <= 1'b1;
            rd_data <= read_word[63:0];
            rd_last <= read_word[64];
        end else if (rd_ready) begin
            rd_valid <= 1'b0;
        end
    end

endmodule
