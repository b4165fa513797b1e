// ===========================================================================
// seg_xbar_slice.sv : crossbar bit slice with plane registers
// ===========================================================================
module seg_xbar_slice #(
    parameter int WIDTH = 32
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic [5:0][WIDTH-1:0]       source_bits,
    input  logic [5:0][5:0]             select_next,
    input  logic [5:0]                  select_load,
    output logic [5:0][WIDTH-1:0]       plane_bits
);

    // -----------------------------------------------------------------------
    // Local select copies
    // -----------------------------------------------------------------------
    // Every slice keeps its own copy of the plane selects, so the wide
    // select fanout stays inside the slice and only the small select_next
    // bundle crosses the band.
    logic [5:0][5:0] select;
    logic [5:0]      clear;
    logic [5:0]      active;

    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            active[plane] = |select[plane];
        end
    end

    // Reset joins the load enables below, so these flops can share the
    // plane's clock gate. select_next turns nonzero only under
    // select_load and stays so while active, so the selects are the same
    // as with a load on every edge.
    always_ff @(posedge clk) begin
        for (int plane = 0; plane < 6; plane++) begin
            if (reset || select_load[plane] || active[plane]) begin
                select[plane] <= reset ? '0 : select_next[plane];
            end
        end
    end

    // The clear flags are set in reset, so every plane register loads the
    // zero of an idle multiplexer at the second reset edge and needs no
    // reset of its own. The reset synchronizer holds reset for two edges.
    always_ff @(posedge clk) begin
        for (int plane = 0; plane < 6; plane++) begin
            if (reset || active[plane] || clear[plane]) begin
                clear[plane] <= reset || active[plane];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Multiplexers and plane registers
    // -----------------------------------------------------------------------
    logic [5:0][WIDTH-1:0] mux_out;
    logic [5:0]            plane_select;

    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            mux_out[plane] = '0;
            plane_select   = select[plane];
            for (int source = 0; source < 6; source++) begin
                if (plane_select[source]) begin
                    mux_out[plane] = mux_out[plane] | source_bits[source];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int plane = 0; plane < 6; plane++) begin
            if (active[plane] || clear[plane]) begin
                plane_bits[plane] <= mux_out[plane];
            end
        end
    end

endmodule
