// Reset synchronizer

module rbd_reset_sync (
    input clk,
    input rst_n_async,
    input test_mode,
    output rst_n
);

    wire released;

    // Release after three stages
    rbd_sync #(
        .STAGES(3),
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .rst_n(rst_n_async),
        .d(1'b1),
        .q(released)
    );

    // Bypass the stages in scan test
    assign rst_n = test_mode ? rst_n_async : released;

endmodule
