// ===========================================================================
// fourstate_tb.sv : four-state check of seg_cluster control outputs
// ===========================================================================
`timescale 1ns / 1ps

module fourstate_tb;

    logic         core_clk = 1'b0;
    logic         aux_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         aux_rst_n = 1'b0;
    logic [255:0] rx_data [0:5];
    logic [127:0] rx_hdr [0:5];
    logic         rx_valid [0:5];
    logic         rx_sop [0:5];
    logic         rx_eop [0:5];
    wire  [5:0]   credit [0:5];
    logic         tag_valid [0:5];
    logic [7:0]   tag_id [0:5];
    logic [63:0]  tag_context [0:5];
    wire          tag_ready [0:5];
    wire  [255:0] fab_data [0:5];
    wire  [63:0]  fab_hdr [0:5];
    wire          fab_valid [0:5];
    wire          fab_sop [0:5];
    logic         fab_credit [0:5];
    logic [63:0]  cfg_rx_data = '0;
    logic         cfg_rx_valid = 1'b0;
    logic         cfg_rx_sop = 1'b0;
    wire  [63:0]  cfg_tx_data;
    wire          cfg_tx_valid;
    wire          cfg_tx_sop;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [8:0]   scan_in = '0;
    wire  [8:0]   scan_out;
    integer       since = 0;
    integer       unknown = 0;
    integer       cells = 0;
    integer       responses = 0;

    always #0.4445 core_clk = ~core_clk;
    always #5.0 aux_clk = ~aux_clk;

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
        .rx0_cr_ph         (credit[0][0]),
        .rx0_cr_pd         (credit[0][1]),
        .rx0_cr_nph        (credit[0][2]),
        .rx0_cr_npd        (credit[0][3]),
        .rx0_cr_cplh       (credit[0][4]),
        .rx0_cr_cpld       (credit[0][5]),
        .rx0_tag_valid     (tag_valid[0]),
        .rx0_tag_id        (tag_id[0]),
        .rx0_tag_context   (tag_context[0]),
        .rx0_tag_ready     (tag_ready[0]),
        .rx1_data          (rx_data[1]),
        .rx1_hdr           (rx_hdr[1]),
        .rx1_valid         (rx_valid[1]),
        .rx1_sop           (rx_sop[1]),
        .rx1_eop           (rx_eop[1]),
        .rx1_cr_ph         (credit[1][0]),
        .rx1_cr_pd         (credit[1][1]),
        .rx1_cr_nph        (credit[1][2]),
        .rx1_cr_npd        (credit[1][3]),
        .rx1_cr_cplh       (credit[1][4]),
        .rx1_cr_cpld       (credit[1][5]),
        .rx1_tag_valid     (tag_valid[1]),
        .rx1_tag_id        (tag_id[1]),
        .rx1_tag_context   (tag_context[1]),
        .rx1_tag_ready     (tag_ready[1]),
        .rx2_data          (rx_data[2]),
        .rx2_hdr           (rx_hdr[2]),
        .rx2_valid         (rx_valid[2]),
        .rx2_sop           (rx_sop[2]),
        .rx2_eop           (rx_eop[2]),
        .rx2_cr_ph         (credit[2][0]),
        .rx2_cr_pd         (credit[2][1]),
        .rx2_cr_nph        (credit[2][2]),
        .rx2_cr_npd        (credit[2][3]),
        .rx2_cr_cplh       (credit[2][4]),
        .rx2_cr_cpld       (credit[2][5]),
        .rx2_tag_valid     (tag_valid[2]),
        .rx2_tag_id        (tag_id[2]),
        .rx2_tag_context   (tag_context[2]),
        .rx2_tag_ready     (tag_ready[2]),
        .rx3_data          (rx_data[3]),
        .rx3_hdr           (rx_hdr[3]),
        .rx3_valid         (rx_valid[3]),
        .rx3_sop           (rx_sop[3]),
        .rx3_eop           (rx_eop[3]),
        .rx3_cr_ph         (credit[3][0]),
        .rx3_cr_pd         (credit[3][1]),
        .rx3_cr_nph        (credit[3][2]),
        .rx3_cr_npd        (credit[3][3]),
        .rx3_cr_cplh       (credit[3][4]),
        .rx3_cr_cpld       (credit[3][5]),
        .rx3_tag_valid     (tag_valid[3]),
        .rx3_tag_id        (tag_id[3]),
        .rx3_tag_context   (tag_context[3]),
        .rx3_tag_ready     (tag_ready[3]),
        .rx4_data          (rx_data[4]),
        .rx4_hdr           (rx_hdr[4]),
        .rx4_valid         (rx_valid[4]),
        .rx4_sop           (rx_sop[4]),
        .rx4_eop           (rx_eop[4]),
        .rx4_cr_ph         (credit[4][0]),
        .rx4_cr_pd         (credit[4][1]),
        .rx4_cr_nph        (credit[4][2]),
        .rx4_cr_npd        (credit[4][3]),
        .rx4_cr_cplh       (credit[4][4]),
        .rx4_cr_cpld       (credit[4][5]),
        .rx4_tag_valid     (tag_valid[4]),
        .rx4_tag_id        (tag_id[4]),
        .rx4_tag_context   (tag_context[4]),
        .rx4_tag_ready     (tag_ready[4]),
        .rx5_data          (rx_data[5]),
        .rx5_hdr           (rx_hdr[5]),
        .rx5_valid         (rx_valid[5]),
        .rx5_sop           (rx_sop[5]),
        .rx5_eop           (rx_eop[5]),
        .rx5_cr_ph         (credit[5][0]),
        .rx5_cr_pd         (credit[5][1]),
        .rx5_cr_nph        (credit[5][2]),
        .rx5_cr_npd        (credit[5][3]),
        .rx5_cr_cplh       (credit[5][4]),
        .rx5_cr_cpld       (credit[5][5]),
        .rx5_tag_valid     (tag_valid[5]),
        .rx5_tag_id        (tag_id[5]),
        .rx5_tag_context   (tag_context[5]),
        .rx5_tag_ready     (tag_ready[5]),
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

    // inputs known from time zero
    initial begin
        for (int k = 0; k < 6; k++) begin
            rx_data[k] = '0;
            rx_hdr[k] = '0;
            rx_valid[k] = 1'b0;
            rx_sop[k] = 1'b0;
            rx_eop[k] = 1'b0;
            tag_valid[k] = 1'b0;
            tag_id[k] = '0;
            tag_context[k] = '0;
            fab_credit[k] = 1'b0;
        end
    end

    // resets, then a little traffic so that every control path moves
    initial begin
        repeat (12) @(posedge core_clk);
        #0.05;
        aux_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        #0.05;
        for (int k = 0; k < 6; k++) begin
            fab_credit[k] = 1'b1;
            tag_valid[k] = 1'b1;
            tag_id[k] = 8'(k);
            tag_context[k] = 64'h0000_0000_0000_4011;
        end
        @(posedge core_clk);
        #0.05;
        for (int k = 0; k < 6; k++) begin
            tag_valid[k] = 1'b0;
        end
        repeat (3) @(posedge core_clk);
        #0.05;
        for (int k = 0; k < 6; k++) begin
            fab_credit[k] = 1'b0;
            rx_valid[k] = 1'b1;
            rx_sop[k] = 1'b1;
            rx_eop[k] = 1'b1;
            rx_hdr[k] = 128'h0000_0000_0000_0000_0100_007F_3400_0000;
        end
        cfg_rx_valid = 1'b1;
        cfg_rx_sop = 1'b1;
        cfg_rx_data = 64'h0081_0000_0000_0000;
        @(posedge core_clk);
        #0.05;
        for (int k = 0; k < 6; k++) begin
            rx_valid[k] = 1'b0;
            rx_sop[k] = 1'b0;
            rx_eop[k] = 1'b0;
        end
        cfg_rx_valid = 1'b0;
        cfg_rx_sop = 1'b0;
        cfg_rx_data = '0;
        repeat (400) @(posedge core_clk);
        if (cells != 6) begin
            $display("ERROR: %0d cells seen, 6 expected", cells);
            unknown = unknown + 1;
        end
        if (responses != 1) begin
            $display("ERROR: %0d configuration responses seen, 1 expected", responses);
            unknown = unknown + 1;
        end
        if (unknown == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

    // every control output is known from the first edge after reset
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            since = since + 1;
        end
        if (since >= 1) begin
            for (int k = 0; k < 6; k++) begin
                if ((^{credit[k], tag_ready[k], fab_valid[k], fab_sop[k]}) === 1'bx) begin
                    if (unknown < 20) begin
                        $display("ERROR cycle %0d: unknown control output on port or plane %0d: credits %b tag_ready %b valid %b sop %b",
                                 since, k, credit[k], tag_ready[k], fab_valid[k], fab_sop[k]);
                    end
                    unknown = unknown + 1;
                end
                if (fab_valid[k] === 1'b1 && fab_sop[k] === 1'b1) begin
                    cells = cells + 1;
                end
            end
            if ((^{cfg_tx_valid, cfg_tx_sop}) === 1'bx) begin
                if (unknown < 20) begin
                    $display("ERROR cycle %0d: unknown cfg_tx_valid or cfg_tx_sop", since);
                end
                unknown = unknown + 1;
            end
            if (cfg_tx_valid === 1'b1 && cfg_tx_sop === 1'b1) begin
                responses = responses + 1;
            end
        end
    end

endmodule
