// ===========================================================================
// seg_issue.sv : issue decision, cell buffer read and cell port
// ===========================================================================
module seg_issue (
    input  logic             clk,
    input  logic             reset,
    input  logic [2:0]       port_id,

    input  logic [3:0]       posted_valid,
    input  logic [3:0][3:0]  posted_slot,
    output logic [3:0]       posted_dequeue,
    input  logic [3:0]       completion_valid,
    input  logic [3:0][3:0]  completion_slot,
    input  logic [3:0][7:0]  completion_stamp,
    input  logic [3:0]       completion_ro,
    output logic [3:0]       completion_dequeue,

    output logic [3:0]       table_slot,
    input  logic [127:0]     table_header,
    input  logic [7:0]       table_dest,
    input  logic             table_first,
    input  logic             table_last,
    input  logic [4:0]       table_dw_offset,
    input  logic [5:0]       table_dw_count,
    input  logic [1:0]       table_kind,

    output logic             read,
    output logic [3:0]       read_slot,
    output logic [1:0]       read_beat,
    input  logic [255:0]     read_data,

    output logic             release_valid,
    output logic [3:0]       release_slot,

    output logic [255:0]     cell_data,
    output logic [63:0]      cell_hdr,
    output logic             cell_valid,
    output logic             cell_pending,
    input  logic             cell_ready
);

    // ------------------------------------------------------------------
    // Per-channel issue decision
    // ------------------------------------------------------------------
    logic [3:0][7:0]  posted_issue_count;
    logic [3:0][11:0] sequence_number;
    logic [3:0]       posted_issued_last;
    logic [3:0][7:0]  stamp_distance;
    logic [3:0]       completion_go;
    logic [3:0]       completion_turn;
    logic [3:0]       request;

    // A posted cell younger than the head completion can take its turn
    // first and push the count past the stamp, so the sign of the
    // difference decides, not equality. When both heads may issue, the
    // class that did not issue last goes.
    for (genvar channel = 0; channel < 4; channel++) begin : g_decide
        assign stamp_distance[channel]  = posted_issue_count[channel] - completion_stamp[channel];
        assign completion_go[channel]   = completion_valid[channel]
                                        & (completion_ro[channel] | ~stamp_distance[channel][7]);
        assign completion_turn[channel] = completion_go[channel]
                                        & (~posted_valid[channel] | posted_issued_last[channel]);
        assign request[channel]         = completion_go[channel] | posted_valid[channel];
    end

    // ------------------------------------------------------------------
    // Round robin over channels
    // ------------------------------------------------------------------
    logic [1:0] priority_channel;
    logic [1:0] chosen;
    logic       chosen_class;

    always_comb begin
        chosen = priority_channel;
        for (int offset = 3; offset >= 0; offset--) begin
            if (request[2'(priority_channel + 2'(offset))]) begin
                chosen = 2'(priority_channel + 2'(offset));
            end
        end
    end

    assign chosen_class = completion_turn[chosen];

    // ------------------------------------------------------------------
    // Pipeline state
    // ------------------------------------------------------------------
    // issued cell waiting for the read stage
    logic        next_valid;
    logic [3:0]  next_slot;
    logic [1:0]  next_channel;
    logic        next_class;
    logic [11:0] next_sequence;

    // read stage, one cell buffer address a cycle
    logic        read_valid;
    logic [3:0]  read_stage_slot;
    logic [1:0]  read_stage_beat;
    logic [1:0]  read_channel;
    logic        read_class;
    logic [11:0] read_sequence;

    // data stage, read data and the beat's cell header
    logic        data_valid;
    logic [1:0]  data_beat;
    logic [3:0]  data_slot;
    logic [63:0] data_hdr;

    // output stage
    logic        output_valid;
    logic [1:0]  output_beat;
    logic [3:0]  output_slot;

    logic        hold;
    logic        read_load;
    logic        issue;
    logic        next_valid_new;
    logic        read_valid_new;
    logic [1:0]  read_beat_new;

    // Beat 0 waits for cell_ready, and the read of beat 2 waits with it.
    // While beat 0 waits, the data stage holds beat 1 and the read stage
    // beat 2, so one hold stops the whole pipeline. The read stage is then
    // never at beat 3, so read_load leaves out cell_ready to keep the input
    // off the issue path.
    assign hold      = cell_valid & ~cell_ready;
    assign read_load = ~read_valid | read_stage_beat == 2'd3;
    assign issue     = (|request) & (~next_valid | read_load);

    assign next_valid_new = (next_valid & ~read_load) | (issue & (next_valid == read_load));
    assign read_valid_new = read_load ? (next_valid | issue) : read_valid;
    assign read_beat_new  = read_load ? 2'd0 : read_stage_beat + {1'b0, ~hold};

    // ------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------
    always_comb begin
        posted_dequeue     = 4'd0;
        completion_dequeue = 4'd0;
        if (issue) begin
            if (chosen_class) begin
                completion_dequeue[chosen] = 1'b1;
            end else begin
                posted_dequeue[chosen] = 1'b1;
            end
        end
    end

    logic [3:0]  issue_slot;
    logic [11:0] issue_sequence;

    assign issue_slot     = chosen_class ? completion_slot[chosen] : posted_slot[chosen];
    assign issue_sequence = sequence_number[chosen];

    always_ff @(posedge clk) begin
        if (reset) begin
            priority_channel <= 2'd0;
        end else if (issue) begin
            priority_channel <= chosen + 2'd1;
        end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : g_count
        always_ff @(posedge clk) begin
            if (reset) begin
                posted_issue_count[channel] <= 8'd0;
            end else if (posted_dequeue[channel]) begin
                posted_issue_count[channel] <= posted_issue_count[channel] + 8'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                posted_issued_last[channel] <= 1'b1;
            end else if (posted_dequeue[channel] || completion_dequeue[channel]) begin
                posted_issued_last[channel] <= posted_dequeue[channel];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                sequence_number[channel] <= 12'd0;
            end else if (posted_dequeue[channel] || completion_dequeue[channel]) begin
                sequence_number[channel] <= sequence_number[channel] + 12'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Next cell
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else begin
            next_valid <= next_valid_new;
        end
    end

    always_ff @(posedge clk) begin
        if (issue && next_valid == read_load) begin
            next_slot     <= issue_slot;
            next_channel  <= chosen;
            next_class    <= chosen_class;
            next_sequence <= issue_sequence;
        end
    end

    // ------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid      <= 1'b0;
            read_stage_beat <= 2'd0;
        end else begin
            read_valid      <= read_valid_new;
            read_stage_beat <= read_beat_new;
        end
    end

    always_ff @(posedge clk) begin
        if (read_load && next_valid) begin
            read_stage_slot <= next_slot;
            read_channel    <= next_channel;
            read_class      <= next_class;
            read_sequence   <= next_sequence;
        end else if (read_load && issue) begin
            read_stage_slot <= issue_slot;
            read_channel    <= chosen;
            read_class      <= chosen_class;
            read_sequence   <= issue_sequence;
        end
    end

    assign read      = read_valid & ~hold;
    assign read_slot = read_stage_slot;
    assign read_beat = read_stage_beat;

    // ------------------------------------------------------------------
    // Cell header of the beat being read
    // ------------------------------------------------------------------
    logic [63:0] routing_word;
    logic [63:0] beat_hdr;

    assign table_slot = read_stage_slot;

    assign routing_word = {23'd0,
                           table_kind,
                           table_dw_count,
                           table_dw_offset,
                           read_sequence,
                           table_last,
                           table_first,
                           read_class,
                           read_channel,
                           port_id,
                           table_dest};

    always_comb begin
        case (read_stage_beat)
            2'd0:    beat_hdr = routing_word;
            2'd1:    beat_hdr = table_header[63:0];
            2'd2:    beat_hdr = table_header[127:64];
            default: beat_hdr = 64'd0;
        endcase
    end

    // ------------------------------------------------------------------
    // Data stage
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            data_valid <= 1'b0;
        end else if (!hold) begin
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid && !hold) begin
            data_beat <= read_stage_beat;
            data_slot <= read_stage_slot;
            data_hdr  <= beat_hdr;
        end
    end

    // ------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------
    logic pending_new;

    always_ff @(posedge clk) begin
        if (reset) begin
            output_valid <= 1'b0;
            cell_valid   <= 1'b0;
        end else if (!hold) begin
            output_valid <= data_valid;
            cell_valid   <= data_valid & (data_beat == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (data_valid && !hold) begin
            output_beat <= data_beat;
            output_slot <= data_slot;
            cell_data   <= read_data;
            cell_hdr    <= data_hdr;
        end
    end

    // cell_pending promises that the next beat 0 follows beat 3 at once.
    // During beat 1 that cell is in the next register, during beat 2 in the
    // read stage at beat 0 and during beat 3 in the data stage at beat 0. A
    // cell issued later waits without it and leaves a one-cycle gap.
    assign pending_new = ~hold
                       & data_valid
                       & (((data_beat == 2'd1) & next_valid_new)
                          | ((data_beat == 2'd2) & read_valid_new & (read_beat_new == 2'd0))
                          | ((data_beat == 2'd3) & read_valid & (read_stage_beat == 2'd0)));

    always_ff @(posedge clk) begin
        if (reset) begin
            cell_pending <= 1'b0;
        end else begin
            cell_pending <= pending_new;
        end
    end

    // ------------------------------------------------------------------
    // Slot release after beat 3
    // ------------------------------------------------------------------
    assign release_valid = output_valid & (output_beat == 2'd3);
    assign release_slot  = output_slot;

endmodule
