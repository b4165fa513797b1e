// ===========================================================================
// seg_ingress.sv : receive port to cell-buffer write port
// ===========================================================================
module seg_ingress (
    input  logic              clk,
    input  logic              receive_clk,
    input  logic              reset,
    input  logic [255:0]      rx_data,
    input  logic [127:0]      rx_hdr,
    input  logic              rx_valid,
    input  logic              rx_sop,
    input  logic              rx_eop,
    output logic              rx_cr_ph,
    output logic              rx_cr_pd,
    output logic              rx_cr_nph,
    output logic              rx_cr_npd,
    output logic              rx_cr_cplh,
    output logic              rx_cr_cpld,
    input  logic              rx_tag_valid,
    input  logic [7:0]        rx_tag_id,
    input  logic [63:0]       rx_tag_context,
    output logic              rx_tag_ready,
    input  logic [15:0]       tc_map,
    input  logic [7:0]        default_dest,
    input  logic [7:0]        window_enable,
    input  logic [7:0][51:0]  window_base,
    input  logic [7:0][51:0]  window_limit,
    input  logic [7:0][7:0]   window_dest,
    output logic              receive_pending,
    output logic              drop_tag,
    output logic              drop_split,
    output logic              drop_unrouted,
    output logic              drop_long,
    output logic              busy,
    output logic              cell_write_valid,
    input  logic              cell_write_ready,
    output logic [1:0]        cell_write_beat,
    output logic [255:0]      cell_write_data,
    output logic [1:0]        cell_write_channel,
    output logic              cell_write_class,
    output logic [7:0]        cell_write_dest,
    output logic              cell_write_first,
    output logic              cell_write_last,
    output logic [4:0]        cell_write_dw_offset,
    output logic [5:0]        cell_write_dw_count,
    output logic [1:0]        cell_write_kind,
    output logic [127:0]      cell_write_tlp_header,
    output logic              cell_write_ro,
    output logic              cell_write_ido,
    output logic [15:0]       cell_write_id
);

    // ------------------------------------------------------------------------
    // Receive register, decode and FIFO
    // ------------------------------------------------------------------------
    logic         receive_valid;
    logic         sop_arrival;
    logic         head_valid;
    logic [255:0] head_data;
    logic [127:0] head_hdr;
    logic         head_eop;
    logic [1:0]   decode_kind;
    logic         decode_has_data;
    logic [1:0]   decode_channel;
    logic [7:0]   decode_dest;
    logic         decode_unrouted;
    logic         decode_too_long;
    logic [4:0]   decode_first_dw;
    logic [10:0]  decode_end_dw;
    logic [5:0]   decode_last_block;
    logic [12:0]  decode_bytes;
    logic         decode_ends_half;
    logic         decode_ends_middle;
    logic         decode_park_first;
    logic         head_early_sop;
    logic         head_early_completion;
    logic         head_early_candidate;
    logic [7:0]   head_early_tag;
    logic         decode_transfer;
    logic         decode_sop;
    logic         rx_busy;

    seg_rx_stage u_rx_stage (
        .clk              (clk),
        .receive_clk      (receive_clk),
        .reset            (reset),
        .rx_data          (rx_data),
        .rx_hdr           (rx_hdr),
        .rx_valid         (rx_valid),
        .rx_sop           (rx_sop),
        .rx_eop           (rx_eop),
        .rx_cr_ph         (rx_cr_ph),
        .rx_cr_pd         (rx_cr_pd),
        .rx_cr_nph        (rx_cr_nph),
        .rx_cr_npd        (rx_cr_npd),
        .rx_cr_cplh       (rx_cr_cplh),
        .rx_cr_cpld       (rx_cr_cpld),
        .tc_map           (tc_map),
        .default_dest     (default_dest),
        .window_enable    (window_enable),
        .window_base      (window_base),
        .window_limit     (window_limit),
        .window_dest      (window_dest),
        .receive_valid    (receive_valid),
        .sop_arrival      (sop_arrival),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .head_hdr         (head_hdr),
        .head_eop         (head_eop),
        .head_kind        (decode_kind),
        .head_has_data    (decode_has_data),
        .head_channel     (decode_channel),
        .head_dest        (decode_dest),
        .head_unrouted    (decode_unrouted),
        .head_too_long    (decode_too_long),
        .head_first_dw    (decode_first_dw),
        .head_end_dw      (decode_end_dw),
        .head_last_block  (decode_last_block),
        .head_bytes       (decode_bytes),
        .head_ends_half   (decode_ends_half),
        .head_ends_middle (decode_ends_middle),
        .head_park_first  (decode_park_first),
        .head_early_sop        (head_early_sop),
        .head_early_completion (head_early_completion),
        .head_early_candidate  (head_early_candidate),
        .head_early_tag        (head_early_tag),
        .head_pop         (decode_transfer),
        .busy             (rx_busy)
    );

    // ------------------------------------------------------------------------
    // Decode stage
    // ------------------------------------------------------------------------
    logic [7:0] decode_tag;
    logic [6:0] decode_lower_address;
    logic       decode_completion;

    assign decode_tag           = head_early_tag;
    assign decode_lower_address = head_hdr[70:64];
    assign decode_completion    = head_valid && head_early_sop && head_early_completion;

    // ------------------------------------------------------------------------
    // Tag context writes
    // ------------------------------------------------------------------------
    logic        decode_pending;
    logic        decode_pending_tail;
    logic        queue_ready;
    logic        queue_urgent;
    logic [7:0]  queue_tag;
    logic [46:0] queue_context;
    logic        queue_drain;
    logic        queue_busy;

    seg_tag_port u_tag_port (
        .clk                 (receive_clk),
        .reset               (reset),
        .rx_tag_valid        (rx_tag_valid),
        .rx_tag_id           (rx_tag_id),
        .rx_tag_context      (rx_tag_context[46:0]),
        .rx_tag_ready        (rx_tag_ready),
        .sop_arrival         (sop_arrival),
        .sop_decoded         (decode_sop),
        .lookup_tag          (decode_tag),
        .lookup_pending      (decode_pending),
        .lookup_pending_tail (decode_pending_tail),
        .head_ready          (queue_ready),
        .head_urgent         (queue_urgent),
        .head_id             (queue_tag),
        .head_context        (queue_context),
        .head_drain          (queue_drain),
        .busy                (queue_busy)
    );

    // ------------------------------------------------------------------------
    // Completion engine
    // ------------------------------------------------------------------------
    logic         decode_ready;
    logic         engine_busy;
    logic         engine_fresh;
    logic [7:0]   context_dest;
    logic [2:0]   context_attr;
    logic [12:0]  context_remaining;
    logic [5:0]   context_park_address;
    logic         context_park_first;
    logic         completion_drop;
    logic         completion_park;
    logic         completion_merge;
    logic         stage1_park;
    logic [7:0]   stage1_park_tag;
    logic         stage2_park;
    logic [7:0]   stage2_park_tag;
    logic         engine_discard;
    logic         stage1_discard_set;
    logic         stage2_discard_set;
    logic         merge_done;
    logic         park_valid;
    logic         park_half;
    logic [255:0] park_data;
    logic         park_ready;
    logic [511:0] residue_data;
    logic         cpl_busy;

    seg_cpl_engine u_cpl_engine (
        .clk                  (clk),
        .reset                (reset),
        .decode_completion    (decode_completion),
        .decode_candidate     (decode_completion && head_early_candidate),
        .decode_tag           (decode_tag),
        .decode_bytes         (decode_bytes),
        .decode_no_data       (!decode_has_data),
        .decode_ends_half     (decode_ends_half),
        .decode_ends_middle   (decode_ends_middle),
        .decode_park_first    (decode_park_first),
        .decode_lower_address (decode_lower_address[5:0]),
        .decode_pending       (decode_pending),
        .decode_pending_tail  (decode_pending_tail),
        .decode_transfer      (decode_transfer),
        .decode_ready         (decode_ready),
        .engine_busy          (engine_busy),
        .engine_fresh         (engine_fresh),
        .context_dest         (context_dest),
        .context_attr         (context_attr),
        .context_remaining    (context_remaining),
        .context_park_address (context_park_address),
        .context_park_first   (context_park_first),
        .completion_drop      (completion_drop),
        .completion_park      (completion_park),
        .completion_merge     (completion_merge),
        .stage1_park          (stage1_park),
        .stage1_park_tag      (stage1_park_tag),
        .stage2_park          (stage2_park),
        .stage2_park_tag      (stage2_park_tag),
        .engine_discard       (engine_discard),
        .stage1_discard_set   (stage1_discard_set),
        .stage2_discard_set   (stage2_discard_set),
        .merge_done           (merge_done),
        .park_valid           (park_valid),
        .park_half            (park_half),
        .park_data            (park_data),
        .park_ready           (park_ready),
        .residue_data         (residue_data),
        .queue_ready          (queue_ready),
        .queue_urgent         (queue_urgent),
        .queue_tag            (queue_tag),
        .queue_context        (queue_context),
        .queue_drain          (queue_drain),
        .drop_tag             (drop_tag),
        .drop_split           (drop_split),
        .busy                 (cpl_busy)
    );

    // ------------------------------------------------------------------------
    // Segmenter
    // ------------------------------------------------------------------------
    logic         stage1_ready;
    logic         emit;
    logic         consume;
    logic [255:0] beat_data;
    logic [2:0]   rotate;
    logic [7:0]   lane_valid;
    logic         emit_kill;
    logic         emit_park;
    logic         emit_merge;
    logic [1:0]   emit_beat;
    logic [7:0]   emit_tag;
    logic [1:0]   emit_channel;
    logic         emit_class;
    logic [7:0]   emit_dest;
    logic         emit_first;
    logic         emit_last;
    logic [4:0]   emit_dw_offset;
    logic [5:0]   emit_dw_count;
    logic [1:0]   emit_kind;
    logic [127:0] emit_header;
    logic         emit_ro;
    logic         emit_ido;
    logic [15:0]  emit_id;
    logic         segmenter_busy;

    seg_segmenter u_segmenter (
        .clk                  (clk),
        .reset                (reset),
        .head_valid           (head_valid),
        .head_data            (head_data),
        .head_hdr             (head_hdr),
        .head_sop             (head_early_sop),
        .head_completion      (head_early_completion),
        .head_eop             (head_eop),
        .decode_kind          (decode_kind),
        .decode_has_data      (decode_has_data),
        .decode_channel       (decode_channel),
        .decode_dest          (decode_dest),
        .decode_unrouted      (decode_unrouted),
        .decode_too_long      (decode_too_long),
        .decode_first_dw      (decode_first_dw),
        .decode_end_dw        (decode_end_dw),
        .decode_last_block    (decode_last_block),
        .decode_lower_address (decode_lower_address),
        .decode_bytes         (decode_bytes),
        .decode_ready         (decode_ready),
        .decode_transfer      (decode_transfer),
        .decode_sop           (decode_sop),
        .engine_busy          (engine_busy),
        .engine_fresh         (engine_fresh),
        .context_dest         (context_dest),
        .context_attr         (context_attr),
        .context_remaining    (context_remaining),
        .context_park_address (context_park_address),
        .context_park_first   (context_park_first),
        .completion_drop      (completion_drop),
        .completion_park      (completion_park),
        .completion_merge     (completion_merge),
        .stage1_ready         (stage1_ready),
        .emit                 (emit),
        .consume              (consume),
        .beat_data            (beat_data),
        .rotate               (rotate),
        .lane_valid           (lane_valid),
        .emit_kill            (emit_kill),
        .emit_park            (emit_park),
        .emit_merge           (emit_merge),
        .emit_beat            (emit_beat),
        .emit_tag             (emit_tag),
        .emit_channel         (emit_channel),
        .emit_class           (emit_class),
        .emit_dest            (emit_dest),
        .emit_first           (emit_first),
        .emit_last            (emit_last),
        .emit_dw_offset       (emit_dw_offset),
        .emit_dw_count        (emit_dw_count),
        .emit_kind            (emit_kind),
        .emit_header          (emit_header),
        .emit_ro              (emit_ro),
        .emit_ido             (emit_ido),
        .emit_id              (emit_id),
        .drop_unrouted        (drop_unrouted),
        .drop_long            (drop_long),
        .busy                 (segmenter_busy)
    );

    // ------------------------------------------------------------------------
    // Realigner
    // ------------------------------------------------------------------------
    logic realigner_busy;

    seg_realigner u_realigner (
        .clk                   (clk),
        .reset                 (reset),
        .stage1_ready          (stage1_ready),
        .emit                  (emit),
        .consume               (consume),
        .beat_data             (beat_data),
        .rotate                (rotate),
        .lane_valid            (lane_valid),
        .emit_kill             (emit_kill),
        .emit_park             (emit_park),
        .emit_discard          (engine_discard),
        .emit_merge            (emit_merge),
        .emit_beat             (emit_beat),
        .emit_tag              (emit_tag),
        .emit_channel          (emit_channel),
        .emit_class            (emit_class),
        .emit_dest             (emit_dest),
        .emit_first            (emit_first),
        .emit_last             (emit_last),
        .emit_dw_offset        (emit_dw_offset),
        .emit_dw_count         (emit_dw_count),
        .emit_kind             (emit_kind),
        .emit_header           (emit_header),
        .emit_ro               (emit_ro),
        .emit_ido              (emit_ido),
        .emit_id               (emit_id),
        .residue_data          (residue_data),
        .merge_done            (merge_done),
        .stage1_park           (stage1_park),
        .stage2_park           (stage2_park),
        .stage1_park_tag       (stage1_park_tag),
        .stage2_park_tag       (stage2_park_tag),
        .stage1_discard_set    (stage1_discard_set),
        .stage2_discard_set    (stage2_discard_set),
        .park_valid            (park_valid),
        .park_half             (park_half),
        .park_data             (park_data),
        .park_ready            (park_ready),
        .cell_write_valid      (cell_write_valid),
        .cell_write_ready      (cell_write_ready),
        .cell_write_beat       (cell_write_beat),
        .cell_write_data       (cell_write_data),
        .cell_write_channel    (cell_write_channel),
        .cell_write_class      (cell_write_class),
        .cell_write_dest       (cell_write_dest),
        .cell_write_first      (cell_write_first),
        .cell_write_last       (cell_write_last),
        .cell_write_dw_offset  (cell_write_dw_offset),
        .cell_write_dw_count   (cell_write_dw_count),
        .cell_write_kind       (cell_write_kind),
        .cell_write_tlp_header (cell_write_tlp_header),
        .cell_write_ro         (cell_write_ro),
        .cell_write_ido        (cell_write_ido),
        .cell_write_id         (cell_write_id),
        .busy                  (realigner_busy)
    );

    // pulses still to be seen count as activity, so the clock stays on for them
    // A drain pops the ungated tag queue, so the ingress clock must run
    // whenever the queue holds a write, as well as for a new beat.
    assign receive_pending = receive_valid || queue_busy;

    assign busy = rx_busy || queue_busy || cpl_busy || segmenter_busy || realigner_busy
               || drop_tag || drop_split || drop_unrouted || drop_long;

endmodule
