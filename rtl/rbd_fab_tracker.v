// Fabric-side record tracker

module rbd_fab_tracker (
    input fab_clk,
    input fab_reset_n,
    input fab_side_released,
    input beat_accepted,
    input beat_waiting,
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
    reg core_in_reset_last;
    reg holding;
    wire core_in_reset;
    wire core_reset_rose;
    wire beat_is_record;
    wire record_end;
    wire beat_held;
    wire count_up;
    wire count_down;
    wire stale;

    // The core reset as the fabric side sees it
    // A fabric reset clears the fabric side's release as well, so after a fabric reset the
    // core counts as in reset until the release is seen, and no rise is seen in between.
    assign core_in_reset = !fab_side_released;
    assign core_reset_rose = core_in_reset && !core_in_reset_last;

    // Hold the packets of a core reset that began while this side ran
    // From the rise until the release is seen, a first beat that waits at the port opens its
    // packet too, because the DMA holds it and finishes that packet after the reset. After a
    // fabric reset the DMA starts again, so nothing that it presents is stale.
    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            core_in_reset_last <= 1'b1;
            holding <= 1'b0;
        end else begin
            core_in_reset_last <= core_in_reset;
            holding <= (holding || core_reset_rose) && core_in_reset;
        end
    end

    // Follow packet boundaries
    assign beat_is_record = packet_open ? open_is_record : beat_type == TYPE_RECORD;
    assign record_end = beat_accepted && beat_last && beat_is_record;
    assign beat_held = (holding || core_reset_rose) && beat_waiting && !packet_open;

    always @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            packet_open <= 1'b0;
            open_is_record <= 1'b0;
        end else if (beat_accepted) begin
            packet_open <= !beat_last;
            open_is_record <= beat_is_record;
        end else if (beat_held) begin
            packet_open <= 1'b1;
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
