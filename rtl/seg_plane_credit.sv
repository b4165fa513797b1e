// ===========================================================================
// seg_plane_credit.sv : fabric plane cell credit counter
// ===========================================================================
module seg_plane_credit (
    input  logic        clk,
    input  logic        reset,
    input  logic        credit_pulse,
    input  logic        taken,
    output logic        has_credit,
    output logic [15:0] count
);

    logic credit_returned;

    // Pin register
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_returned <= 1'b0;
        end else begin
            credit_returned <= credit_pulse;
        end
    end

    // Counter, with reset in its load enable so that it can be clock gated
    logic [15:0] count_next;

    always_comb begin
        if (reset) begin
            count_next = '0;
        end else if (credit_returned) begin
            count_next = count + 16'd1;
        end else begin
            count_next = count - 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || credit_returned != taken) begin
            count <= count_next;
        end
    end

    assign has_credit = count != 16'd0;

endmodule
