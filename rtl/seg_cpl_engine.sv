// ===========================================================================
// seg_cpl_engine.sv : tag contexts, byte counts, residue park and merge
// ===========================================================================
module seg_cpl_engine (
    input  logic         clk,
    input  logic         reset,

    // decode stage
    input  logic         decode_completion,
    input  logic         decode_candidate,
    input  logic [7:0]   decode_tag,
    input  logic [12:0]  decode_bytes,
    input  logic         decode_no_data,
    input  logic         decode_ends_half,
    input  logic         decode_ends_middle,
    input  logic         decode_park_first,
    input  logic [5:0]   decode_lower_address,
    input  logic         decode_pending,
    input  logic         decode_pending_tail,
    input  logic         decode_transfer,
    output logic         decode_ready,

    // engine stage
    input  logic         engine_busy,
    output logic         engine_fresh,
    output logic [7:0]   context_dest,
    output logic [2:0]   context_attr,
    output logic [12:0]  context_remaining,
    output logic [5:0]   context_park_address,
    output logic         context_park_first,
    output logic         completion_drop,
    output logic         completion_park,
    output logic         completion_merge,

    // realigner
    input  logic         stage1_park,
    input  logic [7:0]   stage1_park_tag,
    input  logic         stage2_park,
    input  logic [7:0]   stage2_park_tag,
    output logic         engine_discard,
    output logic         stage1_discard_set,
    output logic         stage2_discard_set,
    input  logic         merge_done,
    input  logic         park_valid,
    input  logic         park_half,
    input  logic [255:0] park_data,
    output logic         park_ready,
    output logic [511:0] residue_data,

    // context write queue
    input  logic         queue_ready,
    input  logic         queue_urgent,
    input  logic [7:0]   queue_tag,
    input  logic [46:0]  queue_context,
    output logic         queue_drain,

    output logic         drop_tag,
    output logic         drop_split,
    output logic         busy
);

    // ------------------------------------------------------------------------
    // Context word
    // ------------------------------------------------------------------------
    // [7:0] dest, [20:8] remaining, [27:21] addr, [30:28] attr, [46:31] reqid
    // [47] residue parked, [53:48] first parked byte, [54] parked from the TLP start
    localparam int unsigned REMAINING_LSB = 8;
    localparam int unsigned PARKED_BIT    = 47;
    localparam int unsigned PARK_ADDR_LSB = 48;
    localparam int unsigned PARK_FIRST    = 54;

    // ------------------------------------------------------------------------
    // Engine stage registers, loaded when a completion leaves decode
    // ------------------------------------------------------------------------
    logic        fresh;
    logic        use_bypass;
    logic [7:0]  engine_tag;
    logic [12:0] engine_bytes;
    logic        engine_no_data;
    logic        engine_ends_half;
    logic        engine_ends_middle;
    logic        engine_park_first;
    logic [5:0]  engine_lower_address;
    logic        engine_candidate;
    logic        decode_use_bypass;
    logic        take;

    assign take = decode_transfer && decode_completion;

    always_ff @(posedge clk) begin
        if (reset) begin
            fresh <= 1'b0;
        end else begin
            fresh <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            use_bypass           <= decode_use_bypass;
            engine_tag           <= decode_tag;
            engine_bytes         <= decode_bytes;
            engine_no_data       <= decode_no_data;
            engine_ends_half     <= decode_ends_half;
            engine_ends_middle   <= decode_ends_middle;
            engine_park_first    <= decode_park_first;
            engine_lower_address <= decode_lower_address;
            engine_candidate     <= decode_candidate;
        end
    end

    assign engine_fresh = fresh;

    // ------------------------------------------------------------------------
    // Context SRAM, bypass register and tag valid bits
    // ------------------------------------------------------------------------
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;
    logic [63:0] bypass_context;
    logic [7:0]  bypass_tag;
    logic        bypass_valid;
    logic [255:0] tag_valid;
    logic        read_want;
    logic        drain_want;

    seg_sram_context u_context (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Byte-count loop
    // ------------------------------------------------------------------------
    logic [63:0] current;
    logic        current_valid;
    logic        expects_more;
    logic [12:0] next_remaining;
    logic        retire;
    logic        bad_tag;
    logic        bad_split;
    logic        drop_now;
    logic        park_now;
    logic        merge_now;
    logic        merge_shape;
    logic [63:0] updated;
    logic        retire_pending;
    logic [7:0]  retire_tag;
    logic        restore;
    logic        release_pin;
    logic [63:0] held_context;

    // A retired tag's count is never read again, so the count is not clipped
    // at zero and the subtraction needs no compare behind it. The compare and
    // the subtraction are made on both sources and chosen after, to keep the
    // bypass multiplexer off the SRAM's path back to its own inputs.
    assign current        = use_bypass ? bypass_context : sram_read_data;
    assign current_valid  = tag_valid[engine_tag];
    assign expects_more   = use_bypass ? (engine_bytes < bypass_context[REMAINING_LSB +: 13])
                                       : (engine_bytes < sram_read_data[REMAINING_LSB +: 13]);
    assign next_remaining = use_bypass ? (bypass_context[REMAINING_LSB +: 13] - engine_bytes)
                                       : (sram_read_data[REMAINING_LSB +: 13] - engine_bytes);

    assign retire      = engine_no_data || !expects_more;
    assign bad_tag     = !current_valid;
    assign bad_split   = current_valid && !engine_no_data && expects_more && !engine_ends_half;
    assign drop_now    = bad_tag || bad_split;
    assign park_now    = current_valid && !engine_no_data && expects_more && engine_ends_middle;
    assign merge_shape = engine_candidate && current[PARKED_BIT];
    assign merge_now   = merge_shape && !drop_now;

    // Every completion writes its update, so neither the write enable nor the
    // data waits for the drop decision. A dropped one then writes its old
    // context back in the next cycle and empties the bypass register, and
    // decode neither reads nor takes the bypass register in that cycle.
    always_comb begin
        updated                      = current;
        updated[REMAINING_LSB +: 13] = next_remaining;
        updated[PARKED_BIT]          = expects_more && engine_ends_middle && !engine_no_data;
        updated[PARK_ADDR_LSB +: 6]  = engine_park_first ? engine_lower_address : 6'd0;
        updated[PARK_FIRST]          = engine_park_first;
    end

    // ------------------------------------------------------------------------
    // Context SRAM schedule
    // ------------------------------------------------------------------------
    // Decode reads while a completion header waits there, whether or not it
    // moves on, so that the read enable does not wait for the stall chain.
    // Such reads come before drains until the head write turns urgent, which
    // bounds how long a completion stream can hold the context writes back.
    // No header leaves decode in the engine's first cycle, because the one in
    // the engine stage holds it for at least one more cycle, so the bypass
    // register is always settled when it is chosen.
    //
    // Every drain also loads the bypass register. A completion waiting for
    // its own tag's write then leaves decode in the drain cycle and takes the
    // new context from the bypass register, without a read.
    logic tag_hold;
    logic residue_hold;
    logic drain_match;

    assign drain_want        = queue_ready && !fresh && !restore;
    assign drain_match       = drain_want && (queue_tag == decode_tag);
    assign decode_use_bypass = drain_match || (bypass_valid && (decode_tag == bypass_tag) && !drain_want && !restore);
    assign tag_hold          = decode_pending && !(drain_match && !decode_pending_tail);
    assign read_want         = decode_completion && !decode_use_bypass && !fresh && !restore && !tag_hold
                             && !residue_hold && !queue_urgent;
    assign queue_drain       = drain_want && !read_want;
    assign decode_ready      = !tag_hold && !residue_hold && (decode_use_bypass || read_want);

    // The enable is the sum of the four requests, which equals the use that
    // is scheduled, so that it does not wait for the drain decision, which
    // fans out to the write queue.
    assign sram_enable = fresh || restore || drain_want || read_want;

    always_comb begin
        sram_write      = 1'b0;
        sram_address    = decode_tag;
        sram_write_data = updated;
        if (fresh) begin
            sram_write   = 1'b1;
            sram_address = engine_tag;
        end else if (restore) begin
            sram_write      = 1'b1;
            sram_address    = engine_tag;
            sram_write_data = held_context;
        end else if (queue_drain) begin
            sram_write      = 1'b1;
            sram_address    = queue_tag;
            sram_write_data = {17'd0, queue_context};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bypass_valid <= 1'b0;
        end else if (fresh) begin
            bypass_valid <= 1'b1;
        end else if (restore) begin
            bypass_valid <= 1'b0;
        end else if (queue_drain) begin
            bypass_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (fresh) begin
            bypass_context <= updated;
            bypass_tag     <= engine_tag;
        end else if (queue_drain) begin
            bypass_context <= {17'd0, queue_context};
            bypass_tag     <= queue_tag;
        end
    end

    // A retiring tag's valid bit is cleared one cycle later, to keep the
    // byte-count compare off the 256 enables. No completion of that tag can
    // read the bit in between, because the retiring one holds the engine
    // stage for the four beats of its last cell. A drain in that cycle wins,
    // because it came later.
    always_ff @(posedge clk) begin
        if (reset) begin
            retire_pending <= 1'b0;
            restore        <= 1'b0;
            release_pin    <= 1'b0;
        end else begin
            retire_pending <= fresh && retire && !drop_now;
            restore        <= fresh && drop_now;
            release_pin    <= fresh && engine_candidate && !merge_now;
        end
    end

    always_ff @(posedge clk) begin
        if (fresh) begin
            retire_tag <= engine_tag;
        end
    end

    logic [255:0] tag_valid_next;

    always_comb begin
        tag_valid_next = tag_valid;
        if (retire_pending) begin
            tag_valid_next[retire_tag] = 1'b0;
        end
        if (queue_drain) begin
            tag_valid_next[queue_tag] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_valid <= '0;
        end else if (retire_pending || queue_drain) begin
            tag_valid <= tag_valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Context as seen by the segmenter
    // ------------------------------------------------------------------------
    logic        held_drop;
    logic        held_park;
    logic        held_merge;
    logic [63:0] context_now;

    always_ff @(posedge clk) begin
        if (fresh) begin
            held_context <= current;
            held_drop    <= drop_now;
            held_park    <= park_now;
            held_merge   <= merge_now;
        end
    end

    assign context_now          = fresh ? current : held_context;
    assign context_dest         = context_now[7:0];
    assign context_remaining    = context_now[REMAINING_LSB +: 13];
    assign context_attr         = context_now[30:28];
    assign context_park_address = context_now[PARK_ADDR_LSB +: 6];
    assign context_park_first   = context_now[PARK_FIRST];
    assign completion_drop      = fresh ? drop_now : held_drop;
    assign completion_park      = fresh ? park_now : held_park;
    assign completion_merge     = fresh ? merge_shape : held_merge;

    always_ff @(posedge clk) begin
        if (reset) begin
            drop_tag   <= 1'b0;
            drop_split <= 1'b0;
        end else begin
            drop_tag   <= fresh && bad_tag;
            drop_split <= fresh && bad_split;
        end
    end

    // ------------------------------------------------------------------------
    // Residue store
    // ------------------------------------------------------------------------
    // A completion that starts at block offset 64 may finish a parked residue.
    // When a park of its tag is still ahead of it, in the engine or the
    // realigner, it claims the buffer entry that the park fills, and its own
    // merge beats reach the buffer only after the park's. Otherwise it takes
    // the residue from the buffer or reads it. It waits only behind a
    // same-tag completion that does not park, whose outcome is not yet known.
    logic         lookup_hit;
    logic         lookup_filling;
    logic         fetch_ok;
    logic         pinned_any;
    logic         residue_read;
    logic         pin_forward;
    logic         pin_fetch;
    logic         writeback;
    logic [7:0]   writeback_tag;
    logic [511:0] writeback_data;
    logic [511:0] residue_read_data;
    logic         residue_enable;
    logic [7:0]   residue_address;
    logic         buffer_busy;
    logic         engine_same_tag;
    logic         engine_parks;
    logic         park_ahead;
    logic         claim_valid;
    logic [7:0]   claim_tag;
    logic         park_discarded;

    assign engine_same_tag = engine_busy && (engine_tag == decode_tag);
    assign engine_parks    = !fresh && held_park && !park_discarded;
    assign park_ahead      = (engine_same_tag && engine_parks)
                           || (stage1_park && (stage1_park_tag == decode_tag))
                           || (stage2_park && (stage2_park_tag == decode_tag))
                           || lookup_filling;
    assign residue_hold    = decode_candidate && ((engine_same_tag && !engine_parks) || pinned_any
                                                  || (!lookup_hit && !fetch_ok));
    assign residue_read    = decode_candidate && !residue_hold && !lookup_hit;
    assign pin_forward     = take && decode_candidate && (lookup_hit || park_ahead);
    assign pin_fetch       = take && decode_candidate && !lookup_hit && !park_ahead;

    // ------------------------------------------------------------------------
    // Parks of a request ended by a context write
    // ------------------------------------------------------------------------
    // A drain ends the tag's previous request, so a park of that tag still in
    // the engine or the realigner can only be one that no completion will
    // merge, unless a merge has claimed it. The claim is always on the oldest
    // such park, so that one goes on and every later one is discarded.
    logic drain_stage2;
    logic drain_stage1;
    logic drain_engine;
    logic drain_claimed;
    logic engine_discard_set;

    assign drain_stage2  = queue_drain && stage2_park && (stage2_park_tag == queue_tag);
    assign drain_stage1  = queue_drain && stage1_park && (stage1_park_tag == queue_tag);
    assign drain_engine  = queue_drain && engine_busy && engine_parks && (engine_tag == queue_tag);
    assign drain_claimed = claim_valid && (claim_tag == queue_tag);

    assign stage2_discard_set = drain_stage2 && !drain_claimed;
    assign stage1_discard_set = drain_stage1 && !(drain_claimed && !drain_stage2);
    assign engine_discard_set = drain_engine && !(drain_claimed && !drain_stage2 && !drain_stage1);

    always_ff @(posedge clk) begin
        if (reset) begin
            park_discarded <= 1'b0;
        end else if (take) begin
            park_discarded <= 1'b0;
        end else if (engine_discard_set) begin
            park_discarded <= 1'b1;
        end
    end

    assign engine_discard = park_discarded || engine_discard_set;

    seg_residue_buffer u_residue_buffer (
        .clk            (clk),
        .reset          (reset),
        .park_valid     (park_valid),
        .park_half      (park_half),
        .park_discard   (stage2_discard_set && !park_half),
        .park_tag       (stage2_park_tag),
        .park_data      (park_data),
        .park_ready     (park_ready),
        .lookup_active  (decode_candidate && !residue_hold),
        .lookup_tag     (decode_tag),
        .lookup_hit     (lookup_hit),
        .lookup_filling (lookup_filling),
        .park_ahead     (park_ahead),
        .fetch_ok       (fetch_ok),
        .pinned_any     (pinned_any),
        .claim_valid    (claim_valid),
        .claim_tag      (claim_tag),
        .pin_forward    (pin_forward),
        .pin_fetch      (pin_fetch),
        .fetch_data     (residue_read_data),
        .release_pin    (release_pin),
        .consume_pin    (merge_done),
        .pinned_data    (residue_data),
        .read_active    (residue_read),
        .writeback      (writeback),
        .writeback_tag  (writeback_tag),
        .writeback_data (writeback_data),
        .clear_valid    (queue_drain),
        .clear_tag      (queue_tag),
        .busy           (buffer_busy)
    );

    assign residue_enable  = residue_read || writeback;
    assign residue_address = residue_read ? decode_tag : writeback_tag;

    // macro k holds bytes 16k to 16k+15 of the parked lower half
    seg_sram_residue u_residue_0 (
        .clk        (clk),
        .enable     (residue_enable),
        .write      (writeback),
        .address    (residue_address),
        .write_data (writeback_data[127:0]),
        .read_data  (residue_read_data[127:0])
    );

    seg_sram_residue u_residue_1 (
        .clk        (clk),
        .enable     (residue_enable),
        .write      (writeback),
        .address    (residue_address),
        .write_data (writeback_data[255:128]),
        .read_data  (residue_read_data[255:128])
    );

    seg_sram_residue u_residue_2 (
        .clk        (clk),
        .enable     (residue_enable),
        .write      (writeback),
        .address    (residue_address),
        .write_data (writeback_data[383:256]),
        .read_data  (residue_read_data[383:256])
    );

    seg_sram_residue u_residue_3 (
        .clk        (clk),
        .enable     (residue_enable),
        .write      (writeback),
        .address    (residue_address),
        .write_data (writeback_data[511:384]),
        .read_data  (residue_read_data[511:384])
    );

    assign busy = buffer_busy || fresh;

endmodule
