// ===========================================================================
// seg_realigner.sv : doubleword rotation and residue merge
// ===========================================================================
module seg_realigner (
    input  logic         clk,
    input  logic         reset,

    // segmenter
    output logic         stage1_ready,
    input  logic         emit,
    input  logic         consume,
    input  logic [255:0] beat_data,
    input  logic [2:0]   rotate,
    input  logic [7:0]   lane_valid,
    input  logic         emit_kill,
    input  logic         emit_park,
    input  logic         emit_discard,
    input  logic         emit_merge,
    input  logic [1:0]   emit_beat,
    input  logic [7:0]   emit_tag,
    input  logic [1:0]   emit_channel,
    input  logic         emit_class,
    input  logic [7:0]   emit_dest,
    input  logic         emit_first,
    input  logic         emit_last,
    input  logic [4:0]   emit_dw_offset,
    input  logic [5:0]   emit_dw_count,
    input  logic [1:0]   emit_kind,
    input  logic [127:0] emit_header,
    input  logic         emit_ro,
    input  logic         emit_ido,
    input  logic [15:0]  emit_id,

    // residue store
    input  logic [511:0] residue_data,
    output logic         merge_done,
    output logic         stage1_park,
    output logic         stage2_park,
    output logic [7:0]   stage1_park_tag,
    output logic [7:0]   stage2_park_tag,
    input  logic         stage1_discard_set,
    input  logic         stage2_discard_set,
    output logic         park_valid,
    output logic         park_half,
    output logic [255:0] park_data,
    input  logic         park_ready,

    // cell-buffer write port
    output logic         cell_write_valid,
    input  logic         cell_write_ready,
    output logic [1:0]   cell_write_beat,
    output logic [255:0] cell_write_data,
    output logic [1:0]   cell_write_channel,
    output logic         cell_write_class,
    output logic [7:0]   cell_write_dest,
    output logic         cell_write_first,
    output logic         cell_write_last,
    output logic [4:0]   cell_write_dw_offset,
    output logic [5:0]   cell_write_dw_count,
    output logic [1:0]   cell_write_kind,
    output logic [127:0] cell_write_tlp_header,
    output logic         cell_write_ro,
    output logic         cell_write_ido,
    output logic [15:0]  cell_write_id,
    output logic         busy
);

    localparam int unsigned DESCRIPTOR_WIDTH = 2 + 1 + 8 + 1 + 1 + 5 + 6 + 2 + 128 + 1 + 1 + 16;

    logic [DESCRIPTOR_WIDTH-1:0] emit_descriptor;

    assign emit_descriptor = {emit_channel, emit_class, emit_dest, emit_first, emit_last, emit_dw_offset,
                              emit_dw_count, emit_kind, emit_header, emit_ro, emit_ido, emit_id};

    // ------------------------------------------------------------------------
    // Carry of the previous input beat
    // ------------------------------------------------------------------------
    logic [255:0] carry;
    logic [511:0] window;
    logic [255:0] rotated;
    logic [255:0] masked;

    always_ff @(posedge clk) begin
        if (consume) begin
            carry <= beat_data;
        end
    end

    // lane l takes input lane l - rotate, or carry lane l + 8 - rotate
    assign window  = {beat_data, carry};
    assign rotated = window[{4'd8 - {1'b0, rotate}, 5'd0} +: 256];

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            masked[32*l +: 32] = lane_valid[l] ? rotated[32*l +: 32] : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------
    logic                        stage1_valid;
    logic [255:0]                stage1_data;
    logic                        stage1_park_beat;
    logic                        stage1_discard;
    logic                        stage1_merge;
    logic [1:0]                  stage1_beat;
    logic [7:0]                  stage1_tag;
    logic [DESCRIPTOR_WIDTH-1:0] stage1_descriptor;
    logic                        stage1_move;

    logic                        stage2_valid;
    logic [255:0]                stage2_data;
    logic                        stage2_park_beat;
    logic                        stage2_discard;
    logic [1:0]                  stage2_beat;
    logic [7:0]                  stage2_tag;
    logic [DESCRIPTOR_WIDTH-1:0] stage2_descriptor;
    logic                        stage2_leave;
    logic                        stage2_open;

    assign stage2_leave = stage2_valid && (stage2_park_beat ? park_ready : cell_write_ready);
    assign stage2_open  = !stage2_valid || stage2_leave;
    assign stage1_ready = !stage1_valid || stage2_open;
    assign stage1_move  = stage1_valid && stage2_open;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
        end else if (stage1_ready) begin
            stage1_valid <= emit && !emit_kill;
        end
    end

    // A park beat marked discarded belongs to a request that a context write
    // of its tag has ended. Its lower beat takes no buffer entry, and no
    // later completion waits for it.
    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_discard <= 1'b0;
        end else if (emit && stage1_ready) begin
            stage1_discard <= emit_park && emit_discard;
        end else if (stage1_discard_set) begin
            stage1_discard <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (emit && stage1_ready) begin
            stage1_data       <= masked;
            stage1_park_beat  <= emit_park;
            stage1_merge      <= emit_merge;
            stage1_beat       <= emit_beat;
            stage1_tag        <= emit_tag;
            stage1_descriptor <= emit_descriptor;
        end
    end

    assign merge_done      = stage1_move && stage1_merge && stage1_beat[0];
    assign stage1_park     = stage1_valid && stage1_park_beat && !stage1_discard;
    assign stage1_park_tag = stage1_tag;

    // ------------------------------------------------------------------------
    // Stage 2, with the parked lower half merged in
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            stage2_valid <= 1'b0;
        end else if (stage2_open) begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage2_discard <= 1'b0;
        end else if (stage1_move) begin
            stage2_discard <= stage1_discard || stage1_discard_set;
        end else if (stage2_discard_set) begin
            stage2_discard <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_move) begin
            stage2_data       <= stage1_merge ? residue_data[{stage1_beat[0], 8'd0} +: 256] : stage1_data;
            stage2_park_beat  <= stage1_park_beat;
            stage2_beat       <= stage1_beat;
            stage2_tag        <= stage1_tag;
            stage2_descriptor <= stage1_descriptor;
        end
    end

    assign stage2_park     = stage2_valid && stage2_park_beat && !stage2_discard;
    assign stage2_park_tag = stage2_tag;
    assign park_valid      = stage2_valid && stage2_park_beat && !(stage2_discard && !stage2_beat[0]);
    assign park_half       = stage2_beat[0];
    assign park_data       = stage2_data;

    assign cell_write_valid = stage2_valid && !stage2_park_beat;
    assign cell_write_beat  = stage2_beat;
    assign cell_write_data  = stage2_data;
    assign {cell_write_channel, cell_write_class, cell_write_dest, cell_write_first, cell_write_last,
            cell_write_dw_offset, cell_write_dw_count, cell_write_kind, cell_write_tlp_header,
            cell_write_ro, cell_write_ido, cell_write_id} = stage2_descriptor;

    assign busy = stage1_valid || stage2_valid;

endmodule
