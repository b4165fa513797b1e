// ===========================================================================
// seg_hdr_decode.sv : TLP kind, channel, destination and placement
// ===========================================================================
module seg_hdr_decode (
    input  logic [127:0]      header,
    input  logic [15:0]       tc_map,
    input  logic [7:0]        default_dest,
    input  logic [7:0]        window_enable,
    input  logic [7:0][51:0]  window_base,
    input  logic [7:0][51:0]  window_limit,
    input  logic [7:0][7:0]   window_dest,
    output logic [1:0]        credit_class,
    output logic [1:0]        kind,
    output logic              has_data,
    output logic [1:0]        channel,
    output logic [7:0]        dest,
    output logic              unrouted,
    output logic              too_long,
    output logic [4:0]        first_dw,
    output logic [10:0]       end_dw,
    output logic [5:0]        last_block,
    output logic [12:0]       completion_bytes,
    output logic              ends_half,
    output logic              ends_middle,
    output logic              park_first,
    output logic              candidate
);

    localparam logic [1:0] KIND_WRITE       = 2'd0;
    localparam logic [1:0] KIND_COMPLETION  = 2'd1;
    localparam logic [1:0] KIND_OTHER       = 2'd2;
    localparam logic [1:0] CLASS_POSTED     = 2'd0;
    localparam logic [1:0] CLASS_NONPOSTED  = 2'd1;
    localparam logic [1:0] CLASS_COMPLETION = 2'd2;

    logic [2:0]  format;
    logic [4:0]  packet_type;
    logic [2:0]  traffic_class;
    logic [10:0] length;
    logic        is_write;
    logic        is_completion;
    logic        mapped;
    logic [51:0] page;
    logic [4:0]  address_dw;
    logic        route_hit;
    logic [7:0]  route_dest;

    assign format        = header[31:29];
    assign packet_type   = header[28:24];
    assign traffic_class = header[22:20];
    assign length        = (header[9:0] == 10'd0) ? 11'd1024 : {1'b0, header[9:0]};
    assign has_data      = format[1];

    assign is_write      = (packet_type == 5'b00000) && (format[2:1] == 2'b01);
    assign is_completion = (packet_type == 5'b01010) || (packet_type == 5'b01011);

    always_comb begin
        if (is_write) begin
            kind         = KIND_WRITE;
            credit_class = CLASS_POSTED;
        end else if (is_completion) begin
            kind         = KIND_COMPLETION;
            credit_class = CLASS_COMPLETION;
        end else begin
            kind         = KIND_OTHER;
            credit_class = (packet_type[4:3] == 2'b10) ? CLASS_POSTED : CLASS_NONPOSTED;
        end
    end

    assign channel = tc_map[{traffic_class, 1'b0} +: 2];

    // ------------------------------------------------------------------------
    // Destination of requests
    // ------------------------------------------------------------------------
    assign page       = format[0] ? {header[95:64], header[127:108]} : {32'd0, header[95:76]};
    assign address_dw = format[0] ? header[102:98] : header[70:66];

    seg_addr_map u_addr_map (
        .page          (page),
        .window_enable (window_enable),
        .window_base   (window_base),
        .window_limit  (window_limit),
        .window_dest   (window_dest),
        .hit           (route_hit),
        .dest          (route_dest)
    );

    assign mapped   = is_write || (!is_completion && ((packet_type == 5'b00000)
                   || (packet_type == 5'b00001) || (packet_type == 5'b00010)));
    assign dest     = mapped ? route_dest : default_dest;
    assign unrouted = mapped && !route_hit;
    assign too_long = !is_write && !is_completion && has_data && (length > 11'd32);

    // ------------------------------------------------------------------------
    // Completion bytes
    // ------------------------------------------------------------------------
    // Both outcomes of the Byte Count clip are formed beside the compare, so
    // that the sums behind it do not wait for it.
    logic [6:0]  lower_address;
    logic [11:0] byte_count_field;
    logic [12:0] byte_count;
    logic [12:0] payload_bytes;
    logic        clipped;
    logic [6:0]  clipped_end;
    logic [6:0]  full_end;
    logic [6:0]  end_offset;
    logic [10:0] clipped_end_dw;
    logic [10:0] full_end_dw;
    logic [13:0] clipped_span;
    logic [13:0] clipped_last;
    logic [10:0] full_last;
    logic [10:0] write_last;

    assign lower_address    = header[70:64];
    assign byte_count_field = header[43:32];
    assign byte_count       = (byte_count_field == 12'd0) ? 13'd4096 : {1'b0, byte_count_field};
    assign payload_bytes    = {length, 2'b00} - {11'd0, lower_address[1:0]};
    assign clipped          = ({1'b0, byte_count} + {12'd0, lower_address[1:0]}) < {1'b0, length, 2'b00};
    assign completion_bytes = clipped ? byte_count : payload_bytes;

    assign clipped_end = lower_address + byte_count[6:0];
    assign full_end    = {lower_address[6:2], 2'b00} + {length[4:0], 2'b00};
    assign end_offset  = clipped ? clipped_end : full_end;
    assign ends_half   = (end_offset[5:0] == 6'd0);
    assign ends_middle = (end_offset == 7'd64);
    assign park_first  = ends_middle && !lower_address[6] && (clipped ? (byte_count <= 13'd64) : (length <= 11'd16));
    assign candidate   = is_completion && has_data && (lower_address == 7'd64);

    assign clipped_span   = {7'd0, lower_address} + {1'b0, byte_count} + 14'd3;
    assign clipped_end_dw = 11'(clipped_span >> 2);
    assign full_end_dw    = {6'd0, lower_address[6:2]} + length;
    assign clipped_last   = {7'd0, lower_address} + {1'b0, byte_count} - 14'd1;
    assign full_last      = {6'd0, lower_address[6:2]} + length - 11'd1;
    assign write_last     = {6'd0, address_dw} + length - 11'd1;

    // ------------------------------------------------------------------------
    // Placement on the block grid
    // ------------------------------------------------------------------------
    always_comb begin
        if (!has_data) begin
            first_dw   = 5'd0;
            end_dw     = 11'd0;
            last_block = 6'd0;
        end else if (is_write) begin
            first_dw   = address_dw;
            end_dw     = {6'd0, address_dw} + length;
            last_block = 6'(write_last >> 5);
        end else if (is_completion) begin
            first_dw   = lower_address[6:2];
            end_dw     = clipped ? clipped_end_dw : full_end_dw;
            last_block = clipped ? 6'(clipped_last >> 7) : 6'(full_last >> 5);
        end else begin
            first_dw   = 5'd0;
            end_dw     = length;
            last_block = 6'd0;
        end
    end

endmodule
