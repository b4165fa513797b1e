// ===========================================================================
// seg_cluster_tb.sv : self-checking testbench of seg_cluster
// ===========================================================================
`timescale 1ns / 1ps

module seg_cluster_tb;

    import seg_tb_pkg::*;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    real          period_ns;
    real          core_high_ns;
    real          core_low_ns;
    logic         core_clk;
    logic         aux_clk;
    logic         core_rst_n;
    logic         aux_rst_n;
    int           cycle;
    int           aux_edges;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.889;
        end
        core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        core_low_ns = period_ns - core_high_ns;
        core_clk = 1'b0;
        aux_clk = 1'b0;
        cycle = 0;
        aux_edges = 0;
        fork
            forever begin
                #(core_low_ns) core_clk = 1'b1;
                #(core_high_ns) core_clk = 1'b0;
            end
            begin
                #3.3;
                forever begin
                    #5.0 aux_clk = ~aux_clk;
                end
            end
        join_none
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge aux_clk) begin
        aux_edges <= aux_edges + 1;
    end

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------
    logic [255:0] rx_data [6];
    logic [127:0] rx_hdr [6];
    logic         rx_valid [6];
    logic         rx_sop [6];
    logic         rx_eop [6];
    logic         rx_cr_ph [6];
    logic         rx_cr_pd [6];
    logic         rx_cr_nph [6];
    logic         rx_cr_npd [6];
    logic         rx_cr_cplh [6];
    logic         rx_cr_cpld [6];
    logic         rx_tag_valid [6];
    logic [7:0]   rx_tag_id [6];
    logic [63:0]  rx_tag_context [6];
    logic         rx_tag_ready [6];
    logic [255:0] fab_data [6];
    logic [63:0]  fab_hdr [6];
    logic         fab_valid [6];
    logic         fab_sop [6];
    logic         fab_credit [6];
    logic [63:0]  cfg_rx_data;
    logic         cfg_rx_valid;
    logic         cfg_rx_sop;
    logic [63:0]  cfg_tx_data;
    logic         cfg_tx_valid;
    logic         cfg_tx_sop;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    assign scan_en = 1'b0;
    assign scan_in = '0;

    seg_cluster dut (
        .core_clk          (core_clk),
        .aux_clk           (aux_clk),
        .core_rst_n        (core_rst_n),
        .aux_rst_n         (aux_rst_n),
        .rx0_data          (rx_data[0]),
        .rx0_hdr           (rx_hdr[0]),
        .rx0_valid         (rx_valid[0]),
        .rx0_sop           (rx_sop[0]),
        .rx0_eop           (rx_eop[0]),
        .rx0_cr_ph         (rx_cr_ph[0]),
        .rx0_cr_pd         (rx_cr_pd[0]),
        .rx0_cr_nph        (rx_cr_nph[0]),
        .rx0_cr_npd        (rx_cr_npd[0]),
        .rx0_cr_cplh       (rx_cr_cplh[0]),
        .rx0_cr_cpld       (rx_cr_cpld[0]),
        .rx0_tag_valid     (rx_tag_valid[0]),
        .rx0_tag_id        (rx_tag_id[0]),
        .rx0_tag_context   (rx_tag_context[0]),
        .rx0_tag_ready     (rx_tag_ready[0]),
        .rx1_data          (rx_data[1]),
        .rx1_hdr           (rx_hdr[1]),
        .rx1_valid         (rx_valid[1]),
        .rx1_sop           (rx_sop[1]),
        .rx1_eop           (rx_eop[1]),
        .rx1_cr_ph         (rx_cr_ph[1]),
        .rx1_cr_pd         (rx_cr_pd[1]),
        .rx1_cr_nph        (rx_cr_nph[1]),
        .rx1_cr_npd        (rx_cr_npd[1]),
        .rx1_cr_cplh       (rx_cr_cplh[1]),
        .rx1_cr_cpld       (rx_cr_cpld[1]),
        .rx1_tag_valid     (rx_tag_valid[1]),
        .rx1_tag_id        (rx_tag_id[1]),
        .rx1_tag_context   (rx_tag_context[1]),
        .rx1_tag_ready     (rx_tag_ready[1]),
        .rx2_data          (rx_data[2]),
        .rx2_hdr           (rx_hdr[2]),
        .rx2_valid         (rx_valid[2]),
        .rx2_sop           (rx_sop[2]),
        .rx2_eop           (rx_eop[2]),
        .rx2_cr_ph         (rx_cr_ph[2]),
        .rx2_cr_pd         (rx_cr_pd[2]),
        .rx2_cr_nph        (rx_cr_nph[2]),
        .rx2_cr_npd        (rx_cr_npd[2]),
        .rx2_cr_cplh       (rx_cr_cplh[2]),
        .rx2_cr_cpld       (rx_cr_cpld[2]),
        .rx2_tag_valid     (rx_tag_valid[2]),
        .rx2_tag_id        (rx_tag_id[2]),
        .rx2_tag_context   (rx_tag_context[2]),
        .rx2_tag_ready     (rx_tag_ready[2]),
        .rx3_data          (rx_data[3]),
        .rx3_hdr           (rx_hdr[3]),
        .rx3_valid         (rx_valid[3]),
        .rx3_sop           (rx_sop[3]),
        .rx3_eop           (rx_eop[3]),
        .rx3_cr_ph         (rx_cr_ph[3]),
        .rx3_cr_pd         (rx_cr_pd[3]),
        .rx3_cr_nph        (rx_cr_nph[3]),
        .rx3_cr_npd        (rx_cr_npd[3]),
        .rx3_cr_cplh       (rx_cr_cplh[3]),
        .rx3_cr_cpld       (rx_cr_cpld[3]),
        .rx3_tag_valid     (rx_tag_valid[3]),
        .rx3_tag_id        (rx_tag_id[3]),
        .rx3_tag_context   (rx_tag_context[3]),
        .rx3_tag_ready     (rx_tag_ready[3]),
        .rx4_data          (rx_data[4]),
        .rx4_hdr           (rx_hdr[4]),
        .rx4_valid         (rx_valid[4]),
        .rx4_sop           (rx_sop[4]),
        .rx4_eop           (rx_eop[4]),
        .rx4_cr_ph         (rx_cr_ph[4]),
        .rx4_cr_pd         (rx_cr_pd[4]),
        .rx4_cr_nph        (rx_cr_nph[4]),
        .rx4_cr_npd        (rx_cr_npd[4]),
        .rx4_cr_cplh       (rx_cr_cplh[4]),
        .rx4_cr_cpld       (rx_cr_cpld[4]),
        .rx4_tag_valid     (rx_tag_valid[4]),
        .rx4_tag_id        (rx_tag_id[4]),
        .rx4_tag_context   (rx_tag_context[4]),
        .rx4_tag_ready     (rx_tag_ready[4]),
        .rx5_data          (rx_data[5]),
        .rx5_hdr           (rx_hdr[5]),
        .rx5_valid         (rx_valid[5]),
        .rx5_sop           (rx_sop[5]),
        .rx5_eop           (rx_eop[5]),
        .rx5_cr_ph         (rx_cr_ph[5]),
        .rx5_cr_pd         (rx_cr_pd[5]),
        .rx5_cr_nph        (rx_cr_nph[5]),
        .rx5_cr_npd        (rx_cr_npd[5]),
        .rx5_cr_cplh       (rx_cr_cplh[5]),
        .rx5_cr_cpld       (rx_cr_cpld[5]),
        .rx5_tag_valid     (rx_tag_valid[5]),
        .rx5_tag_id        (rx_tag_id[5]),
        .rx5_tag_context   (rx_tag_context[5]),
        .rx5_tag_ready     (rx_tag_ready[5]),
        .fab0_data         (fab_data[0]),
        .fab0_hdr          (fab_hdr[0]),
        .fab0_valid        (fab_valid[0]),
        .fab0_sop          (fab_sop[0]),
        .fab0_credit       (fab_credit[0]),
        .fab1_data         (fab_data[1]),
        .fab1_hdr          (fab_hdr[1]),
        .fab1_valid        (fab_valid[1]),
        .fab1_sop          (fab_sop[1]),
        .fab1_credit       (fab_credit[1]),
        .fab2_data         (fab_data[2]),
        .fab2_hdr          (fab_hdr[2]),
        .fab2_valid        (fab_valid[2]),
        .fab2_sop          (fab_sop[2]),
        .fab2_credit       (fab_credit[2]),
        .fab3_data         (fab_data[3]),
        .fab3_hdr          (fab_hdr[3]),
        .fab3_valid        (fab_valid[3]),
        .fab3_sop          (fab_sop[3]),
        .fab3_credit       (fab_credit[3]),
        .fab4_data         (fab_data[4]),
        .fab4_hdr          (fab_hdr[4]),
        .fab4_valid        (fab_valid[4]),
        .fab4_sop          (fab_sop[4]),
        .fab4_credit       (fab_credit[4]),
        .fab5_data         (fab_data[5]),
        .fab5_hdr          (fab_hdr[5]),
        .fab5_valid        (fab_valid[5]),
        .fab5_sop          (fab_sop[5]),
        .fab5_credit       (fab_credit[5]),
        .cfg_rx_data       (cfg_rx_data),
        .cfg_rx_valid      (cfg_rx_valid),
        .cfg_rx_sop        (cfg_rx_sop),
        .cfg_tx_data       (cfg_tx_data),
        .cfg_tx_valid      (cfg_tx_valid),
        .cfg_tx_sop        (cfg_tx_sop),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // -----------------------------------------------------------------------
    // Controllers and planes
    // -----------------------------------------------------------------------
    logic [31:0]   seed;
    int            released_phase;
    logic          sop_valid [6];
    int            sop_tlp [6];
    int            sop_cycle [6];
    logic          port_quiet [6];
    int            beat_credits_held [6];
    int            header_credits_held [6];
    int            tag_stalls [6];
    int            beats_sent [6];
    int            credit_loop [6];
    int            strict_loop [6];
    int            late_beats [6];
    int            ready_wait [6];
    int            follow_gap [6];
    int            credit_delay [6];
    int            descriptor_depth [6];
    logic          report_valid [6];
    int            report_tlp [6];
    int            report_gap [6];
    int            report_wait [6];
    int            report_credit [6];
    int            hold_until;
    logic          plane_hold;
    int            plane_credits [6];
    int            plane_delay [6];
    logic          cell_done [6];
    logic [1023:0] cell_data [6];
    logic [255:0]  cell_hdr [6];
    int            cell_cycle [6];
    logic          plane_quiet [6];

    for (genvar i = 0; i < 6; i++) begin : g_port
        seg_tb_port #(.PORT(i)) u_port (
            .core_clk       (core_clk),
            .core_rst_n     (core_rst_n),
            .cycle          (cycle),
            .released_phase (released_phase),
            .seed           (seed),
            .credit_delay   (credit_delay[i]),
            .descriptor_depth (descriptor_depth[i]),
            .stalled        (plane_hold),
            .rx_data        (rx_data[i]),
            .rx_hdr         (rx_hdr[i]),
            .rx_valid       (rx_valid[i]),
            .rx_sop         (rx_sop[i]),
            .rx_eop         (rx_eop[i]),
            .rx_cr_ph       (rx_cr_ph[i]),
            .rx_cr_pd       (rx_cr_pd[i]),
            .rx_cr_nph      (rx_cr_nph[i]),
            .rx_cr_npd      (rx_cr_npd[i]),
            .rx_cr_cplh     (rx_cr_cplh[i]),
            .rx_cr_cpld     (rx_cr_cpld[i]),
            .rx_tag_valid   (rx_tag_valid[i]),
            .rx_tag_id      (rx_tag_id[i]),
            .rx_tag_context (rx_tag_context[i]),
            .rx_tag_ready   (rx_tag_ready[i]),
            .sop_valid      (sop_valid[i]),
            .sop_tlp        (sop_tlp[i]),
            .sop_cycle      (sop_cycle[i]),
            .quiet          (port_quiet[i]),
            .beat_credits_held   (beat_credits_held[i]),
            .header_credits_held (header_credits_held[i]),
            .tag_stalls     (tag_stalls[i]),
            .beats_sent     (beats_sent[i]),
            .credit_loop    (credit_loop[i]),
            .strict_loop    (strict_loop[i]),
            .late_beats     (late_beats[i]),
            .ready_wait     (ready_wait[i]),
            .follow_gap     (follow_gap[i]),
            .report_valid   (report_valid[i]),
            .report_tlp     (report_tlp[i]),
            .report_gap     (report_gap[i]),
            .report_wait    (report_wait[i]),
            .report_credit  (report_credit[i])
        );
    end

    for (genvar j = 0; j < 6; j++) begin : g_plane
        seg_tb_plane #(.PLANE(j)) u_plane (
            .core_clk   (core_clk),
            .core_rst_n (core_rst_n),
            .cycle      (cycle),
            .credits    (plane_credits[j]),
            .delay_max  (plane_delay[j]),
            .hold       (plane_hold),
            .seed       (seed),
            .fab_data   (fab_data[j]),
            .fab_hdr    (fab_hdr[j]),
            .fab_valid  (fab_valid[j]),
            .fab_sop    (fab_sop[j]),
            .fab_credit (fab_credit[j]),
            .done       (cell_done[j]),
            .cell_data  (cell_data[j]),
            .cell_hdr   (cell_hdr[j]),
            .cell_cycle (cell_cycle[j]),
            .quiet      (plane_quiet[j])
        );
    end

    // -----------------------------------------------------------------------
    // Partition at its own pins
    // -----------------------------------------------------------------------
    // The top reads a partition's cell_pending only in beats 2 and 3 and its
    // cfg_rvalid only after a read of its own, so one more seg_port is driven
    // here at its own pins. After every core reset it takes two reads and six
    // header-only messages from E3, and its cell port holds some cells.
    localparam logic [2:0]  PARTITION_ID       = 3'd6;
    localparam int          PARTITION_MESSAGES = 6;
    localparam int          PARTITION_LIMIT    = 400;

    logic [255:0] partition_rx_data;
    logic [127:0] partition_rx_hdr;
    logic         partition_rx_valid;
    logic         partition_rx_sop;
    logic         partition_rx_eop;
    logic [5:0]   partition_credit;
    logic         partition_tag_ready;
    logic [255:0] partition_cell_data;
    logic [63:0]  partition_cell_hdr;
    logic         partition_cell_valid;
    logic         partition_cell_pending;
    logic         partition_cell_ready;
    logic         partition_cfg_valid;
    logic         partition_cfg_write;
    logic [11:0]  partition_cfg_addr;
    logic         partition_cfg_rvalid;
    logic [63:0]  partition_cfg_rdata;
    logic [8:0]   partition_scan_out;

    seg_port u_partition (
        .core_clk       (core_clk),
        .aux_clk        (aux_clk),
        .core_rst_n     (core_rst_n),
        .aux_rst_n      (aux_rst_n),
        .port_id        (PARTITION_ID),
        .rx_data        (partition_rx_data),
        .rx_hdr         (partition_rx_hdr),
        .rx_valid       (partition_rx_valid),
        .rx_sop         (partition_rx_sop),
        .rx_eop         (partition_rx_eop),
        .rx_cr_ph       (partition_credit[0]),
        .rx_cr_pd       (partition_credit[1]),
        .rx_cr_nph      (partition_credit[2]),
        .rx_cr_npd      (partition_credit[3]),
        .rx_cr_cplh     (partition_credit[4]),
        .rx_cr_cpld     (partition_credit[5]),
        .rx_tag_valid   (1'b0),
        .rx_tag_id      (8'd0),
        .rx_tag_context (64'd0),
        .rx_tag_ready   (partition_tag_ready),
        .cell_data      (partition_cell_data),
        .cell_hdr       (partition_cell_hdr),
        .cell_valid     (partition_cell_valid),
        .cell_pending   (partition_cell_pending),
        .cell_ready     (partition_cell_ready),
        .cfg_valid      (partition_cfg_valid),
        .cfg_write      (partition_cfg_write),
        .cfg_addr       (partition_cfg_addr),
        .cfg_wdata      (64'd0),
        .cfg_rvalid     (partition_cfg_rvalid),
        .cfg_rdata      (partition_cfg_rdata),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (partition_scan_out)
    );

    // message k: Fmt 001, Type 10100, TC 0, its number in DW2 and DW3
    function automatic logic [127:0] partition_message(int k);
        return {32'hC0DE_0000 | 32'(k), 32'(k), 32'h0106_007F, 32'h3400_0000};
    endfunction

    // cycles that the cell port holds cell k before it takes it
    function automatic int partition_hold(int k);
        case (k)
            0:       return 6;
            2:       return 3;
            4:       return 2;
            default: return 0;
        endcase
    endfunction

    int           partition_edge;
    int           partition_low;
    int           partition_sent;
    int           partition_taken;
    int           partition_wait;
    int           partition_beat;
    int           partition_headers;
    int           partition_beats;
    int           partition_rounds;
    int           partition_complete;
    int           partition_start;
    int           partition_promised;
    bit           partition_done;
    int           partition_read_edge;
    logic [63:0]  partition_read_expect;
    logic [63:0]  partition_read_mask;
    logic         partition_pending_beat [4];
    bit           partition_after;
    logic [255:0] partition_last_data;
    logic [63:0]  partition_last_hdr;
    logic         partition_last_wait;

    initial begin
        partition_rx_data = '0;
        partition_rx_hdr = '0;
        partition_rx_valid = 1'b0;
        partition_rx_sop = 1'b0;
        partition_rx_eop = 1'b0;
        partition_cell_ready = 1'b0;
        partition_cfg_valid = 1'b0;
        partition_cfg_write = 1'b0;
        partition_cfg_addr = '0;
        partition_edge = 0;
        partition_low = 0;
        partition_rounds = 0;
        partition_complete = 0;
        partition_promised = 0;
        partition_done = 1;
    end

    // expected cell k, beat 0 routing word: header only, kind 2, first and
    // last, seq k on channel 0 of the posted class, DEFAULT_DEST 0
    function automatic logic [63:0] partition_routing(int k);
        return {23'd0, 2'd2, 6'd0, 5'd0, 12'(k), 1'b1, 1'b1, 1'b0, 2'd0, PARTITION_ID, 8'd0};
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            partition_low++;
            partition_edge = 0;
            if (partition_low >= 3) begin
                if (partition_credit != '0 || partition_tag_ready) begin
                    fail("partition: credit or rx_tag_ready in reset");
                end
                if (partition_cell_valid || partition_cell_pending) begin
                    fail("partition: cell_valid or cell_pending in reset");
                end
                if (partition_cfg_rvalid || partition_cfg_rdata != '0) begin
                    fail($sformatf("partition: cfg_rvalid %0d, cfg_rdata %016h in reset", partition_cfg_rvalid,
                                   partition_cfg_rdata));
                end
            end
            partition_rx_valid <= 1'b0;
            partition_rx_sop <= 1'b0;
            partition_rx_eop <= 1'b0;
            partition_cfg_valid <= 1'b0;
            partition_cell_ready <= 1'b0;
            partition_sent = 0;
            partition_taken = 0;
            partition_wait = 0;
            partition_beat = 0;
            partition_headers = 0;
            partition_beats = 0;
            partition_read_edge = -1;
            partition_after = 0;
            partition_last_wait = 1'b0;
            partition_done = 1;
        end else begin
            partition_low = 0;
            partition_edge++;

            // first accepting cycle
            if (partition_edge <= 2) begin
                if (partition_credit != '0 || partition_tag_ready || partition_cell_valid || partition_cell_pending
                    || partition_cfg_rvalid) begin
                    fail($sformatf("partition: an output other than cfg_rdata is high at E%0d", partition_edge));
                end
            end
            if (partition_edge == 1) begin
                partition_start = cycle;
                partition_done = 0;
                partition_rounds++;
            end

            // configuration response two edges after the read, zero otherwise
            if (partition_cfg_rvalid != (partition_edge == partition_read_edge)) begin
                fail($sformatf("partition: cfg_rvalid %0d at E%0d, response due at E%0d", partition_cfg_rvalid,
                               partition_edge, partition_read_edge));
            end else if (partition_cfg_rvalid) begin
                if ((partition_cfg_rdata & partition_read_mask) != partition_read_expect) begin
                    fail($sformatf("partition: read data %016h expected %016h under mask %016h", partition_cfg_rdata,
                                   partition_read_expect, partition_read_mask));
                end
            end else if (partition_cfg_rdata != '0) begin
                fail($sformatf("partition: cfg_rdata %016h outside a response", partition_cfg_rdata));
            end

            // credits: one posted header and one posted data credit a message
            if (partition_credit[5:2] != '0) begin
                fail("partition: non-posted or completion credit without such traffic");
            end
            if (partition_edge >= 3 && !partition_tag_ready) begin
                fail($sformatf("partition: rx_tag_ready low at E%0d with no context write", partition_edge));
            end
            if (partition_credit[0] != partition_credit[1]) begin
                fail("partition: header and data credits of a one-beat message apart");
            end
            partition_headers += int'(partition_credit[0]);
            partition_beats += int'(partition_credit[1]);
            if (partition_headers > partition_sent || partition_beats > partition_sent) begin
                fail("partition: more credits than messages sent");
            end

            // cell port: beat 0 held until taken, beats 1 to 3 follow
            if (partition_last_wait && (!partition_cell_valid || partition_cell_data != partition_last_data
                                        || partition_cell_hdr != partition_last_hdr)) begin
                fail("partition: beat 0 changed before cell_ready");
            end
            if (partition_beat != 0) begin
                if (partition_cell_valid) begin
                    fail($sformatf("partition: cell_valid in beat %0d", partition_beat));
                end
                if (partition_cell_hdr != (partition_beat == 1 ? partition_message(partition_taken - 1)[63:0]
                                         : partition_beat == 2 ? partition_message(partition_taken - 1)[127:64]
                                         : 64'd0)) begin
                    fail($sformatf("partition: cell %0d beat %0d header %016h", partition_taken - 1, partition_beat,
                                   partition_cell_hdr));
                end
                if (partition_cell_data != '0) begin
                    fail($sformatf("partition: header-only cell %0d carries data in beat %0d", partition_taken - 1,
                                   partition_beat));
                end
                partition_pending_beat[partition_beat] = partition_cell_pending;
                partition_after = partition_beat == 3;
                partition_beat = (partition_beat + 1) % 4;
            end else begin
                // cell_pending belongs to beats 1 to 3 alone
                if (partition_cell_pending) begin
                    fail($sformatf("partition: cell_pending high %s", partition_cell_valid ? "with beat 0 presented"
                                                                                         : "outside a cell"));
                end

                // in beats 2 and 3 it promised exactly this beat 0
                if (partition_after) begin
                    if (partition_pending_beat[2] != partition_cell_valid
                        || partition_pending_beat[3] != partition_cell_valid) begin
                        fail($sformatf("partition: cell_pending %0d and %0d in beats 2 and 3, cell_valid %0d after them",
                                       partition_pending_beat[2], partition_pending_beat[3], partition_cell_valid));
                    end
                    partition_promised += int'(partition_cell_valid);
                    partition_after = 0;
                end
            end

            if (partition_cell_valid) begin
                if (partition_cell_ready) begin
                    if (partition_taken >= PARTITION_MESSAGES) begin
                        fail("partition: cell not expected");
                    end else if (partition_cell_hdr != partition_routing(partition_taken)) begin
                        fail($sformatf("partition: cell %0d routing word %016h expected %016h", partition_taken,
                                       partition_cell_hdr, partition_routing(partition_taken)));
                    end
                    if (partition_cell_data != '0) begin
                        fail($sformatf("partition: header-only cell %0d carries data in beat 0", partition_taken));
                    end
                    partition_taken++;
                    partition_wait = 0;
                    partition_beat = 1;
                end else begin
                    partition_wait++;
                end
            end
            partition_last_wait = partition_cell_valid && !partition_cell_ready;
            partition_last_data = partition_cell_data;
            partition_last_hdr = partition_cell_hdr;

            if (!partition_done && partition_taken == PARTITION_MESSAGES && partition_beat == 0
                && partition_headers == PARTITION_MESSAGES && partition_beats == PARTITION_MESSAGES) begin
                partition_done = 1;
                partition_complete++;
            end
            if (!partition_done && cycle - partition_start > PARTITION_LIMIT) begin
                fail($sformatf("partition: %0d of %0d cells and %0d credits after %0d cycles", partition_taken,
                               PARTITION_MESSAGES, partition_beats, PARTITION_LIMIT));
                partition_done = 1;
            end

            // stimulus for the next edge
            partition_rx_valid <= 1'b0;
            partition_rx_sop <= 1'b0;
            partition_rx_eop <= 1'b0;
            partition_cfg_valid <= 1'b0;
            partition_cfg_write <= 1'b0;
            if (partition_edge >= 2 && partition_sent < PARTITION_MESSAGES) begin
                partition_rx_valid <= 1'b1;
                partition_rx_sop <= 1'b1;
                partition_rx_eop <= 1'b1;
                partition_rx_hdr <= partition_message(partition_sent);
                partition_rx_data <= '0;
                partition_sent++;
            end
            if (partition_edge == 2) begin
                partition_cfg_valid <= 1'b1;
                partition_cfg_addr <= 12'h000;
                partition_read_edge = 5;
                partition_read_expect = {40'd0, 8'd1, 4'd0, 1'b0, PARTITION_ID, 8'h5E};
                partition_read_mask = ~64'h0000_0000_0000_F000;
            end
            if (partition_edge == 6) begin
                partition_cfg_valid <= 1'b1;
                partition_cfg_addr <= 12'h018;
                partition_read_edge = 9;
                partition_read_expect = 64'hE4E4;
                partition_read_mask = '1;
            end
            partition_cell_ready <= partition_wait >= partition_hold(partition_taken);
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus and expected cells
    // -----------------------------------------------------------------------
    string        test;
    logic [255:0] records [MAX_RECORDS];
    logic [383:0] cells [MAX_CELLS];
    int           record_count;
    int           cell_count;
    int           queue_cells [48][MAX_QUEUE];
    int           queue_size [48];
    int           queue_next [48];
    int           cell_seen [MAX_CELLS];
    bit           cell_skipped [MAX_CELLS];
    int           tlp_sop [MAX_TLPS];
    int           latency [MAX_TLPS];
    int           seq_next [6][4];
    int           posted_seen [6][4];
    int           completion_seen [6][4];
    int           posted_mark [6][4];
    int           posted_wait_worst;
    int           cells_checked;
    int           flushed_cells;
    int           skipped_cells;
    int           tlp_gap [MAX_TLPS];
    int           tlp_wait [MAX_TLPS];
    int           tlp_credit [MAX_TLPS];

    assign plane_hold = cycle < hold_until;

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        seed = seed_value();
        $readmemh(stim_file(), records);
        $readmemh({"tests/cases/", test, "_cells.hex"}, cells);
        record_count = int'(records[0]);
        cell_count = int'(cells[0]);
        if (record_count <= 0 || record_count >= MAX_RECORDS || cell_count < 0 || cell_count >= MAX_CELLS) begin
            $display("ERROR: cannot read the case files of test %s", test);
            $display("BENCH FAIL");
            $finish;
        end
        // TLP numbers index the bench's per-TLP arrays
        for (int index = 1; index <= record_count; index++) begin
            if (int'(records[index][255:248]) == REC_TLP && int'(records[index][223:208]) >= MAX_TLPS) begin
                $display("ERROR: TLP %0d of test %s is past the bench's %0d TLPs", int'(records[index][223:208]),
                         test, MAX_TLPS);
                $display("BENCH FAIL");
                $finish;
            end
        end
        for (int q = 0; q < 48; q++) begin
            queue_size[q] = 0;
            queue_next[q] = 0;
        end
        for (int index = 1; index <= cell_count; index++) begin
            int q;
            q = queue_of(index);
            if (queue_size[q] >= MAX_QUEUE) begin
                $display("ERROR: queue %0d of test %s holds more than the bench's %0d cells", q, test, MAX_QUEUE);
                $display("BENCH FAIL");
                $finish;
            end
            queue_cells[q][queue_size[q]] = index;
            queue_size[q]++;
            cell_seen[index] = -1;
            cell_skipped[index] = 0;
        end
        for (int p = 0; p < 6; p++) begin
            descriptor_depth[p] = 0;
        end
        for (int t = 0; t < MAX_TLPS; t++) begin
            tlp_sop[t] = -1;
            latency[t] = -1;
            tlp_gap[t] = -1;
            tlp_wait[t] = -1;
            tlp_credit[t] = -1;
        end
        reset_order();
        posted_wait_worst = 0;
        cells_checked = 0;
        flushed_cells = 0;
        skipped_cells = 0;
    end

    function automatic int queue_of(int index);
        return 8 * int'(cells[index][383:376]) + 2 * int'(cells[index][375:368]) + int'(cells[index][367:360]);
    endfunction

    function automatic int cell_phase(int index);
        return int'(cells[index][359:344]);
    endfunction

    function automatic void reset_order();
        for (int p = 0; p < 6; p++) begin
            for (int c = 0; c < 4; c++) begin
                seq_next[p][c] = 0;
                posted_seen[p][c] = 0;
                completion_seen[p][c] = 0;
                posted_mark[p][c] = 0;
            end
        end
    endfunction

    // cells of phases cut by a core reset may be missing from their end
    function automatic void flush_before(int phase);
        for (int q = 0; q < 48; q++) begin
            while (queue_next[q] < queue_size[q] && cell_phase(queue_cells[q][queue_next[q]]) < phase) begin
                queue_next[q]++;
                flushed_cells++;
            end
        end
        reset_order();
    endfunction

    // A write that the port's depth leaves unsent counts as issued right
    // after the posted cell ahead of it, so the completions enqueued behind
    // it in the model still wait for every posted cell that was sent.
    function automatic void pass_skipped(int q);
        while (queue_next[q] < queue_size[q] && cell_skipped[queue_cells[q][queue_next[q]]]) begin
            if (q % 2 == 0) begin
                posted_seen[q / 8][(q / 2) % 4]++;
            end
            queue_next[q]++;
        end
    endfunction

    function automatic void skip_tlp(int port, int tlp, int depth);
        int count;
        count = 0;
        for (int q = 8 * port; q < 8 * port + 8; q++) begin
            for (int k = queue_next[q]; k < queue_size[q]; k++) begin
                if (int'(cells[queue_cells[q][k]][343:328]) == tlp) begin
                    cell_skipped[queue_cells[q][k]] = 1;
                    count++;
                end
            end
            pass_skipped(q);
        end
        skipped_cells += count;
        $display("INFO port %0d: TLP %0d not sent at DESCRIPTOR_DEPTH %0d, %0d cells dropped from the expected", port, tlp,
                 depth, count);
    endfunction

    function automatic int cells_outstanding();
        int count;
        count = 0;
        for (int q = 0; q < 48; q++) begin
            for (int k = queue_next[q]; k < queue_size[q]; k++) begin
                if (cell_phase(queue_cells[q][k]) <= released_phase && !cell_skipped[queue_cells[q][k]]) begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    function automatic logic [1023:0] expected_data(int index);
        logic [1023:0] data;
        logic [55:0]   segment;
        int            tlp;
        int            source;
        int            block;
        int            count;
        data = '0;
        for (int s = 0; s < 2; s++) begin
            segment = cells[index][56*(1-s) +: 56];
            tlp = int'(segment[55:40]);
            source = int'(segment[39:24]);
            block = int'(segment[23:16]);
            count = int'(segment[15:8]);
            for (int k = 0; k < count; k++) begin
                data[32*(block+k) +: 32] = dword(seed, tlp, source + k);
            end
        end
        return data;
    endfunction

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    always @(posedge core_clk) begin
        for (int p = 0; p < 6; p++) begin
            if (sop_valid[p]) begin
                tlp_sop[sop_tlp[p]] = sop_cycle[p];
            end
            if (report_valid[p]) begin
                tlp_gap[report_tlp[p]] = report_gap[p];
                tlp_wait[report_tlp[p]] = report_wait[p];
                tlp_credit[report_tlp[p]] = report_credit[p];
            end
        end
        for (int j = 0; j < 6; j++) begin
            if (cell_done[j]) begin
                check_cell(j);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Beats on rx_* not yet credited, counted at the pins
    // -----------------------------------------------------------------------
    int           rx_outstanding [6];
    int           rx_peak [6];
    int           rx_last_credit [6];

    initial begin
        for (int p = 0; p < 6; p++) begin
            rx_outstanding[p] = 0;
            rx_peak[p] = 0;
            rx_last_credit[p] = 0;
        end
    end

    always @(posedge core_clk) begin
        for (int p = 0; p < 6; p++) begin
            if (!core_rst_n) begin
                rx_outstanding[p] = 0;
            end else begin
                rx_outstanding[p] += int'(rx_valid[p]);
                rx_outstanding[p] -= int'(rx_cr_pd[p]) + int'(rx_cr_npd[p]) + int'(rx_cr_cpld[p]);
                if (rx_cr_pd[p] || rx_cr_npd[p] || rx_cr_cpld[p]) begin
                    rx_last_credit[p] = cycle;
                end
                if (rx_outstanding[p] > BEAT_CREDITS) begin
                    fail($sformatf("port %0d: %0d beats sent and not credited, pool %0d", p, rx_outstanding[p],
                                   BEAT_CREDITS));
                end
                if (rx_outstanding[p] < 0) begin
                    fail($sformatf("port %0d: data credit for a beat that was never sent", p));
                    rx_outstanding[p] = 0;
                end
                rx_peak[p] = rx_outstanding[p] > rx_peak[p] ? rx_outstanding[p] : rx_peak[p];
            end
        end
    end

    function automatic void check_cell(int plane);
        logic [63:0]   routing;
        logic [63:0]   expected_routing;
        logic [127:0]  expected_header;
        logic [1023:0] expected;
        int            port;
        int            channel;
        int            queue;
        int            index;
        int            prereq;
        int            tlp;
        string         where;

        routing = cell_hdr[plane][63:0];

        // every real cell sets first, last or a doubleword count
        if (routing == '0) begin
            fail($sformatf("plane %0d cell at cycle %0d: beat 0 header is zero, beat 1 header %016h, beat 2 header %016h",
                           plane, cell_cycle[plane], cell_hdr[plane][127:64], cell_hdr[plane][191:128]));
            return;
        end
        port = int'(routing[10:8]);
        channel = int'(routing[12:11]);
        where = $sformatf("plane %0d cell at cycle %0d port %0d channel %0d class %0d seq %0d",
                          plane, cell_cycle[plane], port, channel, routing[13], routing[27:16]);
        if (port > 5) begin
            fail({where, ": no such port"});
            return;
        end

        // sequence numbers per partition and channel
        if (int'(routing[27:16]) != seq_next[port][channel]) begin
            fail($sformatf("%s: seq expected %0d", where, seq_next[port][channel]));
        end
        seq_next[port][channel] = (int'(routing[27:16]) + 1) % 4096;

        // next expected cell of the queue
        queue = 8 * port + 2 * channel + int'(routing[13]);
        if (queue_next[queue] >= queue_size[queue]
            || cell_phase(queue_cells[queue][queue_next[queue]]) > released_phase) begin
            fail({where, ": cell not expected"});
            return;
        end
        index = queue_cells[queue][queue_next[queue]];
        queue_next[queue]++;
        cell_seen[index] = cell_cycle[plane];
        cells_checked++;

        expected_routing = cells[index][303:240];
        expected_header = cells[index][239:112];
        if ((routing & ~(64'hFFF << 16)) != expected_routing) begin
            fail($sformatf("%s: routing word %016h expected %016h (seq ignored)", where,
                           routing, expected_routing));
        end
        if (cell_hdr[plane][127:64] != expected_header[63:0] || cell_hdr[plane][191:128] != expected_header[127:64]) begin
            fail($sformatf("%s: header %016h_%016h expected %016h_%016h", where,
                           cell_hdr[plane][191:128], cell_hdr[plane][127:64],
                           expected_header[127:64], expected_header[63:0]));
        end
        if (cell_hdr[plane][255:192] != '0) begin
            fail({where, ": beat 3 header not zero"});
        end
        expected = expected_data(index);
        if (cell_data[plane] != expected) begin
            for (int d = 0; d < 32; d++) begin
                if (cell_data[plane][32*d +: 32] != expected[32*d +: 32]) begin
                    fail($sformatf("%s: data dword %0d is %08h expected %08h", where, d,
                                   cell_data[plane][32*d +: 32], expected[32*d +: 32]));
                    break;
                end
            end
        end

        // completions without RO stay behind earlier posted cells
        prereq = int'(cells[index][327:312]);
        if (routing[13] == 1'b1) begin
            if (prereq != NONE && posted_seen[port][channel] < prereq) begin
                fail($sformatf("%s: completion passed posted cells (%0d of %0d issued)", where,
                               posted_seen[port][channel], prereq));
            end
            completion_seen[port][channel]++;
        end

        // A posted cell heads its queue once it is enqueued and the posted
        // cell ahead has left. By then at most the larger of the completion
        // cells enqueued before it (from the model) and those left before
        // the posted cell ahead have issued, and one more may pass it.
        if (routing[13] == 1'b0) begin
            int head_from;
            int passed;
            head_from = prereq > posted_mark[port][channel] ? prereq : posted_mark[port][channel];
            passed = completion_seen[port][channel] - head_from;
            if (passed > posted_wait_worst) begin
                posted_wait_worst = passed;
            end
            if (passed > 1) begin
                fail($sformatf("%s: posted cell left behind %0d completion cells of its channel at its queue's head, limit 1",
                               where, passed));
            end
            posted_mark[port][channel] = completion_seen[port][channel];
            posted_seen[port][channel]++;
        end
        pass_skipped(queue);

        // latency from the TLP's first beat
        if (cells[index][304]) begin
            tlp = int'(cells[index][343:328]);
            if (tlp_sop[tlp] < 0) begin
                fail($sformatf("%s: cell of TLP %0d before its first beat", where, tlp));
            end else begin
                latency[tlp] = cell_cycle[plane] - tlp_sop[tlp];
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Configuration link monitor
    // -----------------------------------------------------------------------
    logic [63:0]  read_word [$];
    logic [63:0]  read_expect [$];
    logic [63:0]  read_mask [$];
    int           read_flags [$];
    int           read_cycle [$];
    bit           read_timed [$];
    int           reads_lost;
    int           last_response;
    int           cfg_low_edges;
    bit           second_word;
    logic [63:0]  response_expect;
    logic [63:0]  response_mask;
    logic [63:0]  response_request;
    int           responses;

    initial begin
        reads_lost = 0;
        last_response = 0;
        cfg_low_edges = 0;
        second_word = 0;
        responses = 0;
    end

    function automatic void drop_read();
        void'(read_word.pop_front());
        void'(read_expect.pop_front());
        void'(read_mask.pop_front());
        void'(read_flags.pop_front());
        void'(read_cycle.pop_front());
        void'(read_timed.pop_front());
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            cfg_low_edges++;
            if (cfg_low_edges >= 3 && cfg_tx_valid) begin
                fail("configuration response in reset");
            end
            while (read_word.size() != 0) begin
                drop_read();
            end
            second_word = 0;
        end else begin
            cfg_low_edges = 0;
            if (cfg_tx_valid && cfg_tx_sop) begin
                logic [63:0] word;
                word = cfg_tx_data;
                if (second_word) begin
                    fail("response header before the data word");
                end
                while (read_word.size() != 0 && (read_flags[0] & READ_OPTIONAL) != 0
                       && read_word[0][63:56] != word[63:56]) begin
                    reads_lost++;
                    drop_read();
                end
                if (read_word.size() == 0) begin
                    fail($sformatf("configuration response %016h not expected", word));
                end else begin
                    logic [63:0] request;
                    request = read_word[0];
                    request[51:48] = 4'd3;
                    if (word != request) begin
                        fail($sformatf("configuration response header %016h expected %016h", word, request));
                    end
                    if (read_timed[0] && cycle - read_cycle[0] > 12) begin
                        fail($sformatf("configuration response after %0d cycles", cycle - read_cycle[0]));
                    end
                    response_expect = read_expect[0];
                    if ((read_flags[0] & READ_EXPECT_LOST) != 0) begin
                        response_expect = response_expect | 64'(reads_lost);
                    end
                    response_mask = read_mask[0];
                    response_request = read_word[0];
                    drop_read();
                    second_word = 1;
                end
                last_response = cycle;
            end else if (cfg_tx_valid) begin
                if (!second_word) begin
                    fail($sformatf("configuration data word %016h without a header", cfg_tx_data));
                end else if ((cfg_tx_data & response_mask) != response_expect) begin
                    fail($sformatf("configuration read data %016h expected %016h under mask %016h",
                                   cfg_tx_data, response_expect, response_mask));
                end
                if (response_request[55:52] < 4'd6 && response_request[51:48] == 4'd1 && response_request[11:3] == 9'd0) begin
                    $display("INFO port %0d DESCRIPTOR_DEPTH %0d", response_request[55:52], cfg_tx_data[15:12]);
                    descriptor_depth[response_request[55:52]] = int'(cfg_tx_data[15:12]);
                end
                second_word = 0;
                responses++;
                last_response = cycle;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Unit clock gates in idle
    // -----------------------------------------------------------------------
    // A partition must be idle once IDLE_LIMIT and GATE_IDLE_AUX aux cycles
    // have passed without activity at its ports, and then every unit gate
    // stays closed until the next access. Configuration accesses are seen at
    // the link, so each counts for all six partitions of the cluster, and a
    // partition's cells count until the planes have them all.
    int           idle_limit [GATE_PARTITIONS];
    int           quiet_from [GATE_PARTITIONS];
    int           gate_idle_cycles [GATE_PARTITIONS];
    real          gate_lead_ns;
    logic [63:0]  link_word;
    bit           link_write;

    initial begin
        for (int p = 0; p < GATE_PARTITIONS; p++) begin
            idle_limit[p] = 64;
            quiet_from[p] = 0;
            gate_idle_cycles[p] = 0;
        end
        gate_lead_ns = -1.0;
        link_write = 0;
    end

    function automatic bit port_cells_waiting(int port);
        for (int q = 8 * port; q < 8 * port + 8; q++) begin
            if (queue_next[q] < queue_size[q] && cell_phase(queue_cells[q][queue_next[q]]) <= released_phase) begin
                return 1;
            end
        end
        return 0;
    endfunction

    always @(negedge core_clk) begin
        bit link_busy;
        bit busy;

        // IDLE_LIMIT writes on the link
        if (!core_rst_n) begin
            for (int p = 0; p < GATE_PARTITIONS; p++) begin
                idle_limit[p] = 64;
            end
            link_write = 0;
        end else if (cfg_rx_valid && cfg_rx_sop) begin
            link_word = cfg_rx_data;
            link_write = cfg_rx_data[51:48] == 4'd2;
        end else if (cfg_rx_valid && link_write) begin
            if (link_word[55:52] < 4'd6 && link_word[11:3] == 9'd1) begin
                idle_limit[link_word[55:52]] = int'(cfg_rx_data[15:0]);
            end
            link_write = 0;
        end
        link_busy = cfg_rx_valid || read_word.size() != 0 || second_word;

        for (int p = 0; p < GATE_PARTITIONS; p++) begin
            if (p < 6) begin
                busy = link_busy || rx_valid[p] || rx_tag_valid[p] || !port_quiet[p] || port_cells_waiting(p);
            end else begin
                busy = partition_rx_valid || partition_cfg_valid || partition_cell_valid || !partition_done
                       || partition_edge < partition_read_edge;
            end
            if (busy || !core_rst_n || !aux_rst_n || test_mode) begin
                quiet_from[p] = aux_edges;
                gates_closed[p] = 0;
            end else if (!gates_closed[p] && aux_edges - quiet_from[p] >= idle_limit[p] + GATE_IDLE_AUX) begin
                gates_closed[p] = 1;
                gate_window[p]++;
                if (gates_watched[p] != 0 && (gate_lead_ns < 0.0 || $realtime - gate_last_edge[p] < gate_lead_ns)) begin
                    gate_lead_ns = $realtime - gate_last_edge[p];
                end
            end
            gate_idle_cycles[p] += int'(gates_closed[p]);
        end
    end

    function automatic void require_gates_idle(int minimum);
        for (int p = 0; p < GATE_PARTITIONS; p++) begin
            if (gates_watched[p] != 0 && gate_idle_cycles[p] < minimum) begin
                fail($sformatf("partition %0d: unit clock gates held to idle for %0d cycles, expected at least %0d",
                               p, gate_idle_cycles[p], minimum), 1);
            end
        end
    endfunction

    // The gate watchers reach inside the design, so they join the bench
    // only in the RTL check that names +gates_watched.
    function automatic void report_gates();
        int watched;
        int expected;
        watched = 0;
        for (int p = 0; p < GATE_PARTITIONS; p++) begin
            watched += gates_watched[p];
            if (gates_watched[p] != 0 && gates_watched[p] != UNIT_GATES) begin
                fail($sformatf("partition %0d: %0d unit clock gates watched, expected %0d", p, gates_watched[p],
                               UNIT_GATES), 1);
            end
        end
        if ($value$plusargs("gates_watched=%d", expected) && watched != expected) begin
            fail($sformatf("%0d unit clock gates watched, expected %0d", watched, expected), 1);
        end
        if (watched == 0) begin
            $display("INFO no unit clock gate watched, so the gates in idle were not checked");
            return;
        end
        if (gate_lead_ns < 0.0) begin
            $display("INFO %0d unit clock gates watched, no idle window", watched);
        end else begin
            $display("INFO %0d unit clock gates watched, the latest closed %0.1f ns before its idle window", watched,
                     gate_lead_ns);
        end
        for (int p = 0; p < GATE_PARTITIONS; p++) begin
            if (gates_watched[p] != 0) begin
                $display("INFO partition %0d: unit clock gates held to idle for %0d cycles in %0d windows", p,
                         gate_idle_cycles[p], gate_window[p]);
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Control sequence
    // -----------------------------------------------------------------------
    int           since;
    int           last_packet;
    int           measure_start;
    int           measure_beats [6];
    int           port_rate_start;
    int           port_rate_beats;
    bit           finished = 0;

    // -----------------------------------------------------------------------
    // Named cases
    // -----------------------------------------------------------------------
    string        case_name;
    int           case_port;
    int           case_start;
    int           case_errors;
    int           case_cells;
    int           case_posted [6][4];
    int           cases_passed = 0;
    string        cases_failed [$];

    function automatic string record_text(logic [191:0] text);
        string name;
        name = "";
        for (int k = 23; k >= 0; k--) begin
            if (text[8*k +: 8] != 8'h00) begin
                name = {name, string'(text[8*k +: 8])};
            end
        end
        return name;
    endfunction

    function automatic void open_case(string name, int port);
        case_name = name;
        case_port = port;
        case_start = cycle;
        case_errors = errors;
        case_cells = cells_checked;
        for (int p = 0; p < 6; p++) begin
            rx_peak[p] = rx_outstanding[p];
        end
        for (int p = 0; p < 6; p++) begin
            for (int c = 0; c < 4; c++) begin
                case_posted[p][c] = posted_seen[p][c];
            end
        end
        $display("INFO case %s on port %0d from cycle %0d", name, port, cycle);
    endfunction

    function automatic void close_case();
        if (case_name == "") begin
            return;
        end
        for (int p = 0; p < 6; p++) begin
            for (int c = 0; c < 4; c++) begin
                if (posted_seen[p][c] - case_posted[p][c] >= 256) begin
                    $display("INFO case %s: port %0d channel %0d issued %0d posted cells, from count %0d to %0d",
                             case_name, p, c, posted_seen[p][c] - case_posted[p][c], case_posted[p][c] % 256,
                             posted_seen[p][c] % 256);
                end
            end
        end
        if (errors == case_errors) begin
            cases_passed++;
            $display("INFO case %s on port %0d, cycles %0d to %0d: %0d cells checked, passed", case_name,
                     case_port, case_start, cycle, cells_checked - case_cells);
        end else begin
            cases_failed.push_back(case_name);
            $display("INFO case %s on port %0d, cycles %0d to %0d: %0d cells checked, %0d errors", case_name,
                     case_port, case_start, cycle, cells_checked - case_cells, errors - case_errors);
        end
        case_name = "";
    endfunction

    function automatic void case_summary();
        close_case();
        if (cases_passed != 0 || cases_failed.size() != 0) begin
            $display("INFO %0d named cases passed, %0d failed", cases_passed, cases_failed.size());
            foreach (cases_failed[k]) begin
                $display("INFO case %s failed", cases_failed[k]);
            end
        end
    endfunction

    // The sequence drives its signals just after an edge, so that no
    // scheduling order between processes can move a transfer by a cycle.
    task automatic tick();
        @(posedge core_clk);
        #0.05;
        if (core_rst_n) begin
            since++;
        end else begin
            since = 0;
        end
    endtask

    task automatic send_packet(logic [63:0] word0, bit two_words, logic [63:0] word1, bit sop, int gap);
        while (since < 2 || cycle - last_packet < gap) begin
            tick();
        end
        last_packet = cycle;
        cfg_rx_valid = 1'b1;
        cfg_rx_sop = sop;
        cfg_rx_data = word0;
        tick();
        if (two_words) begin
            cfg_rx_valid = 1'b1;
            cfg_rx_sop = 1'b0;
            cfg_rx_data = word1;
            tick();
        end
        cfg_rx_valid = 1'b0;
        cfg_rx_sop = 1'b0;
        cfg_rx_data = '0;
    endtask

    task automatic send_read(int index);
        logic [255:0] record;
        int           flags;
        bit           timed;
        record = records[index];
        flags = int'(record[247:240]);
        while (since < 2 || cycle - last_packet < int'(record[223:208])) begin
            tick();
        end
        timed = read_word.size() == 0 && cycle - last_packet >= 16;
        if ((flags & READ_NO_RESPONSE) == 0) begin
            read_word.push_back(record[191:128]);
            read_expect.push_back(record[127:64]);
            read_mask.push_back(record[63:0]);
            read_flags.push_back(flags);
            read_cycle.push_back(cycle);
            read_timed.push_back(timed);
        end
        send_packet(record[191:128], 0, '0, 1, 0);
    endtask

    function automatic bit all_quiet();
        for (int k = 0; k < 6; k++) begin
            if (!port_quiet[k] || !plane_quiet[k]) begin
                return 0;
            end
        end
        return read_word.size() == 0 && !second_word && cells_outstanding() == 0;
    endfunction

    task automatic wait_cfg();
        int start;
        start = cycle;
        while (read_word.size() != 0 || second_word) begin
            bit optional_only;
            optional_only = 1;
            foreach (read_flags[k]) begin
                if ((read_flags[k] & READ_OPTIONAL) == 0) begin
                    optional_only = 0;
                end
            end
            if (optional_only && !second_word && cycle - last_response > 60 && cycle - last_packet > 60) begin
                while (read_word.size() != 0) begin
                    reads_lost++;
                    drop_read();
                end
            end
            if (cycle - start > 5000) begin
                fail($sformatf("%0d configuration responses missing", read_word.size()));
                finish_run();
                return;
            end
            tick();
        end
    endtask

    task automatic wait_quiet(int extra);
        int start;
        start = cycle;
        wait_cfg();
        while (!all_quiet()) begin
            if (cycle - start > 8000) begin
                report_missing();
                finish_run();
                return;
            end
            tick();
        end
        repeat (extra) tick();
    endtask

    function automatic void report_missing();
        fail($sformatf("no quiet after 8000 cycles: %0d cells missing", cells_outstanding()));
        for (int q = 0; q < 48; q++) begin
            if (queue_next[q] < queue_size[q] && cell_phase(queue_cells[q][queue_next[q]]) <= released_phase) begin
                $display("  port %0d channel %0d class %0d: next expected cell %0d (TLP %0d)", q / 8, (q / 2) % 4,
                         q % 2, queue_cells[q][queue_next[q]], cells[queue_cells[q][queue_next[q]]][343:328]);
            end
        end
        for (int k = 0; k < 6; k++) begin
            $display("  port %0d quiet %0d, plane %0d quiet %0d", k, port_quiet[k], k, plane_quiet[k]);
        end
    endfunction

    task automatic finish_run();
        case_summary();
        if (errors == 0 && cells_checked + flushed_cells + skipped_cells < cell_count) begin
            fail($sformatf("%0d of %0d expected cells were never checked",
                           cell_count - cells_checked - flushed_cells - skipped_cells, cell_count));
        end
        begin
            int loop;
            int strict;
            loop = 0;
            strict = 0;
            for (int p = 0; p < 6; p++) begin
                loop = credit_loop[p] > loop ? credit_loop[p] : loop;
                strict = strict_loop[p] > strict ? strict_loop[p] : strict;
            end
            $display("INFO credit return at most %0d edges after the beat, %0d for beats held to %0d", loop,
                     strict, RETURN_EDGES);
            $display("INFO a posted cell left behind at most %0d completion cells of its channel at its queue's head",
                     posted_wait_worst);
            for (int p = 0; p < 6; p++) begin
                if (follow_gap[p] != 0) begin
                    $display("INFO port %0d: a completion behind its tag's write took its credit at most %0d edges after the one ahead",
                             p, follow_gap[p]);
                end
                if (ready_wait[p] != 0) begin
                    $display("INFO port %0d: rx_tag_ready low at most %0d edges behind a ready head write", p,
                             ready_wait[p]);
                end
            end
            for (int p = 0; p < 6; p++) begin
                if (late_beats[p] != 0) begin
                    $display("INFO port %0d: %0d held beats returned their credit late", p, late_beats[p]);
                end
            end
        end
        report_gates();
        $display("INFO partition at its own pins: %0d of %0d rounds complete, %0d cells presented on a cell_pending promise",
                 partition_complete, partition_rounds, partition_promised);
        if (partition_complete == 0) begin
            fail("partition at its own pins: no round completed");
        end
        $display("INFO test %s seed %0d: %0d cells checked, %0d responses", test, seed, cells_checked, responses);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        finished = 1;
        $finish;
    endtask

    function automatic void check_rate(int port, int phase, int interval);
        int times [$];
        int worst;
        for (int index = 1; index <= cell_count; index++) begin
            if (int'(cells[index][383:376]) == port && cell_phase(index) == phase && cell_seen[index] >= 0) begin
                times.push_back(cell_seen[index]);
            end
        end
        times.sort();
        worst = 0;
        for (int k = 4; k + 3 < times.size(); k++) begin
            if (times[k] - times[k-1] > worst) begin
                worst = times[k] - times[k-1];
            end
        end
        $display("INFO port %0d phase %0d: %0d cells, steady cell interval at most %0d cycles", port, phase,
                 times.size(), worst);
        if (times.size() < 10 || worst > interval) begin
            fail($sformatf("port %0d: cell interval %0d cycles, expected %0d", port, worst, interval));
        end
    endfunction

    // Cells of one partition leave in issue order. While a channel still
    // has cells of the phase, count the cells of other channels that leave
    // since its last one.
    function automatic void check_fairness(int port, int phase, int limit);
        int order [$];
        int left [4];
        int behind [4];
        int worst;
        for (int c = 0; c < 4; c++) begin
            left[c] = 0;
            behind[c] = 0;
        end
        for (int index = 1; index <= cell_count; index++) begin
            if (int'(cells[index][383:376]) == port && cell_phase(index) == phase) begin
                order.push_back(index);
                left[int'(cells[index][375:368])]++;
            end
        end
        order.sort() with (cell_seen[item]);
        worst = 0;
        foreach (order[k]) begin
            int channel;
            channel = int'(cells[order[k]][375:368]);
            for (int c = 0; c < 4; c++) begin
                if (c != channel && left[c] > 0) begin
                    behind[c]++;
                    worst = behind[c] > worst ? behind[c] : worst;
                end
            end
            behind[channel] = 0;
            left[channel]--;
        end
        $display("INFO port %0d phase %0d: %0d cells, a waiting channel behind at most %0d cells of others", port,
                 phase, order.size(), worst);
        if (order.size() == 0 || cell_seen[order[0]] < 0 || worst > limit) begin
            fail($sformatf("port %0d: a waiting channel behind %0d cells of other channels, limit %0d", port, worst,
                           limit));
        end
    endfunction

    initial begin
        int index;
        int kind;
        logic [255:0] record;

        core_rst_n = 1'b0;
        aux_rst_n = 1'b0;
        cfg_rx_valid = 1'b0;
        cfg_rx_sop = 1'b0;
        cfg_rx_data = '0;
        released_phase = 0;
        test_mode = 1'b0;
        since = 0;
        last_packet = -100;
        hold_until = 0;
        for (int j = 0; j < 6; j++) begin
            plane_credits[j] = 8;
            plane_delay[j] = 0;
            credit_delay[j] = 1;
        end
        #0.1;
        index = 1;
        // plane credits, controller delays and test mode are set before reset
        while (index <= record_count && (int'(records[index][255:248]) == REC_PLANES
                                         || int'(records[index][255:248]) == REC_CONTROLLER
                                         || int'(records[index][255:248]) == REC_TEST_MODE)) begin
            if (int'(records[index][255:248]) == REC_TEST_MODE) begin
                test_mode = records[index][240];
            end else if (int'(records[index][255:248]) == REC_CONTROLLER) begin
                for (int p = 0; p < 6; p++) begin
                    credit_delay[p] = int'(records[index][128 + 8*p +: 8]);
                    if (credit_delay[p] < 1 || credit_delay[p] > REUSE_EDGES) begin
                        fail($sformatf("controller %0d: credit reuse delay %0d out of range", p, credit_delay[p]));
                    end
                end
            end else begin
                for (int j = 0; j < 6; j++) begin
                    plane_credits[j] = int'(records[index][128 + 8*j +: 8]);
                    plane_delay[j] = int'(records[index][64 + 8*j +: 8]);
                end
            end
            index++;
        end

        // power-on reset
        repeat (6) tick();
        @(posedge aux_clk);
        #0.05;
        aux_rst_n = 1'b1;
        repeat (4) tick();
        core_rst_n = 1'b1;
        tick();

        for (; index <= record_count && !finished; index++) begin
            record = records[index];
            kind = int'(record[255:248]);
            case (kind)
                REC_TLP, REC_TAG: begin
                end
                REC_CFG_WRITE: begin
                    send_packet(record[191:128], 1, record[127:64], 1, int'(record[223:208]));
                end
                REC_CFG_READ: begin
                    send_read(index);
                end
                REC_CFG_RAW: begin
                    send_packet(record[191:128], 0, '0, record[241], int'(record[223:208]));
                end
                REC_RELEASE: begin
                    released_phase = int'(record[239:224]);
                end
                REC_WAIT_QUIET: begin
                    wait_quiet(int'(record[223:208]));
                end
                REC_WAIT_CFG: begin
                    wait_cfg();
                end
                REC_WAIT: begin
                    repeat (int'(record[223:208])) tick();
                end
                REC_CORE_RESET: begin
                    released_phase = int'(record[239:224]);
                    core_rst_n = 1'b0;
                    repeat (int'(record[223:208])) tick();
                    core_rst_n = 1'b1;
                    flush_before(released_phase);
                    $display("INFO core reset released at cycle %0d, %0d cells of the cut phases dropped", cycle,
                             flushed_cells);
                    tick();
                end
                REC_AUX_RESET: begin
                    int edges;
                    aux_rst_n = 1'b0;
                    edges = aux_edges;
                    while (aux_edges - edges < int'(record[223:208])) begin
                        tick();
                    end
                    aux_rst_n = 1'b1;
                    $display("INFO aux reset released at cycle %0d", cycle);
                    tick();
                end
                REC_PLANES, REC_CONTROLLER, REC_TEST_MODE: begin
                    fail("plane, controller or test mode setting after reset");
                end
                REC_PLANE_HOLD: begin
                    hold_until = cycle + int'(record[223:208]);
                    $display("INFO planes hold their cell credits from cycle %0d to %0d", cycle, hold_until);
                end
                REC_STALL_CHECK: begin
                    int longest;
                    int count;
                    longest = -1;
                    count = 0;
                    for (int k = 1; k <= record_count; k++) begin
                        if (int'(records[k][255:248]) == REC_TLP && int'(records[k][FLAG_GROUP +: 4]) == int'(record[223:208])) begin
                            int tlp;
                            tlp = int'(records[k][223:208]);
                            count++;
                            $display("INFO port %0d TLP %0d (%0d beats): credit return paused %0d cycles inside the TLP, controller waited %0d",
                                     int'(records[k][247:240]), tlp, int'(records[k][175:168]), tlp_gap[tlp], tlp_wait[tlp]);
                            if (tlp_gap[tlp] > longest) begin
                                longest = tlp_gap[tlp];
                            end
                        end
                    end
                    if (count == 0 || longest < int'(record[207:192])) begin
                        fail($sformatf("stall group %0d: no TLP of %0d stopped inside for %0d cycles (longest %0d)",
                                       int'(record[223:208]), count, int'(record[207:192]), longest), 1);
                    end
                end
                REC_CHECK_RATE: begin
                    check_rate(int'(record[247:240]), int'(record[239:224]), int'(record[223:208]));
                end
                REC_FAIRNESS: begin
                    check_fairness(int'(record[247:240]), int'(record[239:224]), int'(record[223:208]));
                end
                REC_BEATS: begin
                    int port;
                    port = int'(record[247:240]);
                    $display("INFO port %0d: %0d beats outstanding, at most %0d since the case opened, last credit %0d cycles ago",
                             port, rx_outstanding[port], rx_peak[port], cycle - rx_last_credit[port]);
                    if (rx_outstanding[port] < int'(record[223:208])) begin
                        fail($sformatf("port %0d: %0d beats outstanding in the stall, expected %0d", port,
                                       rx_outstanding[port], int'(record[223:208])), 1);
                    end
                    if (record[193] && cycle - rx_last_credit[port] < STALL_QUIET) begin
                        fail($sformatf("port %0d: a data credit %0d cycles ago, so the stall did not stop the receive FIFO",
                                       port, cycle - rx_last_credit[port]), 1);
                    end
                    if (record[192] && rx_outstanding[port] != 0) begin
                        fail($sformatf("port %0d: %0d beats never credited", port, rx_outstanding[port]), 1);
                    end
                end
                REC_PORT_RATE: begin
                    int port;
                    port = int'(record[247:240]);
                    if (record[192] == 1'b0) begin
                        port_rate_start = cycle;
                        port_rate_beats = beats_sent[port];
                    end else begin
                        real rate;
                        rate = real'(beats_sent[port] - port_rate_beats) / real'(cycle - port_rate_start);
                        $display("INFO port %0d: %0d beats in %0d cycles, %0.3f beats per cycle", port,
                                 beats_sent[port] - port_rate_beats, cycle - port_rate_start, rate);
                        if (rate * 1000.0 < real'(int'(record[223:208])) - 0.001) begin
                            fail($sformatf("port %0d: %0.3f beats per cycle, expected at least %0.3f", port, rate,
                                           real'(int'(record[223:208])) / 1000.0), 1);
                        end
                    end
                end
                REC_PLANE_DELAY: begin
                    for (int j = 0; j < 6; j++) begin
                        plane_delay[j] = int'(record[223:208]);
                    end
                    $display("INFO planes return a credit up to %0d cycles after each cell from cycle %0d",
                             plane_delay[0], cycle);
                end
                REC_CREDITS: begin
                    int port;
                    int start;
                    port = int'(record[247:240]);
                    start = cycle;
                    while (cycle - start < int'(record[223:208])
                           && (beat_credits_held[port] != BEAT_CREDITS
                               || header_credits_held[port] != 3 * HEADER_CREDITS)) begin
                        tick();
                    end
                    $display("INFO port %0d: controller holds %0d of %0d beat credits and %0d of %0d header credits",
                             port, beat_credits_held[port], BEAT_CREDITS, header_credits_held[port],
                             3 * HEADER_CREDITS);
                    if (beat_credits_held[port] != BEAT_CREDITS || header_credits_held[port] != 3 * HEADER_CREDITS) begin
                        fail($sformatf("port %0d: credits not returned within %0d cycles", port,
                                       int'(record[223:208])), 1);
                    end
                end
                REC_MEASURE: begin
                    if (record[240] == 1'b0) begin
                        $display("FIGURE steady_from_ns %0.1f", $realtime);
                        measure_start = cycle;
                        for (int p = 0; p < 6; p++) begin
                            measure_beats[p] = beats_sent[p];
                        end
                    end else begin
                        real lowest;
                        real rate;
                        lowest = 1.0e9;
                        for (int p = 0; p < 6; p++) begin
                            rate = real'(beats_sent[p] - measure_beats[p]) / real'(cycle - measure_start);
                            $display("INFO port %0d: %0d beats in %0d cycles", p, beats_sent[p] - measure_beats[p],
                                     cycle - measure_start);
                            if (rate < lowest) begin
                                lowest = rate;
                            end
                        end
                        $display("FIGURE rx_beats_per_cycle %0.3f", lowest);
                        $display("FIGURE steady_to_ns %0.1f", $realtime);
                        if (lowest * 1000.0 < real'(int'(record[223:208])) - 0.001) begin
                            fail($sformatf("sustained rate %0.3f beats per cycle, expected at least %0.3f", lowest,
                                           real'(int'(record[223:208])) / 1000.0), 1);
                        end
                    end
                end
                REC_LATENCY: begin
                    int worst;
                    int count;
                    worst = 0;
                    count = 0;
                    for (int t = 0; t < MAX_TLPS; t++) begin
                        if (latency[t] >= 0) begin
                            count++;
                            if (latency[t] > worst) begin
                                worst = latency[t];
                            end
                        end
                    end
                    if (record[240]) begin
                        $display("INFO latency_cycles %0d over %0d TLPs", worst, count);
                    end else begin
                        $display("FIGURE latency_cycles %0d", worst);
                    end
                    if (count == 0 || worst > int'(record[223:208])) begin
                        fail($sformatf("latency %0d cycles over %0d TLPs, limit %0d", worst, count,
                                       int'(record[223:208])), 1);
                    end
                end
                REC_SAME_LATENCY: begin
                    int awake;
                    int woken;
                    awake = int'(record[223:208]);
                    woken = int'(record[207:192]);
                    if (latency[awake] < 0 || latency[woken] != latency[awake]) begin
                        fail($sformatf("TLP %0d after idle took %0d cycles, awake TLP %0d took %0d", woken,
                                       latency[woken], awake, latency[awake]));
                    end
                end
                REC_CREDIT_STEP: begin
                    // The last-beat data credit of TLP b against that of TLP a,
                    // and the same for the reference pair c and d: the first
                    // gap must exceed the second by the record's step.
                    int a;
                    int b;
                    int c;
                    int d;
                    int step;
                    a = int'(record[223:208]);
                    b = int'(record[207:192]);
                    c = int'(record[95:80]);
                    d = int'(record[79:64]);
                    step = int'($signed(record[15:0]));
                    if (tlp_credit[a] < 0 || tlp_credit[b] < 0 || tlp_credit[c] < 0 || tlp_credit[d] < 0) begin
                        fail($sformatf("no last-beat data credit seen for TLP %0d, %0d, %0d or %0d", a, b, c, d), 1);
                    end else begin
                        $display("INFO credit of TLP %0d %0d cycles after TLP %0d's, reference TLP %0d %0d cycles after TLP %0d's, step %0d, expected %0d",
                                 b, tlp_credit[b] - tlp_credit[a], a, d, tlp_credit[d] - tlp_credit[c], c,
                                 (tlp_credit[b] - tlp_credit[a]) - (tlp_credit[d] - tlp_credit[c]), step);
                        if ((tlp_credit[b] - tlp_credit[a]) - (tlp_credit[d] - tlp_credit[c]) != step) begin
                            fail($sformatf("credit of TLP %0d %0d cycles after TLP %0d's, reference TLP %0d %0d cycles after TLP %0d's: step %0d, expected %0d",
                                           b, tlp_credit[b] - tlp_credit[a], a, d, tlp_credit[d] - tlp_credit[c], c,
                                           (tlp_credit[b] - tlp_credit[a]) - (tlp_credit[d] - tlp_credit[c]), step), 1);
                        end
                    end
                end
                REC_CREDIT_LOOP: begin
                    int worst;
                    worst = 0;
                    for (int p = 0; p < 6; p++) begin
                        if (credit_loop[p] > worst) begin
                            worst = credit_loop[p];
                        end
                    end
                    $display("INFO credit loop at most %0d cycles from a beat to its data credit", worst);
                    if (worst > int'(record[223:208])) begin
                        fail($sformatf("credit loop %0d cycles, limit %0d", worst, int'(record[223:208])), 1);
                    end
                end
                REC_MARK: begin
                    if (record[240]) begin
                        $display("FIGURE quiet_to_ns %0.1f", $realtime);
                    end else begin
                        $display("FIGURE quiet_from_ns %0.1f", $realtime);
                    end
                end
                REC_GATES_IDLE: begin
                    require_gates_idle(int'(record[223:208]));
                end
                REC_DEPTH: begin
                    int port;
                    port = int'(record[247:240]);
                    if (descriptor_depth[port] == 0) begin
                        fail($sformatf("port %0d: DESCRIPTOR_DEPTH not read before TLP %0d, which depends on it", port,
                                       int'(record[223:208])), 1);
                    end
                    if (descriptor_depth[port] < int'(record[207:192])) begin
                        skip_tlp(port, int'(record[223:208]), descriptor_depth[port]);
                    end
                end
                REC_TAG_STALLS: begin
                    for (int p = 0; p < 6; p++) begin
                        $display("INFO port %0d: %0d cycles of context writes held by rx_tag_ready", p, tag_stalls[p]);
                    end
                end
                REC_CASE: begin
                    close_case();
                    open_case(record_text(record[191:0]), int'(record[247:240]));
                end
                REC_END: begin
                    if (cells_outstanding() != 0 || read_word.size() != 0) begin
                        report_missing();
                    end
                    finish_run();
                end
                default: begin
                    fail($sformatf("unknown record %0d kind %02h", index, kind));
                end
            endcase
        end
        if (!finished) begin
            fail("stimulus ended without an end record");
            finish_run();
        end
    end

    // -----------------------------------------------------------------------
    // Watchdog
    // -----------------------------------------------------------------------
    // The completion run is the longest, about 79,500 cycles, of which
    // 56,250 wait out a completion timeout.
    localparam int WATCHDOG_CYCLES = 100000;

    always @(posedge core_clk) begin
        if (cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
            report_missing();
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
