// ===========================================================================
// seg_cfg_decode.sv : configuration link decoder and top registers
// ===========================================================================
module seg_cfg_decode (
    input  logic             clk,
    input  logic             reset,

    input  logic [63:0]      link_rx_data,
    input  logic             link_rx_valid,
    input  logic             link_rx_sop,
    output logic [63:0]      link_tx_data,
    output logic             link_tx_valid,
    output logic             link_tx_sop,

    output logic [5:0]       bus_select,
    output logic             bus_write,
    output logic [11:0]      bus_addr,
    output logic [63:0]      bus_wdata,
    input  logic [5:0]       bus_rvalid,
    input  logic [5:0][63:0] bus_rdata,

    input  logic [5:0][15:0] plane_credit
);

    localparam logic [3:0] OP_READ     = 4'd1;
    localparam logic [3:0] OP_WRITE    = 4'd2;
    localparam logic [3:0] OP_RESPONSE = 4'd3;
    localparam logic [3:0] TARGET_TOP  = 4'd8;
    localparam int         QUEUE_DEPTH = 4;

    // -----------------------------------------------------------------------
    // Link input registers
    // -----------------------------------------------------------------------
    logic        word_valid;
    logic        word_sop;
    logic [63:0] word;

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= link_rx_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (link_rx_valid) begin
            word_sop <= link_rx_sop;
            word     <= link_rx_data;
        end
    end

    // -----------------------------------------------------------------------
    // Packet parser
    // -----------------------------------------------------------------------
    typedef enum logic [1:0] {
        EXPECT_HEAD,
        EXPECT_DATA,
        SKIP_DATA
    } parse_state_t;

    parse_state_t parse_state;
    logic [2:0]   queue_count;
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;

    logic [3:0] head_op;
    logic [3:0] head_target;
    logic       head_is_read;
    logic       head_is_write;
    logic       head_target_known;
    logic       head_wanted;
    logic       queue_full;
    logic       head_word;
    logic       data_word;
    logic       store_head;
    logic       store_data;
    logic       commit;
    logic       overflow;
    logic       discard;

    assign head_op           = word[51:48];
    assign head_target       = word[55:52];
    assign head_is_read      = head_op == OP_READ;
    assign head_is_write     = head_op == OP_WRITE;
    assign head_target_known = head_target < 4'd6 || head_target == TARGET_TOP;
    assign head_wanted       = head_is_read || (head_is_write && head_target_known);
    assign queue_full        = queue_count == 3'(QUEUE_DEPTH);

    // A word with sop always starts a packet, which drops a write still
    // waiting for its data word
    assign head_word  = word_valid && word_sop;
    assign data_word  = word_valid && !word_sop && parse_state == EXPECT_DATA;
    assign discard    = word_valid && !word_sop && parse_state == EXPECT_HEAD;
    assign overflow   = head_word && head_wanted && queue_full;
    assign store_head = head_word && head_wanted && !queue_full;
    assign store_data = data_word;
    assign commit     = (store_head && head_is_read) || store_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            parse_state <= EXPECT_HEAD;
        end else if (head_word) begin
            if (head_is_write && store_head) begin
                parse_state <= EXPECT_DATA;
            end else if (head_is_write) begin
                parse_state <= SKIP_DATA;
            end else begin
                parse_state <= EXPECT_HEAD;
            end
        end else if (word_valid) begin
            parse_state <= EXPECT_HEAD;
        end
    end

    // -----------------------------------------------------------------------
    // Packet queue
    // -----------------------------------------------------------------------
    // Word 0 is kept without its op field, which the response replaces
    logic [QUEUE_DEPTH-1:0]       slot_write;
    logic [QUEUE_DEPTH-1:0][59:0] slot_head;
    logic [QUEUE_DEPTH-1:0][63:0] slot_data;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
            if (store_head && write_pointer == 2'(slot)) begin
                slot_write[slot] <= head_is_write;
                slot_head[slot]  <= {word[63:52], word[47:0]};
            end
            if (store_data && write_pointer == 2'(slot)) begin
                slot_data[slot] <= word;
            end
        end
    end

    logic pop;

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count   <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (commit) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (commit && !pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (pop && !commit) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Access server
    // -----------------------------------------------------------------------
    // A read holds the server for four cycles: the bus cycle, two cycles of
    // partition read latency, and the cycle that takes the read data.
    logic        pop_write;
    logic [59:0] pop_head;
    logic [63:0] pop_data;
    logic [3:0]  pop_target;
    logic [2:0]  read_stage;
    logic        top_read;
    logic [59:0] response_head;

    assign pop_write  = slot_write[read_pointer];
    assign pop_head   = slot_head[read_pointer];
    assign pop_data   = slot_data[read_pointer];
    assign pop_target = pop_head[51:48];
    assign pop        = queue_count != 3'd0 && read_stage == 3'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            bus_select <= '0;
            read_stage <= '0;
        end else begin
            for (int port = 0; port < 6; port++) begin
                bus_select[port] <= pop && pop_target == 4'(port);
            end
            read_stage <= {read_stage[1:0], pop && !pop_write};
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            bus_write <= pop_write;
            bus_addr  <= pop_head[11:0];
            top_read  <= !pop_write && pop_target == TARGET_TOP;
        end
        if (pop && pop_write) begin
            bus_wdata <= pop_data;
        end
        if (pop && !pop_write) begin
            response_head <= pop_head;
        end
    end

    // -----------------------------------------------------------------------
    // Top registers
    // -----------------------------------------------------------------------
    // Reset joins the counters' load enables so that they can be clock gated
    logic [15:0] overflow_count;
    logic [15:0] discard_count;

    always_ff @(posedge clk) begin
        if (reset || overflow) begin
            overflow_count <= reset ? '0 : overflow_count + 16'd1;
        end
        if (reset || discard) begin
            discard_count <= reset ? '0 : discard_count + 16'd1;
        end
    end

    logic [63:0] top_rdata;

    always_comb begin
        top_rdata = '0;
        case (bus_addr[11:3])
            9'h000:  top_rdata = 64'h0000_0000_0001_005C;
            9'h001:  top_rdata = {32'd0, discard_count, overflow_count};
            9'h002:  top_rdata = {48'd0, plane_credit[0]};
            9'h003:  top_rdata = {48'd0, plane_credit[1]};
            9'h004:  top_rdata = {48'd0, plane_credit[2]};
            9'h005:  top_rdata = {48'd0, plane_credit[3]};
            9'h006:  top_rdata = {48'd0, plane_credit[4]};
            9'h007:  top_rdata = {48'd0, plane_credit[5]};
            default: top_rdata = '0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Read response
    // -----------------------------------------------------------------------
    // Read data is taken only with rvalid, and a read of an unknown target
    // selects no partition, so its response carries zero
    logic [63:0] read_data;

    always_comb begin
        read_data = top_read ? top_rdata : '0;
        for (int port = 0; port < 6; port++) begin
            if (bus_rvalid[port]) begin
                read_data = read_data | bus_rdata[port];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            link_tx_valid <= 1'b0;
            link_tx_sop   <= 1'b0;
        end else begin
            link_tx_valid <= read_stage[1] || read_stage[2];
            link_tx_sop   <= read_stage[1];
        end
    end

    // The data register clears once after a response, so the link rests
    // at zero
    always_ff @(posedge clk) begin
        if (reset) begin
            link_tx_data <= '0;
        end else if (read_stage[1]) begin
            link_tx_data <= {response_head[59:48], OP_RESPONSE, response_head[47:0]};
        end else if (read_stage[2]) begin
            link_tx_data <= read_data;
        end else if (link_tx_valid) begin
            link_tx_data <= '0;
        end
    end

endmodule
