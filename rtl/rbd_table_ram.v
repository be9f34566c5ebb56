// Table bank memory

module rbd_table_ram (
    input clk,
    input rst_n,
    input write_enable,
    input [7:0] write_addr,
    input [31:0] write_data,
    input read_enable,
    input [7:0] read_addr,
    output reg [31:0] read_data
);

    wire memory_enable;
    wire read_only;
    wire [7:0] address;
    wire [31:0] macro_data;

    // Let a write win over a read
    assign memory_enable = write_enable || read_enable;
    assign read_only = read_enable && !write_enable;
    assign address = write_enable ? write_addr : read_addr;

    // Table macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(read_only),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

    // Capture the macro output
    // The register loads in every cycle with nothing in front of it, because the read path
    // has little slack. The macro keeps A_DOUT between reads, so the register still holds the
    // word of the last read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else begin
            read_data <= macro_data;
        end
    end

    // Check that a write and a read never meet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!(write_enable && read_enable)) else $error("rbd_table_ram: write and read in one cycle");
        end
    end

endmodule
