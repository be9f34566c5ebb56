// Plane clock gate

module rbd_clock_gate (
    input clk,
    input enable,
    input test_enable,
    output gclk
);

    // Latch-based gate cell
    sg13g2_slgcp_1 u_cell (
        .CLK(clk),
        .GATE(enable),
        .SCE(test_enable),
        .GCLK(gclk)
    );

endmodule
