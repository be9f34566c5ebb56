// Fabric-side record tracker

module rbd_fab_tracker (
    input fab_clk,
    input fab_reset_n,
    input core_rst_n,
    input beat_accepted,
    input [3:0] beat_type,
    input beat_last,
    input request_taken,
    input request_waiting,
    output discard
);

    localparam [3:0] TYPE_RECORD = 4'd4;

    reg packet_open;
    reg open_is_record;
    reg [3:0] outstanding;
    reg pending;
    wire core_in_reset;
    wire beat_is_record;
    wire record_end;
    wire count_up;
    wire count_down;
    wire stale;

    // See the core reset in this domain
    rbd_sync #(
        .STAGES(3),
        .WIDTH(1)
    ) u_core_reset_sync (
        .clk(fab_clk),
        .rst_n(fab_reset_n),
        .d(!core_rst_n),
        .q(core_in_reset)
    );

    // Follow packet boundaries
    assign beat_is_record = packet_open ? open_is_record : beat_type == TYPE_RECORD;
    assign record_end = beat_accepted && beat_last && beat_is_record;

    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            packet_open <= 1'b0;
            open_is_record <= 1'b0;
        end else if (beat_accepted) begin
            packet_open <= !beat_last;
            open_is_record <= beat_is_record;
        end
    end

    // Count records that the DMA still owes
    // The count saturates at both ends, so that a record with no request cannot wrap it.
    assign count_up = request_taken && outstanding != 4'd15;
    assign count_down = record_end && outstanding != 4'd0;

    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            outstanding <= 4'd0;
        end else if (count_up && !count_down) begin
            outstanding <= outstanding + 4'd1;
        end else if (count_down && !count_up) begin
            outstanding <= outstanding - 4'd1;
        end
    end

    // Discard after a core reset until nothing stale is left
    // The beat in the pin registers is judged on the state before it, so the first header
    // after the drain passes in the cycle in which the condition clears.
    assign stale = packet_open || request_waiting || outstanding != 4'd0;
    assign discard = pending && stale;

    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            pending <= 1'b0;
        end else begin
            pending <= core_in_reset || discard;
        end
    end

endmodule
