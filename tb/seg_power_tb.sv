// ===========================================================================
// seg_power_tb.sv : testbench wrapper that records activity
// ===========================================================================
`timescale 1ns / 1ps

module seg_power_tb;

    seg_cluster_tb bench ();

    // The build's tracing settings limit the dump to one partition.
    string dump_file;

    initial begin
        if ($value$plusargs("vcd=%s", dump_file)) begin
            $dumpfile(dump_file);
            $dumpvars;
        end
    end

endmodule
