// Synchronizer chain

module rbd_sync #(
    parameter STAGES = 3,
    parameter WIDTH = 1
) (
    input clk,
    input rst_n,
    input [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // First stage, then the later ones
    reg [WIDTH-1:0] stage0;
    reg [(STAGES-1)*WIDTH-1:0] later;
    wire [(STAGES-1)*WIDTH-1:0] shifted;

    // Shift the input through every stage
    generate
        if (STAGES > 2) begin : g_chain
            assign shifted = {later[(STAGES-2)*WIDTH-1:0], stage0};
        end else begin : g_pair
            assign shifted = stage0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0 <= {WIDTH{1'b0}};
            later <= {(STAGES-1)*WIDTH{1'b0}};
        end else begin
            stage0 <= d;
            later <= shifted;
        end
    end

    assign q = later[(STAGES-1)*WIDTH-1 -: WIDTH];

endmodule
