// ===========================================================================
// seg_residue_buffer.sv : two-entry residue write buffer
// ===========================================================================
module seg_residue_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         park_valid,
    input  logic         park_half,
    input  logic         park_discard,
    input  logic [7:0]   park_tag,
    input  logic [255:0] park_data,
    output logic         park_ready,
    input  logic         lookup_active,
    input  logic [7:0]   lookup_tag,
    output logic         lookup_hit,
    output logic         lookup_filling,
    input  logic         park_ahead,
    output logic         fetch_ok,
    output logic         pinned_any,
    output logic         claim_valid,
    output logic [7:0]   claim_tag,
    input  logic         pin_forward,
    input  logic         pin_fetch,
    input  logic [511:0] fetch_data,
    input  logic         release_pin,
    input  logic         consume_pin,
    output logic [511:0] pinned_data,
    input  logic         read_active,
    output logic         writeback,
    output logic [7:0]   writeback_tag,
    output logic [511:0] writeback_data,
    input  logic         clear_valid,
    input  logic [7:0]   clear_tag,
    output logic         busy
);

    // An entry is filling (lower beat parked), dirty (whole residue parked,
    // not yet in the macros) or fetched (read back for a merge). A pinned
    // entry belongs to the completion in the engine stage and is kept until
    // that completion has merged it or passed it by. A claim stands for a pin
    // on the entry that a park still in the realigner will take.
    logic [1:0]         used;
    logic [1:0]         filling;
    logic [1:0]         dirty;
    logic [1:0]         pinned;
    logic [1:0]         fetched;
    logic [1:0]         capture;
    logic [7:0]         tag [2];
    logic [511:0]       data [2];

    logic [1:0]         hit;
    logic [1:0]         filling_hit;
    logic [1:0]         free;
    logic               park_allocate;
    logic [1:0]         park_slot;
    logic [1:0]         park_fill;
    logic [1:0]         fetch_slot;
    logic [1:0]         forward_slot;
    logic [1:0]         writeback_candidate;
    logic [1:0]         writeback_slot;
    logic [1:0]         clear_slot;
    logic [1:0]         release_slot;
    logic [1:0]         consume_slot;
    logic               pinned_index;
    logic               park_take;
    logic               claim_new;
    logic               claim_now;
    logic               claim_taken;
    logic               allocate_hit;

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            hit[e]         = dirty[e] && (tag[e] == lookup_tag);
            filling_hit[e] = filling[e] && (tag[e] == lookup_tag);
            free[e]        = !used[e];
        end
    end

    assign lookup_hit     = |hit;
    assign lookup_filling = |filling_hit;
    assign pinned_any     = (|pinned) || claim_valid;
    assign pinned_index   = pinned[1];
    assign pinned_data    = data[pinned_index];

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------
    // parking takes the lowest free entry, a fetch the highest
    // A park that a context write of its tag discards in this cycle takes no
    // entry. Ready and fetch_ok still count it, because the drain decision
    // depends on them through decode.
    assign park_allocate = park_valid && !park_half;
    assign park_take     = park_allocate && !park_discard;
    assign park_ready    = park_half || (|free);
    assign park_slot     = free[0] ? 2'b01 : (free[1] ? 2'b10 : 2'b00);
    assign park_fill     = (park_valid && park_half) ? filling : 2'b00;
    assign fetch_ok      = (free == 2'b11) || ((free != 2'b00) && !park_allocate);
    assign fetch_slot    = free[1] ? 2'b10 : 2'b01;
    assign allocate_hit  = park_take && (park_tag == lookup_tag);
    assign forward_slot  = lookup_filling ? filling_hit
                         : (allocate_hit ? park_slot : (park_ahead ? 2'b00 : (hit[1] ? 2'b10 : 2'b01)));

    // ------------------------------------------------------------------------
    // Claim on a park still in flight
    // ------------------------------------------------------------------------
    // A park whose lower beat takes its entry in the cycle of the pin is
    // pinned like a buffered one. A release before the lower beat arrives
    // withdraws the claim.
    assign claim_new   = pin_forward && park_ahead && !lookup_filling && !allocate_hit;
    assign claim_taken = park_take && claim_valid && (park_tag == claim_tag);
    assign claim_now   = claim_taken && !release_pin;

    always_ff @(posedge clk) begin
        if (reset) begin
            claim_valid <= 1'b0;
        end else if (claim_new) begin
            claim_valid <= 1'b1;
        end else if (claim_taken || release_pin) begin
            claim_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (claim_new) begin
            claim_tag <= lookup_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Write back, yielding to reads of the macros
    // ------------------------------------------------------------------------
    // An entry that the completion in decode has found stays, because it may
    // be pinned at the end of this cycle. A completion that decode holds back
    // must not keep it, or a park waiting for a free entry could never move.
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            writeback_candidate[e] = dirty[e] && !pinned[e] && !(lookup_active && hit[e]);
        end
    end

    assign writeback_slot = writeback_candidate[0] ? 2'b01 : (writeback_candidate[1] ? 2'b10 : 2'b00);
    assign writeback      = (|writeback_candidate) && !read_active;
    assign writeback_tag  = writeback_slot[1] ? tag[1] : tag[0];
    assign writeback_data = writeback_slot[1] ? data[1] : data[0];

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            clear_slot[e]   = !pinned[e]
                            && ((clear_valid && (dirty[e] || filling[e]) && (tag[e] == clear_tag))
                                || (dirty[e] && park_take && (tag[e] == park_tag)));
            release_slot[e] = release_pin && pinned[e];
            consume_slot[e] = consume_pin && pinned[e];
        end
    end

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            used    <= '0;
            filling <= '0;
            dirty   <= '0;
            pinned  <= '0;
            fetched <= '0;
            capture <= '0;
        end else begin
            capture <= '0;
            for (int e = 0; e < 2; e++) begin
                if ((writeback && writeback_slot[e]) || clear_slot[e] || consume_slot[e]
                    || (release_slot[e] && fetched[e])) begin
                    used[e]    <= 1'b0;
                    filling[e] <= 1'b0;
                    dirty[e]   <= 1'b0;
                    pinned[e]  <= 1'b0;
                    fetched[e] <= 1'b0;
                end else if (release_slot[e]) begin
                    pinned[e] <= 1'b0;
                end
                if (park_take && park_slot[e]) begin
                    used[e]    <= 1'b1;
                    filling[e] <= 1'b1;
                    pinned[e]  <= claim_now;
                end
                if (park_fill[e] && !clear_slot[e]) begin
                    filling[e] <= 1'b0;
                    dirty[e]   <= 1'b1;
                end
                if (pin_forward && forward_slot[e]) begin
                    pinned[e] <= 1'b1;
                end
                if (pin_fetch && fetch_slot[e]) begin
                    used[e]    <= 1'b1;
                    pinned[e]  <= 1'b1;
                    fetched[e] <= 1'b1;
                    capture[e] <= 1'b1;
                end
            end
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (park_allocate && park_slot[e]) begin
                tag[e]          <= park_tag;
                data[e][255:0]  <= park_data;
            end
            if (park_fill[e]) begin
                data[e][511:256] <= park_data;
            end
            if (pin_fetch && fetch_slot[e]) begin
                tag[e] <= lookup_tag;
            end
            if (capture[e]) begin
                data[e] <= fetch_data;
            end
        end
    end

    assign busy = |used;

endmodule
