// ===========================================================================
// seg_tb_plane.sv : fabric plane receive side with cell credits
// ===========================================================================
`timescale 1ns / 1ps

module seg_tb_plane #(
    parameter int PLANE = 0
) (
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  int            cycle,
    input  int            credits,
    input  int            delay_max,
    input  logic          hold,
    input  logic [31:0]   seed,
    input  logic [255:0]  fab_data,
    input  logic [63:0]   fab_hdr,
    input  logic          fab_valid,
    input  logic          fab_sop,
    output logic          fab_credit,
    output logic          done,
    output logic [1023:0] cell_data,
    output logic [255:0]  cell_hdr,
    output int            cell_cycle,
    output logic          quiet
);

    import seg_tb_pkg::*;

    int           since;
    int           low_edges;
    int           beat;
    int           held;
    int           initial_left;
    int           due [$];
    logic [31:0]  random_state;
    logic [1023:0] data;
    logic [255:0] header;
    int           start;

    function automatic int next_random(int limit);
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return limit <= 0 ? 0 : int'(random_state[30:8]) % (limit + 1);
    endfunction

    initial begin
        fab_credit = 1'b0;
        done = 1'b0;
        quiet = 1'b0;
        since = 0;
        low_edges = 0;
        beat = 0;
        held = 0;
        random_state = 32'h1234_5678 ^ (seed * 32'd97) ^ 32'(PLANE);
    end

    always @(posedge core_clk) begin
        done <= 1'b0;
        if (!core_rst_n) begin
            low_edges++;
            since = 0;
            if (low_edges >= 3 && (fab_valid || fab_sop || fab_data != '0 || fab_hdr != '0)) begin
                fail($sformatf("plane %0d: output active in reset", PLANE));
            end
            beat = 0;
            held = 0;
            initial_left = credits;
            due.delete();
            fab_credit <= 1'b0;
            quiet <= 1'b0;
        end else begin
            low_edges = 0;
            if (since < 1000000) begin
                since++;
            end

            // cell beats
            if (fab_valid) begin
                if (since <= 2) begin
                    fail($sformatf("plane %0d: cell beat at E%0d", PLANE, since));
                end
                if (fab_sop) begin
                    if (beat != 0) begin
                        fail($sformatf("plane %0d: new cell after %0d beats", PLANE, beat));
                    end
                    if (held <= 0) begin
                        fail($sformatf("plane %0d: cell sent without a credit", PLANE));
                    end
                    held--;
                    start = cycle;
                    beat = 0;
                end else if (beat == 0) begin
                    fail($sformatf("plane %0d: beat without sop", PLANE));
                end
                data[256*beat +: 256] = fab_data;
                header[64*beat +: 64] = fab_hdr;
                beat++;
                if (beat == 4) begin
                    done <= 1'b1;
                    cell_data <= data;
                    cell_hdr <= header;
                    cell_cycle <= start;
                    due.push_back(cycle + next_random(delay_max));
                    beat = 0;
                end
            end else begin
                if (beat != 0) begin
                    fail($sformatf("plane %0d: cell cut after %0d beats", PLANE, beat));
                    beat = 0;
                end
                if (fab_sop || fab_data != '0 || fab_hdr != '0) begin
                    fail($sformatf("plane %0d: sop, data or header outside a cell", PLANE));
                end
            end
            if (fab_credit) begin
                held++;
            end

            // credit for the next edge
            fab_credit <= 1'b0;
            if (since >= 2) begin
                if (initial_left > 0) begin
                    initial_left--;
                    fab_credit <= 1'b1;
                end else if (!hold && due.size() != 0 && due[0] <= cycle) begin
                    void'(due.pop_front());
                    fab_credit <= 1'b1;
                end
            end
            if (tracing(cycle) && (fab_valid || fab_credit)) begin
                $display("TRACE %0d plane %0d: valid %0d sop %0d routing %016h, credit %0d, %0d held",
                         cycle, PLANE, fab_valid, fab_sop, fab_hdr, fab_credit, held);
            end
            quiet <= beat == 0 && initial_left == 0 && due.size() == 0;
        end
    end

endmodule
