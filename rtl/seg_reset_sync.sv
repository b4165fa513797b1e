// ===========================================================================
// seg_reset_sync.sv : reset synchronizer, asynchronous assert
// ===========================================================================
module seg_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    logic first_stage_n;
    logic second_stage_n;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage_n  <= 1'b0;
            second_stage_n <= 1'b0;
        end else begin
            first_stage_n  <= 1'b1;
            second_stage_n <= first_stage_n;
        end
    end

    assign reset = ~second_stage_n;

endmodule
