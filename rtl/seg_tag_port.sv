// ===========================================================================
// seg_tag_port.sv : tag context write queue
// ===========================================================================
module seg_tag_port (
    input  logic        clk,
    input  logic        reset,
    input  logic        rx_tag_valid,
    input  logic [7:0]  rx_tag_id,
    input  logic [46:0] rx_tag_context,
    output logic        rx_tag_ready,
    input  logic        sop_arrival,
    input  logic        sop_decoded,
    input  logic [7:0]  lookup_tag,
    output logic        lookup_pending,
    output logic        lookup_pending_tail,
    output logic        head_ready,
    output logic        head_urgent,
    output logic [7:0]  head_id,
    output logic [46:0] head_context,
    input  logic        head_drain,
    output logic        busy
);

    // Each entry counts the TLPs that arrived before it and have not yet
    // left the decode stage. It may be written only when that count is zero,
    // so that an earlier completion still sees the old context.
    logic [3:0]       entry_valid;
    logic [3:0][7:0]  entry_id;
    logic [3:0][46:0] entry_context;
    logic [3:0][3:0]  entry_ahead;
    logic [2:0]       fill;
    logic [2:0]       occupancy;
    logic [3:0]       in_flight;
    logic             accept;
    logic [3:0]       ahead_now;
    logic             taken_valid;
    logic [7:0]       taken_id;
    logic [46:0]      taken_context;
    logic [3:0]       taken_ahead;
    logic [1:0]       slot;
    logic [3:0]       next_valid;
    logic [3:0][7:0]  next_id;
    logic [3:0][46:0] next_context;
    logic [3:0][3:0]  next_ahead;
    logic [3:0]       head_age;

    // writes in the queue and in the taken register
    assign occupancy    = fill + {2'd0, taken_valid};
    assign rx_tag_ready = !reset && (occupancy != 3'd4);
    assign accept       = rx_tag_valid && rx_tag_ready;
    assign ahead_now    = in_flight + {3'd0, sop_arrival} - {3'd0, sop_decoded};

    // ------------------------------------------------------------------------
    // TLPs between the receive register and decode
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            in_flight <= '0;
        end else begin
            in_flight <= ahead_now;
        end
    end

    // ------------------------------------------------------------------------
    // Taken register
    // ------------------------------------------------------------------------
    // A write is registered as it is taken, with its count, and joins the
    // queue in the next cycle. rx_tag_valid then drives one flop, and the
    // ports never reach the queue's write select or fill. rx_tag_ready is
    // low in reset, so accept clears taken_valid without a reset term.
    always_ff @(posedge clk) begin
        taken_valid   <= accept;
        taken_id      <= rx_tag_id;
        taken_context <= rx_tag_context;
        taken_ahead   <= ahead_now;
    end

    // ------------------------------------------------------------------------
    // Queue, shifted toward entry 0
    // ------------------------------------------------------------------------
    // The taken write goes in behind the queued ones before the shift, so it
    // takes this cycle's decrement with them. It cannot be the head that
    // drains, because the drain decision comes from the registered queue.
    assign slot = fill[1:0];

    always_comb begin
        next_valid   = entry_valid;
        next_id      = entry_id;
        next_context = entry_context;
        next_ahead   = entry_ahead;
        if (taken_valid) begin
            next_valid[slot]   = 1'b1;
            next_id[slot]      = taken_id;
            next_context[slot] = taken_context;
            next_ahead[slot]   = taken_ahead;
        end
        for (int e = 0; e < 4; e++) begin
            if (sop_decoded && (next_ahead[e] != 4'd0)) begin
                next_ahead[e] = next_ahead[e] - 4'd1;
            end
        end
        if (head_drain) begin
            for (int e = 0; e < 3; e++) begin
                next_valid[e]   = next_valid[e + 1];
                next_id[e]      = next_id[e + 1];
                next_context[e] = next_context[e + 1];
                next_ahead[e]   = next_ahead[e + 1];
            end
            next_valid[3] = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
            fill        <= '0;
        end else begin
            entry_valid <= next_valid;
            fill        <= fill + {2'd0, taken_valid} - {2'd0, head_drain};
        end
    end

    always_ff @(posedge clk) begin
        if (taken_valid || head_drain || (sop_decoded && (fill != 3'd0))) begin
            entry_id      <= next_id;
            entry_context <= next_context;
            entry_ahead   <= next_ahead;
        end
    end

    // ------------------------------------------------------------------------
    // Head and tag lookup
    // ------------------------------------------------------------------------
    assign head_ready   = entry_valid[0] && (entry_ahead[0] == 4'd0);
    assign head_id      = entry_id[0];
    assign head_context = entry_context[0];

    always_comb begin
        lookup_pending      = 1'b0;
        lookup_pending_tail = 1'b0;
        for (int e = 0; e < 4; e++) begin
            if (entry_valid[e] && (entry_ahead[e] == 4'd0) && (entry_id[e] == lookup_tag)) begin
                lookup_pending = 1'b1;
                if (e != 0) begin
                    lookup_pending_tail = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Age of a ready head
    // ------------------------------------------------------------------------
    // Completion headers take the context SRAM ahead of drains. A head that
    // has been ready for 16 cycles, or that keeps a full queue from taking a
    // write, becomes urgent and then holds the next header back for a cycle,
    // so that rx_tag_ready cannot stay low through a completion stream.
    always_ff @(posedge clk) begin
        if (reset || head_drain || !head_ready) begin
            head_age    <= '0;
            head_urgent <= 1'b0;
        end else begin
            head_age    <= head_age + {3'd0, !head_urgent};
            head_urgent <= head_urgent || (head_age == 4'd15) || (occupancy == 3'd4);
        end
    end

    assign busy = entry_valid[0];

endmodule
