// ===========================================================================
// seg_cluster.sv : Thasos-SEG cluster top
// ===========================================================================
module seg_cluster (
    // Clocks and resets
    input  logic           core_clk,
    input  logic           aux_clk,
    input  logic           core_rst_n,
    input  logic           aux_rst_n,

    // Partition 0 receive and tag context
    input  logic [255:0]   rx0_data,
    input  logic [127:0]   rx0_hdr,
    input  logic           rx0_valid,
    input  logic           rx0_sop,
    input  logic           rx0_eop,
    output logic           rx0_cr_ph,
    output logic           rx0_cr_pd,
    output logic           rx0_cr_nph,
    output logic           rx0_cr_npd,
    output logic           rx0_cr_cplh,
    output logic           rx0_cr_cpld,
    input  logic           rx0_tag_valid,
    input  logic [7:0]     rx0_tag_id,
    input  logic [63:0]    rx0_tag_context,
    output logic           rx0_tag_ready,

    // Partition 1 receive and tag context
    input  logic [255:0]   rx1_data,
    input  logic [127:0]   rx1_hdr,
    input  logic           rx1_valid,
    input  logic           rx1_sop,
    input  logic           rx1_eop,
    output logic           rx1_cr_ph,
    output logic           rx1_cr_pd,
    output logic           rx1_cr_nph,
    output logic           rx1_cr_npd,
    output logic           rx1_cr_cplh,
    output logic           rx1_cr_cpld,
    input  logic           rx1_tag_valid,
    input  logic [7:0]     rx1_tag_id,
    input  logic [63:0]    rx1_tag_context,
    output logic           rx1_tag_ready,

    // Partition 2 receive and tag context
    input  logic [255:0]   rx2_data,
    input  logic [127:0]   rx2_hdr,
    input  logic           rx2_valid,
    input  logic           rx2_sop,
    input  logic           rx2_eop,
    output logic           rx2_cr_ph,
    output logic           rx2_cr_pd,
    output logic           rx2_cr_nph,
    output logic           rx2_cr_npd,
    output logic           rx2_cr_cplh,
    output logic           rx2_cr_cpld,
    input  logic           rx2_tag_valid,
    input  logic [7:0]     rx2_tag_id,
    input  logic [63:0]    rx2_tag_context,
    output logic           rx2_tag_ready,

    // Partition 3 receive and tag context
    input  logic [255:0]   rx3_data,
    input  logic [127:0]   rx3_hdr,
    input  logic           rx3_valid,
    input  logic           rx3_sop,
    input  logic           rx3_eop,
    output logic           rx3_cr_ph,
    output logic           rx3_cr_pd,
    output logic           rx3_cr_nph,
    output logic           rx3_cr_npd,
    output logic           rx3_cr_cplh,
    output logic           rx3_cr_cpld,
    input  logic           rx3_tag_valid,
    input  logic [7:0]     rx3_tag_id,
    input  logic [63:0]    rx3_tag_context,
    output logic           rx3_tag_ready,

    // Partition 4 receive and tag context
    input  logic [255:0]   rx4_data,
    input  logic [127:0]   rx4_hdr,
    input  logic           rx4_valid,
    input  logic           rx4_sop,
    input  logic           rx4_eop,
    output logic           rx4_cr_ph,
    output logic           rx4_cr_pd,
    output logic           rx4_cr_nph,
    output logic           rx4_cr_npd,
    output logic           rx4_cr_cplh,
    output logic           rx4_cr_cpld,
    input  logic           rx4_tag_valid,
    input  logic [7:0]     rx4_tag_id,
    input  logic [63:0]    rx4_tag_context,
    output logic           rx4_tag_ready,

    // Partition 5 receive and tag context
    input  logic [255:0]   rx5_data,
    input  logic [127:0]   rx5_hdr,
    input  logic           rx5_valid,
    input  logic           rx5_sop,
    input  logic           rx5_eop,
    output logic           rx5_cr_ph,
    output logic           rx5_cr_pd,
    output logic           rx5_cr_nph,
    output logic           rx5_cr_npd,
    output logic           rx5_cr_cplh,
    output logic           rx5_cr_cpld,
    input  logic           rx5_tag_valid,
    input  logic [7:0]     rx5_tag_id,
    input  logic [63:0]    rx5_tag_context,
    output logic           rx5_tag_ready,

    // Fabric plane 0
    output logic [255:0]   fab0_data,
    output logic [63:0]    fab0_hdr,
    output logic           fab0_valid,
    output logic           fab0_sop,
    input  logic           fab0_credit,

    // Fabric plane 1
    output logic [255:0]   fab1_data,
    output logic [63:0]    fab1_hdr,
    output logic           fab1_valid,
    output logic           fab1_sop,
    input  logic           fab1_credit,

    // Fabric plane 2
    output logic [255:0]   fab2_data,
    output logic [63:0]    fab2_hdr,
    output logic           fab2_valid,
    output logic           fab2_sop,
    input  logic           fab2_credit,

    // Fabric plane 3
    output logic [255:0]   fab3_data,
    output logic [63:0]    fab3_hdr,
    output logic           fab3_valid,
    output logic           fab3_sop,
    input  logic           fab3_credit,

    // Fabric plane 4
    output logic [255:0]   fab4_data,
    output logic [63:0]    fab4_hdr,
    output logic           fab4_valid,
    output logic           fab4_sop,
    input  logic           fab4_credit,

    // Fabric plane 5
    output logic [255:0]   fab5_data,
    output logic [63:0]    fab5_hdr,
    output logic           fab5_valid,
    output logic           fab5_sop,
    input  logic           fab5_credit,

    // Configuration link
    input  logic [63:0]    cfg_rx_data,
    input  logic           cfg_rx_valid,
    input  logic           cfg_rx_sop,
    output logic [63:0]    cfg_tx_data,
    output logic           cfg_tx_valid,
    output logic           cfg_tx_sop,

    // Scan
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic [8:0]     scan_in,
    output logic [8:0]     scan_out
);

    // -----------------------------------------------------------------------
    // Core reset
    // -----------------------------------------------------------------------
    // The partitions and the aux domain synchronize their own resets
    logic reset;

    seg_reset_sync u_core_reset_sync (
        .clk     (core_clk),
        .reset_n (core_rst_n),
        .reset   (reset)
    );

    // -----------------------------------------------------------------------
    // Partitions
    // -----------------------------------------------------------------------
    // The receive, credit and tag ports pass straight through, because the
    // partitions register them at their own pins
    logic [5:0][255:0] cell_data;
    logic [5:0][63:0]  cell_hdr;
    logic [5:0]        cell_valid;
    logic [5:0]        cell_pending;
    logic [5:0]        cell_ready;

    logic [5:0]        bus_select;
    logic              bus_write;
    logic [11:0]       bus_addr;
    logic [63:0]       bus_wdata;
    logic [5:0]        bus_rvalid;
    logic [5:0][63:0]  bus_rdata;

    logic [4:0][8:0]   chain;

    seg_port u_port_0 (
        .core_clk       (core_clk),
        .aux_clk        (aux_clk),
        .core_rst_n     (core_rst_n),
        .aux_rst_n      (aux_rst_n),
        .port_id        (3'd0),
        .rx_data        (rx0_data),
        .rx_hdr         (rx0_hdr),
        .rx_valid       (rx0_valid),
        .rx_sop         (rx0_sop),
        .rx_eop         (rx0_eop),
        .rx_cr_ph       (rx0_cr_ph),
        .rx_cr_pd       (rx0_cr_pd),
        .rx_cr_nph      (rx0_cr_nph),
        .rx_cr_npd      (rx0_cr_npd),
        .rx_cr_cplh     (rx0_cr_cplh),
        .rx_cr_cpld     (rx0_cr_cpld),
        .rx_tag_valid   (rx0_tag_valid),
        .rx_tag_id      (rx0_tag_id),
        .rx_tag_context (rx0_tag_context),
        .rx_tag_ready   (rx0_tag_ready),
        .cell_data      (cell_data[0]),
        .cell_hdr       (cell_hdr[0]),
        .cell_valid     (cell_valid[0]),
        .cell_pending   (cell_pending[0]),
        .cell_ready     (cell_ready[0]),
        .cfg_valid      (bus_select[0]),
        .cfg_write      (bus_write),
        .cfg_addr       (bus_addr),
        .cfg_wdata      (bus_wdata),
        .cfg_rvalid     (bus_rvalid[0]),
        .cfg_rdata      (bus_rdata[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (chain[0])
    );

    seg_port u_port_1 (
        .core_clk       (core_clk),
        .aux_clk        (aux_clk),
        .core_rst_n     (core_rst_n),
        .aux_rst_n      (aux_rst_n),
        .port_id        (3'd1),
        .rx_data        (rx1_data),
        .rx_hdr         (rx1_hdr),
        .rx_valid       (rx1_valid),
        .rx_sop         (rx1_sop),
        .rx_eop         (rx1_eop),
        .rx_cr_ph       (rx1_cr_ph),
        .rx_cr_pd       (rx1_cr_pd),
        .rx_cr_nph      (rx1_cr_nph),
        .rx_cr_npd      (rx1_cr_npd),
        .rx_cr_cplh     (rx1_cr_cplh),
        .rx_cr_cpld     (rx1_cr_cpld),
        .rx_tag_valid   (rx1_tag_valid),
        .rx_tag_id      (rx1_tag_id),
        .rx_tag_context (rx1_tag_context),
        .rx_tag_ready   (rx1_tag_ready),
        .cell_data      (cell_data[1]),
        .cell_hdr       (cell_hdr[1]),
        .cell_valid     (cell_valid[1]),
        .cell_pending   (cell_pending[1]),
        .cell_ready     (cell_ready[1]),
        .cfg_valid      (bus_select[1]),
        .cfg_write      (bus_write),
        .cfg_addr       (bus_addr),
        .cfg_wdata      (bus_wdata),
        .cfg_rvalid     (bus_rvalid[1]),
        .cfg_rdata      (bus_rdata[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (chain[0]),
        .scan_out       (chain[1])
    );

    seg_port u_port_2 (
        .core_clk       (core_clk),
        .aux_clk        (aux_clk),
        .core_rst_n     (core_rst_n),
        .aux_rst_n      (aux_rst_n),
        .port_id        (3'd2),
        .rx_data        (rx2_data),
        .rx_hdr         (rx2_hdr),
        .rx_valid       (rx2_valid),
        .rx_sop         (rx2_sop),
        .rx_eop         (rx2_eop),
        .rx_cr_ph       (rx2_cr_ph),
        .rx_cr_pd       (rx2_cr_pd),
        .rx_cr_nph      (rx2_cr_nph),
        .rx_cr_npd      (rx2_cr_npd),
        .rx_cr_cplh     (rx2_cr_cplh),
        .rx_cr_cpld     (rx2_cr_cpld),
        .rx_tag_valid   (rx2_tag_valid),
        .rx_tag_id      (rx2_tag_id),
        .rx_tag_context (rx2_tag_context),
        .rx_tag_ready   (rx2_tag_ready),
        .cell_data      (cell_data[2]),
        .cell_hdr       (cell_hdr[2]),
        .cell_valid     (cell_valid[2]),
        .cell_pending   (cell_pending[2]),
        .cell_ready     (cell_ready[2]),
        .cfg_valid      (bus_select[2]),
        .cfg_write      (bus_write),
        .cfg_addr       (bus_addr),
        .cfg_wdata      (bus_wdata),
        .cfg_rvalid     (bus_rvalid[2]),
        .cfg_rdata      (bus_rdata[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (chain[1]),
        .scan_out       (chain[2])
    );

    seg_port u_port_3 (
        .core_clk       (core_clk),
        .aux_clk        (aux_clk),
        .core_rst_n     (core_rst_n),
        .aux_rst_n      (aux_rst_n),
        .port_id        (3'd3),
        .rx_data        (rx3_data),
        .rx_hdr         (rx3_hdr),
        .rx_valid       (rx3_valid),
        .rx_sop         (rx3_sop),
        .rx_eop         (rx3_eop),
        .rx_cr_ph       (rx3_cr_ph),
        .rx_cr_pd       (rx3_cr_pd),
        .rx_cr_nph      (rx3_cr_nph),
        .rx_cr_npd      (rx3_cr_npd),
        .rx_cr_cplh     (rx3_cr_cplh),
        .rx_cr_cpld     (rx3_cr_cpld),
        .rx_tag_valid   (rx3_tag_valid),
        .rx_tag_id      (rx3_tag_id),
        .rx_tag_context (rx3_tag_context),
        .rx_tag_ready   (rx3_tag_ready),
        .cell_data      (cell_data[3]),
        .cell_hdr       (cell_hdr[3]),
        .cell_valid     (cell_valid[3]),
        .cell_pending   (cell_pending[3]),
        .cell_ready     (cell_ready[3]),
        .cfg_valid      (bus_select[3]),
        .cfg_write      (bus_write),
        .cfg_addr       (bus_addr),
        .cfg_wdata      (bus_wdata),
        .cfg_rvalid     (bus_rvalid[3]),
        .cfg_rdata      (bus_rdata[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (chain[2]),
        .scan_out       (chain[3])
    );

    seg_port u_port_4 (
        .core_clk       (core_clk),
        .aux_clk        (aux_clk),
        .core_rst_n     (core_rst_n),
        .aux_rst_n      (aux_rst_n),
        .port_id        (3'd4),
        .rx_data        (rx4_data),
        .rx_hdr         (rx4_hdr),
        .rx_valid       (rx4_valid),
        .rx_sop         (rx4_sop),
        .rx_eop         (rx4_eop),
        .rx_cr_ph       (rx4_cr_ph),
        .rx_cr_pd       (rx4_cr_pd),
        .rx_cr_nph      (rx4_cr_nph),
        .rx_cr_npd      (rx4_cr_npd),
        .rx_cr_cplh     (rx4_cr_cplh),
        .rx_cr_cpld     (rx4_cr_cpld),
        .rx_tag_valid   (rx4_tag_valid),
        .rx_tag_id      (rx4_tag_id),
        .rx_tag_context (rx4_tag_context),
        .rx_tag_ready   (rx4_tag_ready),
        .cell_data      (cell_data[4]),
        .cell_hdr       (cell_hdr[4]),
        .cell_valid     (cell_valid[4]),
        .cell_pending   (cell_pending[4]),
        .cell_ready     (cell_ready[4]),
        .cfg_valid      (bus_select[4]),
        .cfg_write      (bus_write),
        .cfg_addr       (bus_addr),
        .cfg_wdata      (bus_wdata),
        .cfg_rvalid     (bus_rvalid[4]),
        .cfg_rdata      (bus_rdata[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (chain[3]),
        .scan_out       (chain[4])
    );

    seg_port u_port_5 (
        .core_clk       (core_clk),
        .aux_clk        (aux_clk),
        .core_rst_n     (core_rst_n),
        .aux_rst_n      (aux_rst_n),
        .port_id        (3'd5),
        .rx_data        (rx5_data),
        .rx_hdr         (rx5_hdr),
        .rx_valid       (rx5_valid),
        .rx_sop         (rx5_sop),
        .rx_eop         (rx5_eop),
        .rx_cr_ph       (rx5_cr_ph),
        .rx_cr_pd       (rx5_cr_pd),
        .rx_cr_nph      (rx5_cr_nph),
        .rx_cr_npd      (rx5_cr_npd),
        .rx_cr_cplh     (rx5_cr_cplh),
        .rx_cr_cpld     (rx5_cr_cpld),
        .rx_tag_valid   (rx5_tag_valid),
        .rx_tag_id      (rx5_tag_id),
        .rx_tag_context (rx5_tag_context),
        .rx_tag_ready   (rx5_tag_ready),
        .cell_data      (cell_data[5]),
        .cell_hdr       (cell_hdr[5]),
        .cell_valid     (cell_valid[5]),
        .cell_pending   (cell_pending[5]),
        .cell_ready     (cell_ready[5]),
        .cfg_valid      (bus_select[5]),
        .cfg_write      (bus_write),
        .cfg_addr       (bus_addr),
        .cfg_wdata      (bus_wdata),
        .cfg_rvalid     (bus_rvalid[5]),
        .cfg_rdata      (bus_rdata[5]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (chain[4]),
        .scan_out       ()
    );

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------
    // Chains run from scan_in through partitions 0 to 5. The last
    // partition's output is left open and scan_out stays low until the
    // top segment is inserted.
    assign scan_out = '0;

    // -----------------------------------------------------------------------
    // Crossbar slices
    // -----------------------------------------------------------------------
    localparam int CELL_BITS   = 320;
    localparam int SLICE_WIDTH = 32;
    localparam int SLICE_COUNT = CELL_BITS / SLICE_WIDTH;

    logic [5:0][CELL_BITS-1:0] cell_bits;
    logic [5:0][CELL_BITS-1:0] plane_bits;
    logic [5:0][5:0]           select_next;
    logic [5:0]                select_load;

    always_comb begin
        for (int port = 0; port < 6; port++) begin
            cell_bits[port] = {cell_hdr[port], cell_data[port]};
        end
    end

    for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : gen_slice
        logic [5:0][SLICE_WIDTH-1:0] source_bits;
        logic [5:0][SLICE_WIDTH-1:0] slice_bits;

        for (genvar index = 0; index < 6; index++) begin : gen_bits
            assign source_bits[index] = cell_bits[index][slice*SLICE_WIDTH +: SLICE_WIDTH];
            assign plane_bits[index][slice*SLICE_WIDTH +: SLICE_WIDTH] = slice_bits[index];
        end

        seg_xbar_slice #(
            .WIDTH (SLICE_WIDTH)
        ) u_slice (
            .clk         (core_clk),
            .reset       (reset),
            .source_bits (source_bits),
            .select_next (select_next),
            .select_load (select_load),
            .plane_bits  (slice_bits)
        );
    end

    // -----------------------------------------------------------------------
    // Matcher and plane credits
    // -----------------------------------------------------------------------
    logic [5:0]       plane_credit_pulse;
    logic [5:0]       plane_has_credit;
    logic [5:0]       plane_taken;
    logic [5:0]       plane_valid;
    logic [5:0]       plane_sop;
    logic [5:0][15:0] plane_credit;

    assign plane_credit_pulse = {fab5_credit, fab4_credit, fab3_credit, fab2_credit, fab1_credit, fab0_credit};

    seg_xbar_match u_match (
        .clk              (core_clk),
        .reset            (reset),
        .cell_valid       (cell_valid),
        .cell_pending     (cell_pending),
        .plane_has_credit (plane_has_credit),
        .cell_ready       (cell_ready),
        .select_next      (select_next),
        .select_load      (select_load),
        .plane_taken      (plane_taken),
        .plane_valid      (plane_valid),
        .plane_sop        (plane_sop)
    );

    for (genvar plane = 0; plane < 6; plane++) begin : gen_plane
        seg_plane_credit u_credit (
            .clk          (core_clk),
            .reset        (reset),
            .credit_pulse (plane_credit_pulse[plane]),
            .taken        (plane_taken[plane]),
            .has_credit   (plane_has_credit[plane]),
            .count        (plane_credit[plane])
        );
    end

    // -----------------------------------------------------------------------
    // Fabric outputs
    // -----------------------------------------------------------------------
    assign fab0_data  = plane_bits[0][255:0];
    assign fab0_hdr   = plane_bits[0][319:256];
    assign fab0_valid = plane_valid[0];
    assign fab0_sop   = plane_sop[0];

    assign fab1_data  = plane_bits[1][255:0];
    assign fab1_hdr   = plane_bits[1][319:256];
    assign fab1_valid = plane_valid[1];
    assign fab1_sop   = plane_sop[1];

    assign fab2_data  = plane_bits[2][255:0];
    assign fab2_hdr   = plane_bits[2][319:256];
    assign fab2_valid = plane_valid[2];
    assign fab2_sop   = plane_sop[2];

    assign fab3_data  = plane_bits[3][255:0];
    assign fab3_hdr   = plane_bits[3][319:256];
    assign fab3_valid = plane_valid[3];
    assign fab3_sop   = plane_sop[3];

    assign fab4_data  = plane_bits[4][255:0];
    assign fab4_hdr   = plane_bits[4][319:256];
    assign fab4_valid = plane_valid[4];
    assign fab4_sop   = plane_sop[4];

    assign fab5_data  = plane_bits[5][255:0];
    assign fab5_hdr   = plane_bits[5][319:256];
    assign fab5_valid = plane_valid[5];
    assign fab5_sop   = plane_sop[5];

    // -----------------------------------------------------------------------
    // Configuration decoder
    // -----------------------------------------------------------------------
    seg_cfg_decode u_cfg_decode (
        .clk           (core_clk),
        .reset         (reset),
        .link_rx_data  (cfg_rx_data),
        .link_rx_valid (cfg_rx_valid),
        .link_rx_sop   (cfg_rx_sop),
        .link_tx_data  (cfg_tx_data),
        .link_tx_valid (cfg_tx_valid),
        .link_tx_sop   (cfg_tx_sop),
        .bus_select    (bus_select),
        .bus_write     (bus_write),
        .bus_addr      (bus_addr),
        .bus_wdata     (bus_wdata),
        .bus_rvalid    (bus_rvalid),
        .bus_rdata     (bus_rdata),
        .plane_credit  (plane_credit)
    );

endmodule
