// ===========================================================================
// seg_port.sv : port partition, PCIe receive stream to fabric cells
// ===========================================================================
module seg_port #(
    parameter int DESCRIPTOR_DEPTH = 2
) (
    input  logic         core_clk,
    input  logic         aux_clk,
    input  logic         core_rst_n,
    input  logic         aux_rst_n,
    input  logic [2:0]   port_id,

    input  logic [255:0] rx_data,
    input  logic [127:0] rx_hdr,
    input  logic         rx_valid,
    input  logic         rx_sop,
    input  logic         rx_eop,
    output logic         rx_cr_ph,
    output logic         rx_cr_pd,
    output logic         rx_cr_nph,
    output logic         rx_cr_npd,
    output logic         rx_cr_cplh,
    output logic         rx_cr_cpld,

    input  logic         rx_tag_valid,
    input  logic [7:0]   rx_tag_id,
    input  logic [63:0]  rx_tag_context,
    output logic         rx_tag_ready,

    output logic [255:0] cell_data,
    output logic [63:0]  cell_hdr,
    output logic         cell_valid,
    output logic         cell_pending,
    input  logic         cell_ready,

    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [11:0]  cfg_addr,
    input  logic [63:0]  cfg_wdata,
    output logic         cfg_rvalid,
    output logic [63:0]  cfg_rdata,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Scan chains are stitched after placement.
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    logic reset;
    logic aux_reset;

    seg_reset_sync u_core_reset (
        .clk     (core_clk),
        .reset_n (core_rst_n),
        .reset   (reset)
    );

    seg_reset_sync u_aux_reset (
        .clk     (aux_clk),
        .reset_n (aux_rst_n),
        .reset   (aux_reset)
    );

    // ------------------------------------------------------------------
    // Idle control and unit clock gates
    // ------------------------------------------------------------------
    logic        ingress_busy;
    logic        egress_busy;
    logic [15:0] idle_limit;
    logic        activity;
    logic        idle_level;
    logic        limit_toggle;
    logic [15:0] limit_hold;
    logic        limit_ack;
    logic        idle;
    logic        ingress_enable;
    logic        egress_enable;
    logic        config_enable;

    logic receive_pending;

    seg_idle_ctrl u_idle_ctrl (
        .clk            (core_clk),
        .reset          (reset),
        .rx_valid       (rx_valid),
        .rx_tag_valid   (rx_tag_valid),
        .receive_pending (receive_pending),
        .cfg_valid      (cfg_valid),
        .ingress_busy   (ingress_busy),
        .egress_busy    (egress_busy),
        .idle_limit     (idle_limit),
        .activity       (activity),
        .idle_level     (idle_level),
        .limit_toggle   (limit_toggle),
        .limit_hold     (limit_hold),
        .limit_ack      (limit_ack),
        .idle           (idle),
        .ingress_enable (ingress_enable),
        .egress_enable  (egress_enable),
        .config_enable  (config_enable)
    );

    seg_idle_timer u_idle_timer (
        .clk          (aux_clk),
        .reset        (aux_reset),
        .activity     (activity),
        .limit_toggle (limit_toggle),
        .limit_hold   (limit_hold),
        .limit_ack    (limit_ack),
        .idle_level   (idle_level)
    );

    logic clk_ingress;
    logic clk_cell_buffer;
    logic clk_header_table;
    logic clk_order_queues;
    logic clk_issue;
    logic clk_cfg_regs;

    seg_clock_gate u_gate_ingress (
        .clk         (core_clk),
        .enable      (ingress_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_ingress)
    );

    seg_clock_gate u_gate_cell_buffer (
        .clk         (core_clk),
        .enable      (egress_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_cell_buffer)
    );

    seg_clock_gate u_gate_header_table (
        .clk         (core_clk),
        .enable      (egress_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_header_table)
    );

    seg_clock_gate u_gate_order_queues (
        .clk         (core_clk),
        .enable      (egress_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_order_queues)
    );

    seg_clock_gate u_gate_issue (
        .clk         (core_clk),
        .enable      (egress_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_issue)
    );

    seg_clock_gate u_gate_cfg_regs (
        .clk         (core_clk),
        .enable      (config_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_cfg_regs)
    );

    // ------------------------------------------------------------------
    // Configuration and status
    // ------------------------------------------------------------------
    logic [4:0]       free_count;
    logic             drop_tag;
    logic             drop_split;
    logic             drop_unrouted;
    logic             drop_long;
    logic [15:0]      tc_map;
    logic [7:0]       default_dest;
    logic [7:0]       window_enable;
    logic [7:0][51:0] window_base;
    logic [7:0][51:0] window_limit;
    logic [7:0][7:0]  window_dest;

    seg_cfg_regs #(
        .DESCRIPTOR_DEPTH (DESCRIPTOR_DEPTH)
    ) u_cfg_regs (
        .clk           (clk_cfg_regs),
        .window_clk    (core_clk),
        .reset         (reset),
        .port_id       (port_id),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rvalid    (cfg_rvalid),
        .cfg_rdata     (cfg_rdata),
        .idle          (idle),
        .free_count    (free_count),
        .drop_tag      (drop_tag),
        .drop_split    (drop_split),
        .drop_unrouted (drop_unrouted),
        .drop_long     (drop_long),
        .idle_limit    (idle_limit),
        .tc_map        (tc_map),
        .default_dest  (default_dest),
        .window_enable (window_enable),
        .window_base   (window_base),
        .window_limit  (window_limit),
        .window_dest   (window_dest)
    );

    // ------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------
    logic         cell_write_valid;
    logic         cell_write_ready;
    logic [1:0]   cell_write_beat;
    logic [255:0] cell_write_data;
    logic [1:0]   cell_write_channel;
    logic         cell_write_class;
    logic [7:0]   cell_write_dest;
    logic         cell_write_first;
    logic         cell_write_last;
    logic [4:0]   cell_write_dw_offset;
    logic [5:0]   cell_write_dw_count;
    logic [1:0]   cell_write_kind;
    logic [127:0] cell_write_tlp_header;
    logic         cell_write_ro;
    logic         cell_write_ido;
    logic [15:0]  cell_write_id;

    seg_ingress u_ingress (
        .clk                   (clk_ingress),
        .receive_clk           (core_clk),
        .reset                 (reset),
        .rx_data               (rx_data),
        .rx_hdr                (rx_hdr),
        .rx_valid              (rx_valid),
        .rx_sop                (rx_sop),
        .rx_eop                (rx_eop),
        .rx_cr_ph              (rx_cr_ph),
        .rx_cr_pd              (rx_cr_pd),
        .rx_cr_nph             (rx_cr_nph),
        .rx_cr_npd             (rx_cr_npd),
        .rx_cr_cplh            (rx_cr_cplh),
        .rx_cr_cpld            (rx_cr_cpld),
        .rx_tag_valid          (rx_tag_valid),
        .rx_tag_id             (rx_tag_id),
        .rx_tag_context        (rx_tag_context),
        .rx_tag_ready          (rx_tag_ready),
        .tc_map                (tc_map),
        .default_dest          (default_dest),
        .window_enable         (window_enable),
        .window_base           (window_base),
        .window_limit          (window_limit),
        .window_dest           (window_dest),
        .receive_pending       (receive_pending),
        .drop_tag              (drop_tag),
        .drop_split            (drop_split),
        .drop_unrouted         (drop_unrouted),
        .drop_long             (drop_long),
        .busy                  (ingress_busy),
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
        .cell_write_id         (cell_write_id)
    );

    // ------------------------------------------------------------------
    // Cell buffer
    // ------------------------------------------------------------------
    logic         queue_room;
    logic         cell_done;
    logic [3:0]   cell_slot;
    logic         buffer_read;
    logic [3:0]   buffer_read_slot;
    logic [1:0]   buffer_read_beat;
    logic [255:0] buffer_read_data;
    logic         release_valid;
    logic [3:0]   release_slot;

    seg_cell_buffer u_cell_buffer (
        .clk              (clk_cell_buffer),
        .reset            (reset),
        .cell_write_valid (cell_write_valid),
        .cell_write_ready (cell_write_ready),
        .cell_write_beat  (cell_write_beat),
        .cell_write_data  (cell_write_data),
        .queue_room       (queue_room),
        .cell_done        (cell_done),
        .cell_slot        (cell_slot),
        .read             (buffer_read),
        .read_slot        (buffer_read_slot),
        .read_beat        (buffer_read_beat),
        .read_data        (buffer_read_data),
        .release_valid    (release_valid),
        .release_slot     (release_slot),
        .free_count       (free_count),
        .busy             (egress_busy)
    );

    // ------------------------------------------------------------------
    // TLP header table
    // ------------------------------------------------------------------
    logic [3:0]   table_slot;
    logic [127:0] table_header;
    logic [7:0]   table_dest;
    logic         table_first;
    logic         table_last;
    logic [4:0]   table_dw_offset;
    logic [5:0]   table_dw_count;
    logic [1:0]   table_kind;

    seg_header_table u_header_table (
        .clk             (clk_header_table),
        .write           (cell_done),
        .write_slot      (cell_slot),
        .write_header    (cell_write_tlp_header),
        .write_dest      (cell_write_dest),
        .write_first     (cell_write_first),
        .write_last      (cell_write_last),
        .write_dw_offset (cell_write_dw_offset),
        .write_dw_count  (cell_write_dw_count),
        .write_kind      (cell_write_kind),
        .read_slot       (table_slot),
        .read_header     (table_header),
        .read_dest       (table_dest),
        .read_first      (table_first),
        .read_last       (table_last),
        .read_dw_offset  (table_dw_offset),
        .read_dw_count   (table_dw_count),
        .read_kind       (table_kind)
    );

    // ------------------------------------------------------------------
    // Ordering queues
    // ------------------------------------------------------------------
    logic [3:0]       posted_dequeue;
    logic [3:0]       posted_valid;
    logic [3:0][3:0]  posted_slot;
    logic [3:0][15:0] posted_requester;
    logic [3:0]       posted_last;
    logic [3:0]       completion_dequeue;
    logic [3:0]       completion_valid;
    logic [3:0][3:0]  completion_slot;
    logic [3:0][7:0]  completion_stamp;
    logic [3:0]       completion_ro;
    logic [3:0]       completion_ido;
    logic [3:0][15:0] completion_completer;

    seg_order_queues #(
        .DESCRIPTOR_DEPTH (DESCRIPTOR_DEPTH)
    ) u_order_queues (
        .clk                  (clk_order_queues),
        .reset                (reset),
        .enqueue              (cell_done),
        .enqueue_channel      (cell_write_channel),
        .enqueue_class        (cell_write_class),
        .enqueue_slot         (cell_slot),
        .enqueue_id           (cell_write_id),
        .enqueue_last         (cell_write_last),
        .enqueue_ro           (cell_write_ro),
        .enqueue_ido          (cell_write_ido),
        .enqueue_room         (queue_room),
        .posted_dequeue       (posted_dequeue),
        .posted_valid         (posted_valid),
        .posted_slot          (posted_slot),
        .posted_requester     (posted_requester),
        .posted_last          (posted_last),
        .completion_dequeue   (completion_dequeue),
        .completion_valid     (completion_valid),
        .completion_slot      (completion_slot),
        .completion_stamp     (completion_stamp),
        .completion_ro        (completion_ro),
        .completion_ido       (completion_ido),
        .completion_completer (completion_completer)
    );

    // ------------------------------------------------------------------
    // Issue and cell port
    // ------------------------------------------------------------------
    seg_issue u_issue (
        .clk                (clk_issue),
        .reset              (reset),
        .port_id            (port_id),
        .posted_valid       (posted_valid),
        .posted_slot        (posted_slot),
        .posted_dequeue     (posted_dequeue),
        .completion_valid   (completion_valid),
        .completion_slot    (completion_slot),
        .completion_stamp   (completion_stamp),
        .completion_ro      (completion_ro),
        .completion_dequeue (completion_dequeue),
        .table_slot         (table_slot),
        .table_header       (table_header),
        .table_dest         (table_dest),
        .table_first        (table_first),
        .table_last         (table_last),
        .table_dw_offset    (table_dw_offset),
        .table_dw_count     (table_dw_count),
        .table_kind         (table_kind),
        .read               (buffer_read),
        .read_slot          (buffer_read_slot),
        .read_beat          (buffer_read_beat),
        .read_data          (buffer_read_data),
        .release_valid      (release_valid),
        .release_slot       (release_slot),
        .cell_data          (cell_data),
        .cell_hdr           (cell_hdr),
        .cell_valid         (cell_valid),
        .cell_pending       (cell_pending),
        .cell_ready         (cell_ready)
    );

endmodule
