// Rotated tile readout

module rbd_readout (
    input clk,
    input rst_n,
    input clear,
    input read_start,
    input [1:0] rotation,
    output reg a_enable,
    output reg [7:0] a_addr,
    output reg b_enable,
    output reg [7:0] b_addr,
    input [31:0] a_read_data,
    input [31:0] b_read_data,
    output reg pair_valid,
    output reg [15:0] pair_data,
    output reg busy
);

    localparam [1:0] ROTATE_0 = 2'd0;
    localparam [1:0] ROTATE_90 = 2'd1;
    localparam [1:0] ROTATE_180 = 2'd2;
    localparam [1:0] ROTATE_270 = 2'd3;

    // Address stage
    reg issuing;
    reg [8:0] next_pair;

    // Byte selection pipeline
    reg [2:0] stage_valid;
    reg [2:0] stage_last;
    reg [2:0] stage_odd;
    reg [5:0] stage_lane;
    reg pair_last;

    // Choose the pair to address
    wire issue = read_start || issuing;
    wire [8:0] pair = read_start ? 9'd0 : next_pair;
    wire columns = rotation[0];

    // Form the word addresses
    reg [7:0] a_addr_next;
    reg [7:0] b_addr_next;
    reg [1:0] lane_next;
    always @(*) begin
        case (rotation)
            ROTATE_0: begin
                a_addr_next = pair[8:1];
                b_addr_next = pair[8:1];
                lane_next = 2'd0;
            end
            ROTATE_90: begin
                a_addr_next = {~pair[3:0], 1'b0, pair[8:6]};
                b_addr_next = {~pair[3:0], 1'b1, pair[8:6]};
                lane_next = pair[5:4];
            end
            ROTATE_180: begin
                a_addr_next = ~pair[8:1];
                b_addr_next = ~pair[8:1];
                lane_next = 2'd0;
            end
            ROTATE_270: begin
                a_addr_next = {pair[3:0], 1'b0, ~pair[8:6]};
                b_addr_next = {pair[3:0], 1'b1, ~pair[8:6]};
                lane_next = ~pair[5:4];
            end
        endcase
    end

    // Address registers
    // Rows at 0 and 180 degrees give two pairs a word, so port A reads on even pairs only.
    // Columns at 90 and 270 degrees take one lane of row r on port A and of row r + 1 on port B.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            next_pair <= 9'd0;
            a_enable <= 1'b0;
            a_addr <= 8'd0;
            b_enable <= 1'b0;
            b_addr <= 8'd0;
        end else if (clear) begin
            issuing <= 1'b0;
            next_pair <= 9'd0;
            a_enable <= 1'b0;
            b_enable <= 1'b0;
        end else begin
            a_enable <= issue && (columns || !pair[0]);
            b_enable <= issue && columns;
            if (issue) begin
                a_addr <= a_addr_next;
                b_addr <= b_addr_next;
                next_pair <= pair + 9'd1;
                issuing <= (pair != 9'd511);
            end
        end
    end

    // Carry the selection to the capture registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'b000;
            stage_last <= 3'b000;
            stage_odd <= 3'b000;
            stage_lane <= 6'd0;
        end else if (clear) begin
            stage_valid <= 3'b000;
        end else begin
            stage_valid <= {stage_valid[1:0], issue};
            stage_last <= {stage_last[1:0], issue && (pair == 9'd511)};
            stage_odd <= {stage_odd[1:0], pair[0]};
            stage_lane <= {stage_lane[3:0], lane_next};
        end
    end

    // Select the lanes of the captured words
    wire [1:0] lane = stage_lane[5:4];
    wire odd = stage_odd[2];
    wire [7:0] a_lane = a_read_data[{lane, 3'b000} +: 8];
    wire [7:0] b_lane = b_read_data[{lane, 3'b000} +: 8];
    reg [15:0] pair_next;
    always @(*) begin
        case (rotation)
            ROTATE_0: pair_next = odd ? a_read_data[31:16] : a_read_data[15:0];
            ROTATE_90: pair_next = {a_lane, b_lane};
            ROTATE_180: pair_next = odd ? {a_read_data[7:0], a_read_data[15:8]} : {a_read_data[23:16], a_read_data[31:24]};
            ROTATE_270: pair_next = {b_lane, a_lane};
        endcase
    end

    // Pair register and busy flag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_data <= 16'd0;
            pair_last <= 1'b0;
            busy <= 1'b0;
        end else if (clear) begin
            pair_valid <= 1'b0;
            pair_last <= 1'b0;
            busy <= 1'b0;
        end else begin
            pair_valid <= stage_valid[2];
            pair_last <= stage_last[2];
            pair_data <= pair_next;
            if (read_start) begin
                busy <= 1'b1;
            end else if (pair_last) begin
                busy <= 1'b0;
            end
        end
    end

    // Check that a tile is not started twice
    always @(posedge clk) begin
        assert (!(read_start && busy)) else $error("rbd_readout: start while busy");
    end

endmodule
