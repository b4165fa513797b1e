// ===========================================================================
// seg_segmenter.sv : engine stage and cell sequencer
// ===========================================================================
module seg_segmenter (
    input  logic         clk,
    input  logic         reset,

    // decode stage
    input  logic         head_valid,
    input  logic [255:0] head_data,
    input  logic [127:0] head_hdr,
    input  logic         head_sop,
    input  logic         head_completion,
    input  logic         head_eop,
    input  logic [1:0]   decode_kind,
    input  logic         decode_has_data,
    input  logic [1:0]   decode_channel,
    input  logic [7:0]   decode_dest,
    input  logic         decode_unrouted,
    input  logic         decode_too_long,
    input  logic [4:0]   decode_first_dw,
    input  logic [10:0]  decode_end_dw,
    input  logic [5:0]   decode_last_block,
    input  logic [6:0]   decode_lower_address,
    input  logic [12:0]  decode_bytes,
    input  logic         decode_ready,
    output logic         decode_transfer,
    output logic         decode_sop,

    // completion engine
    output logic         engine_busy,
    input  logic         engine_fresh,
    input  logic [7:0]   context_dest,
    input  logic [2:0]   context_attr,
    input  logic [12:0]  context_remaining,
    input  logic [5:0]   context_park_address,
    input  logic         context_park_first,
    input  logic         completion_drop,
    input  logic         completion_park,
    input  logic         completion_merge,

    // realigner
    input  logic         stage1_ready,
    output logic         emit,
    output logic         consume,
    output logic [255:0] beat_data,
    output logic [2:0]   rotate,
    output logic [7:0]   lane_valid,
    output logic         emit_kill,
    output logic         emit_park,
    output logic         emit_merge,
    output logic [1:0]   emit_beat,
    output logic [7:0]   emit_tag,
    output logic [1:0]   emit_channel,
    output logic         emit_class,
    output logic [7:0]   emit_dest,
    output logic         emit_first,
    output logic         emit_last,
    output logic [4:0]   emit_dw_offset,
    output logic [5:0]   emit_dw_count,
    output logic [1:0]   emit_kind,
    output logic [127:0] emit_header,
    output logic         emit_ro,
    output logic         emit_ido,
    output logic [15:0]  emit_id,

    output logic         drop_unrouted,
    output logic         drop_long,
    output logic         busy
);

    localparam logic [1:0] KIND_WRITE      = 2'd0;
    localparam logic [1:0] KIND_COMPLETION = 2'd1;

    // ------------------------------------------------------------------------
    // TLP registers
    // ------------------------------------------------------------------------
    logic         active;
    logic [1:0]   tlp_kind;
    logic         tlp_has_data;
    logic [1:0]   tlp_channel;
    logic [7:0]   tlp_dest;
    logic         tlp_drop;
    logic [127:0] tlp_header;
    logic [4:0]   tlp_first_dw;
    logic [10:0]  tlp_end_dw;
    logic [5:0]   tlp_last_block;
    logic [6:0]   tlp_lower_address;
    logic [12:0]  tlp_bytes;

    // ------------------------------------------------------------------------
    // Beat register and sequencer state
    // ------------------------------------------------------------------------
    logic         beat_valid;
    logic         beat_eop;
    logic [7:0]   position;
    logic         outputs_done;
    logic         input_done;
    logic [12:0]  own_remaining;
    logic [12:0]  bytes_left;
    logic [50:0]  address_upper;
    logic [50:0]  address_upper_next;
    logic [5:0]   address_block;

    logic         is_completion;
    logic         is_write;
    logic [5:0]   block;
    logic [1:0]   block_beat;
    logic         first_block;
    logic         last_block;
    logic         drop_control;
    logic         park_control;
    logic         need_input;
    logic [7:0]   last_position;
    logic         emit_last_beat;
    logic         outputs_finish;
    logic         input_finish;
    logic         finish;
    logic         drain;
    logic         beat_free;
    logic [10:0]  lane_index [8];

    assign is_completion = (tlp_kind == KIND_COMPLETION);
    assign is_write      = (tlp_kind == KIND_WRITE);
    assign block         = position[7:2];
    assign block_beat    = position[1:0];
    assign first_block   = (block == 6'd0);
    assign last_block    = (block == tlp_last_block);

    // In a completion's first cycle here the drop and park results come
    // straight from the context SRAM. They steer only that beat's data and
    // fields, to keep the SRAM output off the stall chain, and the beat is
    // position 0, which neither result moves.
    assign drop_control  = tlp_drop || (is_completion && !engine_fresh && completion_drop);
    assign park_control  = is_completion && !engine_fresh && completion_park;
    assign last_position = {tlp_last_block, park_control ? 2'd1 : 2'd3};

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            lane_index[l] = {position, l[2:0]};
            lane_valid[l] = tlp_has_data && (lane_index[l] >= {6'd0, tlp_first_dw}) && (lane_index[l] < tlp_end_dw);
        end
    end

    always_comb begin
        if (input_done) begin
            need_input = 1'b0;
        end else if (tlp_has_data) begin
            need_input = ({position, tlp_first_dw[2:0]} >= {6'd0, tlp_first_dw}) && ({position, tlp_first_dw[2:0]} < tlp_end_dw);
        end else begin
            need_input = (position == 8'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Emit, consume and finish
    // ------------------------------------------------------------------------
    assign emit           = active && !outputs_done && !drop_control && stage1_ready && (!need_input || beat_valid);
    assign emit_last_beat = emit && (position == last_position);
    assign drain          = active && (outputs_done || drop_control) && beat_valid && !input_done;
    assign consume        = (emit && need_input) || drain;
    assign outputs_finish = outputs_done || emit_last_beat || drop_control;
    assign input_finish   = input_done || (consume && beat_eop);
    assign finish         = active && outputs_finish && input_finish;
    assign beat_free      = !beat_valid || consume;

    assign decode_transfer = head_valid && beat_free
                           && (head_sop ? ((!active || finish) && (!head_completion || decode_ready))
                                        : active);
    assign decode_sop      = decode_transfer && head_sop;
    assign engine_busy     = active && is_completion;

    always_ff @(posedge clk) begin
        if (reset) begin
            active       <= 1'b0;
            beat_valid   <= 1'b0;
            outputs_done <= 1'b0;
            input_done   <= 1'b0;
            position     <= '0;
        end else begin
            if (decode_sop) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
            if (decode_transfer) begin
                beat_valid <= 1'b1;
            end else if (consume) begin
                beat_valid <= 1'b0;
            end
            if (decode_sop) begin
                position     <= '0;
                outputs_done <= 1'b0;
                input_done   <= 1'b0;
            end else begin
                if (emit) begin
                    position <= position + 8'd1;
                end
                if (emit_last_beat) begin
                    outputs_done <= 1'b1;
                end
                if (consume && beat_eop) begin
                    input_done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decode_transfer) begin
            beat_data <= head_data;
            beat_eop  <= head_eop;
        end
    end

    always_ff @(posedge clk) begin
        if (decode_sop) begin
            tlp_kind          <= decode_kind;
            tlp_has_data      <= decode_has_data;
            tlp_channel       <= decode_channel;
            tlp_dest          <= decode_dest;
            tlp_drop          <= decode_unrouted || decode_too_long;
            tlp_header        <= head_hdr;
            tlp_first_dw      <= decode_first_dw;
            tlp_end_dw        <= decode_end_dw;
            tlp_last_block    <= decode_last_block;
            tlp_lower_address <= decode_lower_address;
            tlp_bytes         <= decode_bytes;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            drop_unrouted <= 1'b0;
            drop_long     <= 1'b0;
        end else begin
            drop_unrouted <= decode_sop && decode_unrouted;
            drop_long     <= decode_sop && decode_too_long;
        end
    end

    // ------------------------------------------------------------------------
    // Cell of the current block
    // ------------------------------------------------------------------------
    logic        merged;
    logic [5:0]  start_dw;
    logic [5:0]  stop_dw;
    logic [5:0]  dw_count;
    logic [12:0] own_remaining_now;
    logic [12:0] bytes_left_now;
    logic [12:0] cell_bytes;
    logic [11:0] byte_count;
    logic [6:0]  cell_lower_address;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [61:0] cell_address;
    logic        cell_last;

    assign merged = is_completion && completion_merge && first_block;

    always_comb begin
        if (!tlp_has_data) begin
            start_dw = 6'd0;
        end else if (merged) begin
            start_dw = {2'd0, context_park_address[5:2]};
        end else if (first_block) begin
            start_dw = {1'b0, tlp_first_dw};
        end else begin
            start_dw = 6'd0;
        end
    end

    always_comb begin
        if (!tlp_has_data) begin
            stop_dw = 6'd0;
        end else if (last_block && (tlp_end_dw[4:0] != 5'd0)) begin
            stop_dw = {1'b0, tlp_end_dw[4:0]};
        end else begin
            stop_dw = 6'd32;
        end
    end

    assign dw_count  = stop_dw - start_dw;
    assign cell_last = last_block && !(is_completion && completion_park);

    // ------------------------------------------------------------------------
    // Completion byte accounting
    // ------------------------------------------------------------------------
    assign own_remaining_now = first_block ? context_remaining : own_remaining;
    assign bytes_left_now    = first_block ? tlp_bytes : bytes_left;

    always_comb begin
        if (last_block) begin
            cell_bytes = bytes_left_now;
        end else if (first_block) begin
            cell_bytes = 13'd128 - {6'd0, tlp_lower_address};
        end else begin
            cell_bytes = 13'd128;
        end
    end

    // a count of 4096 is sent as zero, like Byte Count itself
    assign byte_count         = merged ? (own_remaining_now[11:0] + 12'd64 - {6'd0, context_park_address}) : own_remaining_now[11:0];
    assign cell_lower_address = first_block ? (merged ? {1'b0, context_park_address} : tlp_lower_address) : 7'd0;

    // ------------------------------------------------------------------------
    // Memory write fields
    // ------------------------------------------------------------------------
    always_comb begin
        if (first_block) begin
            first_be = tlp_header[35:32];
        end else if ((dw_count == 6'd1) && last_block) begin
            first_be = tlp_header[39:36];
        end else begin
            first_be = 4'hF;
        end
        if (dw_count == 6'd1) begin
            last_be = 4'h0;
        end else if (last_block) begin
            last_be = tlp_header[39:36];
        end else begin
            last_be = 4'hF;
        end
    end

    // The block number is added to the low address bits only, and the carry
    // picks the upper bits or their increment. The increment is registered at
    // the end of the TLP's first cycle here, which is early enough because
    // block 0 never carries.
    logic [56:0] head_block_address;
    logic [6:0]  block_sum;
    logic        tlp_second;

    assign head_block_address = head_hdr[29] ? {head_hdr[95:64], head_hdr[127:103]} : {32'd0, head_hdr[95:71]};
    assign block_sum          = {1'b0, address_block} + {1'b0, block};
    assign cell_address       = {block_sum[6] ? address_upper_next : address_upper, block_sum[5:0], start_dw[4:0]};

    always_ff @(posedge clk) begin
        if (reset) begin
            tlp_second <= 1'b0;
        end else begin
            tlp_second <= decode_sop;
        end
    end

    always_ff @(posedge clk) begin
        if (decode_sop) begin
            address_upper <= head_block_address[56:6];
            address_block <= head_block_address[5:0];
        end
        if (tlp_second) begin
            address_upper_next <= address_upper + 51'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (emit && (block_beat == 2'd3)) begin
            own_remaining <= own_remaining_now - cell_bytes;
            bytes_left    <= bytes_left_now - cell_bytes;
        end
    end

    // ------------------------------------------------------------------------
    // Cell TLP header
    // ------------------------------------------------------------------------
    always_comb begin
        emit_header = tlp_header;
        if (tlp_has_data) begin
            emit_header[9:0] = {4'd0, dw_count};
            if (is_completion) begin
                emit_header[18]    = context_attr[2];
                emit_header[13:12] = context_attr[1:0];
                emit_header[43:32] = byte_count;
                emit_header[70:64] = cell_lower_address;
            end else if (is_write) begin
                emit_header[35:32] = first_be;
                emit_header[39:36] = last_be;
                if (tlp_header[29]) begin
                    emit_header[95:64]  = cell_address[61:30];
                    emit_header[127:98] = cell_address[29:0];
                end else begin
                    emit_header[95:66] = cell_address[29:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat to the realigner
    // ------------------------------------------------------------------------
    assign rotate         = tlp_first_dw[2:0];
    assign emit_kill      = tlp_drop || (is_completion && completion_drop);
    assign emit_park      = is_completion && completion_park && last_block;
    assign emit_merge     = merged && !block_beat[1];
    assign emit_beat      = block_beat;
    assign emit_tag       = tlp_header[79:72];
    assign emit_channel   = tlp_channel;
    assign emit_class     = is_completion;
    assign emit_dest      = is_completion ? context_dest : tlp_dest;
    assign emit_first     = merged ? context_park_first : first_block;
    assign emit_last      = cell_last;
    assign emit_dw_offset = start_dw[4:0];
    assign emit_dw_count  = dw_count;
    assign emit_kind      = tlp_kind;
    assign emit_ro        = is_completion && context_attr[1];
    assign emit_ido       = is_completion && context_attr[2];

    // DW1 bits 31:16, the Requester ID of a request or the Completer ID of
    // a completion
    assign emit_id = tlp_header[63:48];

    assign busy = active || beat_valid;

endmodule
