// ===========================================================================
// seg_rx_stage.sv : receive register, header decode, receive FIFO
// ===========================================================================
module seg_rx_stage (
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
    input  logic [15:0]       tc_map,
    input  logic [7:0]        default_dest,
    input  logic [7:0]        window_enable,
    input  logic [7:0][51:0]  window_base,
    input  logic [7:0][51:0]  window_limit,
    input  logic [7:0][7:0]   window_dest,
    output logic              receive_valid,
    output logic              sop_arrival,
    output logic              head_valid,
    output logic [255:0]      head_data,
    output logic [127:0]      head_hdr,
    output logic              head_eop,
    output logic [1:0]        head_kind,
    output logic              head_has_data,
    output logic [1:0]        head_channel,
    output logic [7:0]        head_dest,
    output logic              head_unrouted,
    output logic              head_too_long,
    output logic [4:0]        head_first_dw,
    output logic [10:0]       head_end_dw,
    output logic [5:0]        head_last_block,
    output logic [12:0]       head_bytes,
    output logic              head_ends_half,
    output logic              head_ends_middle,
    output logic              head_park_first,
    output logic              head_early_sop,
    output logic              head_early_completion,
    output logic              head_early_candidate,
    output logic [7:0]        head_early_tag,
    input  logic              head_pop,
    output logic              busy
);

    localparam int unsigned DECODE_WIDTH = 2 + 1 + 2 + 8 + 1 + 1 + 5 + 11 + 6 + 13 + 1 + 1 + 1 + 1;
    localparam int unsigned ENTRY_WIDTH  = 256 + 128 + 1 + 1 + 2 + DECODE_WIDTH;

    localparam logic [1:0] CLASS_POSTED     = 2'd0;
    localparam logic [1:0] CLASS_NONPOSTED  = 2'd1;
    localparam logic [1:0] CLASS_COMPLETION = 2'd2;

    // ------------------------------------------------------------------------
    // Receive register
    // ------------------------------------------------------------------------
    logic         held_valid;
    logic [255:0] held_data;
    logic [127:0] held_hdr;
    logic         held_sop;
    logic         held_eop;

    always_ff @(posedge receive_clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= rx_valid;
        end
    end

    // Loaded in every cycle and qualified by held_valid, so that no receive
    // port reaches an enable and each meets its register through one gate.
    always_ff @(posedge receive_clk) begin
        held_data <= rx_data;
        held_hdr  <= rx_hdr;
        held_sop  <= rx_sop;
        held_eop  <= rx_eop;
    end

    assign receive_valid = held_valid;
    assign sop_arrival   = held_valid && held_sop;

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------
    // Only a first beat's decode is used downstream. The credit class of the
    // later beats is taken from the register below, because their held_hdr
    // is whatever rx_hdr carried with them.
    logic [1:0]              beat_class;
    logic [DECODE_WIDTH-1:0] held_decode;
    logic [1:0]              decode_kind;
    logic                    decode_has_data;
    logic [1:0]              decode_channel;
    logic [7:0]              decode_dest;
    logic                    decode_unrouted;
    logic                    decode_too_long;
    logic [4:0]              decode_first_dw;
    logic [10:0]             decode_end_dw;
    logic [5:0]              decode_last_block;
    logic [12:0]             decode_bytes;
    logic                    decode_ends_half;
    logic                    decode_ends_middle;
    logic                    decode_park_first;
    logic                    decode_candidate;

    seg_hdr_decode u_hdr_decode (
        .header           (held_hdr),
        .tc_map           (tc_map),
        .default_dest     (default_dest),
        .window_enable    (window_enable),
        .window_base      (window_base),
        .window_limit     (window_limit),
        .window_dest      (window_dest),
        .credit_class     (beat_class),
        .kind             (decode_kind),
        .has_data         (decode_has_data),
        .channel          (decode_channel),
        .dest             (decode_dest),
        .unrouted         (decode_unrouted),
        .too_long         (decode_too_long),
        .first_dw         (decode_first_dw),
        .end_dw           (decode_end_dw),
        .last_block       (decode_last_block),
        .completion_bytes (decode_bytes),
        .ends_half        (decode_ends_half),
        .ends_middle      (decode_ends_middle),
        .park_first       (decode_park_first),
        .candidate        (decode_candidate)
    );

    assign held_decode = {decode_kind, decode_has_data, decode_channel, decode_dest, decode_unrouted,
                          decode_too_long, decode_first_dw, decode_end_dw, decode_last_block, decode_bytes,
                          decode_ends_half, decode_ends_middle, decode_park_first, decode_candidate};

    // ------------------------------------------------------------------------
    // Receive FIFO
    // ------------------------------------------------------------------------
    logic [ENTRY_WIDTH-1:0] entry [8];
    logic [ENTRY_WIDTH-1:0] head_entry;
    logic [2:0]             write_pointer;
    logic [2:0]             read_pointer;
    logic [3:0]             fill;
    logic                   push;
    logic [1:0]             head_class;

    logic [1:0]             tlp_class;
    logic [1:0]             entry_class;

    // Credits keep the FIFO from overflowing, so a beat is never refused.
    assign push = held_valid;

    // credit class of the TLP in progress
    always_ff @(posedge clk) begin
        if (push && held_sop) begin
            tlp_class <= beat_class;
        end
    end

    assign entry_class = held_sop ? beat_class : tlp_class;

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= {held_data, held_hdr, held_sop, held_eop, entry_class, held_decode};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (head_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            fill <= fill + {3'd0, push} - {3'd0, head_pop};
        end
    end

    assign head_entry = entry[read_pointer];
    assign head_valid = (fill != 4'd0);

    // sop and candidate of the head come from the early copy below
    assign head_data        = head_entry[DECODE_WIDTH + 132 +: 256];
    assign head_hdr         = head_entry[DECODE_WIDTH + 4 +: 128];
    assign head_eop         = head_entry[DECODE_WIDTH + 2];
    assign head_class       = head_entry[DECODE_WIDTH +: 2];
    assign head_kind        = head_entry[52 +: 2];
    assign head_has_data    = head_entry[51];
    assign head_channel     = head_entry[49 +: 2];
    assign head_dest        = head_entry[41 +: 8];
    assign head_unrouted    = head_entry[40];
    assign head_too_long    = head_entry[39];
    assign head_first_dw    = head_entry[34 +: 5];
    assign head_end_dw      = head_entry[23 +: 11];
    assign head_last_block  = head_entry[17 +: 6];
    assign head_bytes       = head_entry[4 +: 13];
    assign head_ends_half   = head_entry[3];
    assign head_ends_middle = head_entry[2];
    assign head_park_first  = head_entry[1];

    // ------------------------------------------------------------------------
    // Early copy of the head's control fields
    // ------------------------------------------------------------------------
    // The decode stage starts SRAM reads from these, so they are kept in
    // registers beside the FIFO instead of coming through its read multiplexer.
    logic [ENTRY_WIDTH-1:0] following_entry;
    logic [11:0]            following_control;
    logic [11:0]            held_control;
    logic [11:0]            head_control;
    logic                   head_from_push;

    assign following_entry   = entry[read_pointer + 3'd1];
    assign following_control = {following_entry[DECODE_WIDTH + 3], following_entry[DECODE_WIDTH - 1 -: 2],
                                following_entry[0], following_entry[DECODE_WIDTH + 4 + 72 +: 8]};
    assign held_control      = {held_sop, decode_kind, decode_candidate, held_hdr[79:72]};
    assign head_from_push    = push && (fill == {3'd0, head_pop});

    always_ff @(posedge clk) begin
        if (head_from_push) begin
            head_control <= held_control;
        end else if (head_pop) begin
            head_control <= following_control;
        end
    end

    assign head_early_sop        = head_control[11];
    assign head_early_completion = (head_control[10:9] == 2'd1);
    assign head_early_candidate  = head_control[8];
    assign head_early_tag        = head_control[7:0];

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            rx_cr_ph   <= 1'b0;
            rx_cr_pd   <= 1'b0;
            rx_cr_nph  <= 1'b0;
            rx_cr_npd  <= 1'b0;
            rx_cr_cplh <= 1'b0;
            rx_cr_cpld <= 1'b0;
        end else begin
            rx_cr_pd   <= head_pop && (head_class == CLASS_POSTED);
            rx_cr_npd  <= head_pop && (head_class == CLASS_NONPOSTED);
            rx_cr_cpld <= head_pop && (head_class == CLASS_COMPLETION);
            rx_cr_ph   <= head_pop && head_eop && (head_class == CLASS_POSTED);
            rx_cr_nph  <= head_pop && head_eop && (head_class == CLASS_NONPOSTED);
            rx_cr_cplh <= head_pop && head_eop && (head_class == CLASS_COMPLETION);
        end
    end

    assign busy = held_valid || head_valid || rx_cr_pd || rx_cr_npd || rx_cr_cpld;

endmodule
