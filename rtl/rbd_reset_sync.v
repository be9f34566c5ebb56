// Reset synchronizer

module rbd_reset_sync (
    input clk,
    input rst_n_async,
    input hold_n,
    input test_mode,
    input test_rst_n,
    output rst_n,
    output reg released,
    output release_next
);

    // Take the other domain's reset as data
    // The own pin clears every stage at once. The other domain's pin only passes the stages,
    // so its assertion, like every release, reaches this domain at an edge of its clock.
    rbd_sync #(
        .STAGES(2),
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .rst_n(rst_n_async),
        .d(hold_n),
        .q(release_next)
    );

    // Last stage, which drives the reset net
    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            released <= 1'b0;
        end else begin
            released <= release_next;
        end
    end

    // Bypass the stages in scan test
    assign rst_n = test_mode ? test_rst_n : released;

endmodule
