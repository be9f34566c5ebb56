// Plane input FIFO

module rbd_plane_fifo (
    input clk,
    input rst_n,
    input clear,
    input push,
    input [63:0] push_data,
    input push_last,
    input push_end,
    output room,
    output head_valid,
    output [63:0] head_data,
    output head_last,
    output head_end,
    input pop
);

    reg [65:0] entries [0:7];
    reg [2:0] write_index;
    reg [2:0] read_index;
    reg [3:0] used;
    reg room_flag;
    reg not_empty;
    reg [65:0] head_entry;

    // Count the entries after this edge
    wire do_push = push && (used != 4'd8);
    wire do_pop = pop && not_empty;
    wire [3:0] used_next = used + {3'd0, do_push} - {3'd0, do_pop};

    // Pointers and flags
    // The room flag is registered. It promises two free entries, one for the beat that the
    // parser may already have registered and one for the beat that it decides next.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            used <= 4'd0;
            room_flag <= 1'b0;
            not_empty <= 1'b0;
        end else if (clear) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            used <= 4'd0;
            room_flag <= 1'b0;
            not_empty <= 1'b0;
        end else begin
            if (do_push) begin
                write_index <= write_index + 3'd1;
            end
            if (do_pop) begin
                read_index <= read_index + 3'd1;
            end
            used <= used_next;
            room_flag <= (used_next <= 4'd6);
            not_empty <= (used_next != 4'd0);
        end
    end

    // Entry storage
    integer i;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                entries[i] <= 66'd0;
            end
        end else if (do_push) begin
            entries[write_index] <= {push_end, push_last, push_data};
        end
    end

    // Hold a copy of the head entry
    // The decoder's byte window takes the head in its own one-cycle loop, so the head comes
    // from a register that equals entries[read_index] whenever the FIFO holds an entry, not
    // from the eight-way select.
    // A clear resets the pointers and marks only. The head copy keeps its word: the decoder
    // reads it only with head_valid, and the first push after a clear writes entry 0 and the
    // head copy together, since both pointers are then 0. Leaving the clear out of the 66
    // head bits takes it off the plane's longest setup path.
    wire [65:0] push_entry = {push_end, push_last, push_data};
    wire [2:0] read_after = read_index + 3'd1;
    wire [65:0] stay_entry = (do_push && write_index == read_index) ? push_entry : head_entry;
    wire [65:0] advance_entry = (do_push && write_index == read_after) ? push_entry : entries[read_after];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_entry <= 66'd0;
        end else if (do_pop) begin
            head_entry <= advance_entry;
        end else begin
            head_entry <= stay_entry;
        end
    end

    // Head entry
    assign head_valid = not_empty;
    assign head_data = head_entry[63:0];
    assign head_last = head_entry[64];
    assign head_end = head_entry[65];
    assign room = room_flag;

    // Check the flow control and the head copy
    always @(posedge clk) begin
        assert (!(push && (used == 4'd8))) else $error("rbd_plane_fifo: push into a full FIFO");
        assert (!not_empty || head_entry == entries[read_index]) else $error("rbd_plane_fifo: head copy differs from its entry");
    end

endmodule
