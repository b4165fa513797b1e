// ===========================================================================
// seg_cfg_regs.sv : partition registers and drop counters
// ===========================================================================
module seg_cfg_regs #(
    parameter int DESCRIPTOR_DEPTH = 4
) (
    input  logic             clk,
    input  logic             window_clk,
    input  logic             reset,
    input  logic [2:0]       port_id,

    input  logic             cfg_valid,
    input  logic             cfg_write,
    input  logic [11:0]      cfg_addr,
    input  logic [63:0]      cfg_wdata,
    output logic             cfg_rvalid,
    output logic [63:0]      cfg_rdata,

    input  logic             idle,
    input  logic [4:0]       free_count,
    input  logic             drop_tag,
    input  logic             drop_split,
    input  logic             drop_unrouted,
    input  logic             drop_long,

    output logic [15:0]      idle_limit,
    output logic [15:0]      tc_map,
    output logic [7:0]       default_dest,
    output logic [7:0]       window_enable,
    output logic [7:0][51:0] window_base,
    output logic [7:0][51:0] window_limit,
    output logic [7:0][7:0]  window_dest
);

    // ------------------------------------------------------------------
    // Register indices (byte address / 8)
    // ------------------------------------------------------------------
    localparam logic [8:0] INDEX_ID            = 9'h000;
    localparam logic [8:0] INDEX_CONTROL       = 9'h001;
    localparam logic [8:0] INDEX_STATUS        = 9'h002;
    localparam logic [8:0] INDEX_TC_MAP        = 9'h003;
    localparam logic [8:0] INDEX_DEFAULT       = 9'h004;
    localparam logic [8:0] INDEX_WINDOW        = 9'h008;
    localparam logic [8:0] INDEX_DROP_TAG      = 9'h020;
    localparam logic [8:0] INDEX_DROP_SPLIT    = 9'h021;
    localparam logic [8:0] INDEX_DROP_UNROUTED = 9'h022;
    localparam logic [8:0] INDEX_DROP_LONG     = 9'h023;

    localparam logic [7:0] ID_CODE  = 8'h5E;
    localparam logic [7:0] REVISION = 8'd1;

    // ------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------
    logic        request_valid;
    logic        request_write;
    logic [8:0]  request_index;
    logic [63:0] request_data;
    logic        request_idle;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    // The access itself wakes the partition, so STATUS reports the idle
    // state from the cycle in which the access arrived.
    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            request_write <= cfg_write;
            request_index <= cfg_addr[11:3];
            request_idle  <= idle;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid && cfg_write) begin
            request_data <= cfg_wdata;
        end
    end

    logic register_write;
    logic register_read;

    assign register_write = request_valid & request_write;
    assign register_read  = request_valid & ~request_write;

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            idle_limit <= 16'd64;
        end else if (register_write && request_index == INDEX_CONTROL) begin
            idle_limit <= request_data[15:0];
        end
    end

    // The header decode's own controls take the free-running clock, as
    // the address windows below do.
    always_ff @(posedge window_clk) begin
        if (reset) begin
            tc_map       <= 16'hE4E4;
            default_dest <= 8'd0;
        end else if (register_write) begin
            if (request_index == INDEX_TC_MAP) begin
                tc_map <= request_data[15:0];
            end
            if (request_index == INDEX_DEFAULT) begin
                default_dest <= request_data[7:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Address windows
    // ------------------------------------------------------------------
    // The windows take the free-running clock: each is written only by a
    // request held in the request registers, which change only on the
    // unit's own clock, so a write repeated while that clock is stopped
    // writes the same value. Their own write enables gate them in
    // synthesis, and they stay off the unit's gate, which cfg_valid opens
    // in the cycle it arrives and which must therefore sit by the
    // configuration port with a short tree: the header decode needs the
    // windows by the receive FIFO, at the other end of the partition.
    for (genvar window = 0; window < 8; window++) begin : g_window
        localparam logic [8:0] INDEX_BASE  = INDEX_WINDOW + 9'(2 * window);
        localparam logic [8:0] INDEX_LIMIT = INDEX_WINDOW + 9'(2 * window + 1);

        always_ff @(posedge window_clk) begin
            if (reset) begin
                window_enable[window] <= 1'b0;
                window_base[window]   <= 52'd0;
            end else if (register_write && request_index == INDEX_BASE) begin
                window_enable[window] <= request_data[0];
                window_base[window]   <= request_data[63:12];
            end
        end

        always_ff @(posedge window_clk) begin
            if (reset) begin
                window_limit[window] <= 52'd0;
                window_dest[window]  <= 8'd0;
            end else if (register_write && request_index == INDEX_LIMIT) begin
                window_limit[window] <= request_data[63:12];
                window_dest[window]  <= request_data[7:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Drop counters
    // ------------------------------------------------------------------
    logic [31:0] count_tag;
    logic [31:0] count_split;
    logic [31:0] count_unrouted;
    logic [31:0] count_long;

    always_ff @(posedge clk) begin
        if (reset) begin
            count_tag <= 32'd0;
        end else if (drop_tag) begin
            count_tag <= count_tag + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_split <= 32'd0;
        end else if (drop_split) begin
            count_split <= count_split + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_unrouted <= 32'd0;
        end else if (drop_unrouted) begin
            count_unrouted <= count_unrouted + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_long <= 32'd0;
        end else if (drop_long) begin
            count_long <= count_long + 32'd1;
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------
    // STATUS[63:56] is a spare field that reads zero.
    logic [63:0] read_value;

    always_comb begin
        read_value = 64'd0;
        case (request_index)
            INDEX_ID:            read_value = {40'd0, REVISION, 4'(DESCRIPTOR_DEPTH), 1'b0, port_id, ID_CODE};
            INDEX_CONTROL:       read_value = {48'd0, idle_limit};
            INDEX_STATUS:        read_value = {55'd0, free_count, 3'd0, request_idle};
            INDEX_TC_MAP:        read_value = {48'd0, tc_map};
            INDEX_DEFAULT:       read_value = {56'd0, default_dest};
            INDEX_DROP_TAG:      read_value = {32'd0, count_tag};
            INDEX_DROP_SPLIT:    read_value = {32'd0, count_split};
            INDEX_DROP_UNROUTED: read_value = {32'd0, count_unrouted};
            INDEX_DROP_LONG:     read_value = {32'd0, count_long};
            default: begin
                for (int window = 0; window < 8; window++) begin
                    if (request_index == INDEX_WINDOW + 9'(2 * window)) begin
                        read_value = {window_base[window], 11'd0, window_enable[window]};
                    end
                    if (request_index == INDEX_WINDOW + 9'(2 * window + 1)) begin
                        read_value = {window_limit[window], 4'd0, window_dest[window]};
                    end
                end
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Response register, zero outside a response
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_rvalid <= 1'b0;
        end else begin
            cfg_rvalid <= register_read;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_rdata <= 64'd0;
        end else if (register_read || cfg_rvalid) begin
            cfg_rdata <= register_read ? read_value : 64'd0;
        end
    end

endmodule
