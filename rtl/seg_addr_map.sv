// ===========================================================================
// seg_addr_map.sv : eight-window address map
// ===========================================================================
module seg_addr_map (
    input  logic [51:0]       page,
    input  logic [7:0]        window_enable,
    input  logic [7:0][51:0]  window_base,
    input  logic [7:0][51:0]  window_limit,
    input  logic [7:0][7:0]   window_dest,
    output logic              hit,
    output logic [7:0]        dest
);

    logic [7:0] window_hit;

    always_comb begin
        for (int w = 0; w < 8; w++) begin
            window_hit[w] = window_enable[w] && (page >= window_base[w]) && (page <= window_limit[w]);
        end
    end

    // lowest window wins
    always_comb begin
        hit  = |window_hit;
        dest = '0;
        for (int w = 7; w >= 0; w--) begin
            if (window_hit[w]) begin
                dest = window_dest[w];
            end
        end
    end

endmodule
