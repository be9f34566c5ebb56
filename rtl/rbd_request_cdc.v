// Tile request clock crossing

module rbd_request_cdc (
    input core_clk,
    input core_side_reset_n,
    input req_valid,
    input [31:0] req_addr,
    output reg req_room,
    input fab_clk,
    input fab_side_reset_n,
    input fab_side_release_next,
    input fab_reset_n,
    output reg [31:0] dma_req_addr,
    output reg dma_req_valid,
    input dma_req_ready,
    output request_taken,
    output request_waiting
);

    localparam DEPTH = 4;
    localparam WORD = 32;

    // Core write side
    reg [2:0] write_binary;
    reg [2:0] write_gray;
    reg [DEPTH-1:0] word_strobe;
    reg [WORD-1:0] word_data;
    wire push;
    wire [2:0] write_binary_next;
    wire [2:0] read_gray_synced;
    wire [2:0] read_binary_synced;
    wire [2:0] used_next;
    wire [DEPTH*WORD-1:0] word_bus;

    // Fabric read side
    reg [2:0] read_binary;
    reg [2:0] read_gray;
    wire [2:0] read_binary_next;
    wire [2:0] read_gray_next;
    wire [2:0] write_gray_synced;
    wire fifo_filled;
    wire load;

    // Claim a word for each request while there is room
    // The request is staged with a one-hot strobe for its word and written at the next edge. A
    // reset can only clear a strobe, so it cannot make a word load that holds a request still to
    // be loaded. The pointer moves at the claim, a period before the write, because the fabric
    // side uses it three fabric edges after it arrives at the earliest, and the crossing bound
    // keeps the word's path shorter than that.
    assign push = req_valid && req_room;
    assign write_binary_next = write_binary + {2'd0, push};

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            write_binary <= 3'd0;
            write_gray <= 3'd0;
            word_strobe <= {DEPTH{1'b0}};
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
            word_strobe <= {{DEPTH-1{1'b0}}, push} << write_binary[1:0];
        end
    end

    // Stage the request
    always @(posedge core_clk) begin
        word_data <= req_addr;
    end

    // FIFO words
    // The words take no reset, so that a core reset cannot change a word that the fabric side
    // is loading into the pin registers. The fabric side reads a word only behind the write
    // pointer.
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_word
            reg [WORD-1:0] word;

            always @(posedge core_clk) begin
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
        .WIDTH(3)
    ) u_read_pointer_sync (
        .clk(core_clk),
        .rst_n(core_side_reset_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    assign read_binary_synced[2] = read_gray_synced[2];
    assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
    assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];

    // Offer room for the next push
    assign used_next = write_binary_next - read_binary_synced;

    always @(posedge core_clk or negedge core_side_reset_n) begin
        if (!core_side_reset_n) begin
            req_room <= 1'b0;
        end else begin
            req_room <= used_next < DEPTH;
        end
    end

    // Bring the write pointer over
    rbd_sync #(
        .STAGES(3),
        .WIDTH(3)
    ) u_write_pointer_sync (
        .clk(fab_clk),
        .rst_n(fab_side_reset_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    // Load the pin registers once the word has arrived
    // A core reset reaches this side at a fabric edge, and nothing is loaded from the edge
    // before on, so that a pointer that the reset clears is never used, whatever the skew
    // between the pin and the pointer.
    assign fifo_filled = write_gray_synced != read_gray;
    assign load = fab_side_release_next && fifo_filled && (!dma_req_valid || dma_req_ready);
    assign read_binary_next = read_binary + 3'd1;
    assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

    always @(posedge fab_clk or negedge fab_side_reset_n) begin
        if (!fab_side_reset_n) begin
            read_binary <= 3'd0;
            read_gray <= 3'd0;
        end else if (load) begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
        end
    end

    // Request pin registers
    // These take the fabric reset only, so that a request that the DMA has not taken stays
    // on the pins through a core reset.
    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            dma_req_valid <= 1'b0;
            dma_req_addr <= 32'd0;
        end else if (load) begin
            dma_req_valid <= 1'b1;
            dma_req_addr <= word_bus[read_binary[1:0]*WORD +: WORD];
        end else if (dma_req_ready) begin
            dma_req_valid <= 1'b0;
        end
    end

    // Report requests to the tracker
    assign request_taken = dma_req_valid && dma_req_ready;
    assign request_waiting = dma_req_valid;

endmodule
