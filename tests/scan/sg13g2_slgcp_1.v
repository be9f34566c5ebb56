// Clock gate model

module sg13g2_slgcp_1 (
    output GCLK,
    input GATE,
    input CLK,
    input SCE
);

    reg enable_held;

    // Latch the enable while the clock is low
    always @*
        if (!CLK)
            enable_held = GATE | SCE;

    assign GCLK = CLK & enable_held;

endmodule
