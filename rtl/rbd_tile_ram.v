// Tile buffer memory

module rbd_tile_ram (
    input clk,
    input rst_n,
    input a_enable,
    input a_write,
    input [7:0] a_addr,
    input [31:0] a_data,
    input [31:0] a_mask,
    output reg [31:0] a_read_data,
    input b_enable,
    input [7:0] b_addr,
    output reg [31:0] b_read_data
);

    wire [31:0] macro_a_data;
    wire [31:0] macro_b_data;
    wire a_read = a_enable && !a_write;
    wire a_store = a_enable && a_write;

    // Tile macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(a_enable),
        .A_WEN(a_store),
        .A_REN(a_read),
        .A_ADDR(a_addr),
        .A_DIN(a_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_a_data),
        .A_BM(a_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(b_enable),
        .B_WEN(1'b0),
        .B_REN(b_enable),
        .B_ADDR(b_addr),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(macro_b_data),
        .B_BM(32'd0),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    // Capture both read ports
    // The registers load in every cycle with nothing in front of them, because the read path
    // has little slack. The macro keeps its outputs between reads, so each register still
    // holds the word of its port's last read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_data <= 32'd0;
            b_read_data <= 32'd0;
        end else begin
            a_read_data <= macro_a_data;
            b_read_data <= macro_b_data;
        end
    end

    // Check that the two ports never meet on one address
    always @(posedge clk) begin
        assert (!(a_enable && b_enable && (a_addr == b_addr))) else $error("rbd_tile_ram: both ports on address %0d", a_addr);
    end

endmodule
