// ===========================================================================
// seg_header_table.sv : cell TLP header and routing fields per slot
// ===========================================================================
module seg_header_table (
    input  logic         clk,

    input  logic         write,
    input  logic [3:0]   write_slot,
    input  logic [127:0] write_header,
    input  logic [7:0]   write_dest,
    input  logic         write_first,
    input  logic         write_last,
    input  logic [4:0]   write_dw_offset,
    input  logic [5:0]   write_dw_count,
    input  logic [1:0]   write_kind,

    input  logic [3:0]   read_slot,
    output logic [127:0] read_header,
    output logic [7:0]   read_dest,
    output logic         read_first,
    output logic         read_last,
    output logic [4:0]   read_dw_offset,
    output logic [5:0]   read_dw_count,
    output logic [1:0]   read_kind
);

    logic [15:0][127:0] header;
    logic [15:0][7:0]   dest;
    logic [15:0]        first;
    logic [15:0]        last;
    logic [15:0][4:0]   dw_offset;
    logic [15:0][5:0]   dw_count;
    logic [15:0][1:0]   kind;

    // ------------------------------------------------------------------
    // Entry write
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            if (write && write_slot == 4'(slot)) begin
                header[slot]    <= write_header;
                dest[slot]      <= write_dest;
                first[slot]     <= write_first;
                last[slot]      <= write_last;
                dw_offset[slot] <= write_dw_offset;
                dw_count[slot]  <= write_dw_count;
                kind[slot]      <= write_kind;
            end
        end
    end

    // ------------------------------------------------------------------
    // Entry read
    // ------------------------------------------------------------------
    assign read_header    = header[read_slot];
    assign read_dest      = dest[read_slot];
    assign read_first     = first[read_slot];
    assign read_last      = last[read_slot];
    assign read_dw_offset = dw_offset[read_slot];
    assign read_dw_count  = dw_count[read_slot];
    assign read_kind      = kind[read_slot];

endmodule
