// ===========================================================================
// seg_tb_pkg.sv : shared testbench constants, checks and data
// ===========================================================================
`timescale 1ns / 1ps

package seg_tb_pkg;

    // sizes
    localparam int MAX_RECORDS = 16384;
    localparam int MAX_CELLS   = 8192;
    localparam int MAX_TLPS    = 8192;
    localparam int MAX_QUEUE   = 2048;
    localparam int NONE        = 'hFFFF;

    // stimulus record kinds
    localparam int REC_TLP          = 'h01;
    localparam int REC_TAG          = 'h02;
    localparam int REC_CFG_WRITE    = 'h10;
    localparam int REC_CFG_READ     = 'h11;
    localparam int REC_CFG_RAW      = 'h12;
    localparam int REC_RELEASE      = 'h20;
    localparam int REC_WAIT_QUIET   = 'h21;
    localparam int REC_WAIT         = 'h22;
    localparam int REC_CORE_RESET   = 'h23;
    localparam int REC_AUX_RESET    = 'h24;
    localparam int REC_PLANES       = 'h25;
    localparam int REC_CHECK_RATE   = 'h26;
    localparam int REC_MEASURE      = 'h27;
    localparam int REC_LATENCY      = 'h28;
    localparam int REC_SAME_LATENCY = 'h29;
    localparam int REC_WAIT_CFG     = 'h2A;
    localparam int REC_TAG_STALLS   = 'h2B;
    localparam int REC_MARK         = 'h2C;
    localparam int REC_CREDIT_LOOP  = 'h2D;
    localparam int REC_TEST_MODE    = 'h2E;
    localparam int REC_END          = 'h2F;
    localparam int REC_CONTROLLER   = 'h30;
    localparam int REC_PLANE_HOLD   = 'h31;
    localparam int REC_STALL_CHECK  = 'h32;
    localparam int REC_CASE         = 'h33;
    localparam int REC_FAIRNESS     = 'h34;
    localparam int REC_BEATS        = 'h35;
    localparam int REC_PORT_RATE    = 'h36;
    localparam int REC_PLANE_DELAY  = 'h37;
    localparam int REC_CREDITS      = 'h38;
    localparam int REC_GATES_IDLE   = 'h39;
    localparam int REC_DEPTH        = 'h3A;
    localparam int REC_CREDIT_STEP  = 'h3B;

    // TLP record flags
    localparam int FLAG_STRICT      = 160;
    localparam int FLAG_FIRST       = 161;
    localparam int FLAG_FOLLOW      = 162;
    localparam int FLAG_GROUP       = 164;

    // context write flags
    localparam int FLAG_HELD        = 72;
    localparam int FLAG_STALLED     = 73;

    // read flags
    localparam int READ_NO_RESPONSE = 1;
    localparam int READ_OPTIONAL    = 4;
    localparam int READ_EXPECT_LOST = 8;

    // initial receive credits
    localparam int HEADER_CREDITS = 8;
    localparam int BEAT_CREDITS   = 8;

    // credit loop: partition part and controller part, in edges
    localparam int RETURN_EDGES   = 4;
    localparam int REUSE_EDGES    = 4;

    // rx_tag_ready low behind a context write that may drain, in edges
    localparam int READY_LOW_EDGES = 4;

    // cycles without a data credit that show a stopped receive FIFO
    localparam int STALL_QUIET     = 50;

    // first credit of a completion that waited for its tag's write, after
    // the credit ahead of it
    localparam int FOLLOW_EDGES    = 1;

    // Idle may start up to ten aux cycles later than IDLE_LIMIT alone gives.
    // Four more cover the configuration path, which the bench sees at the
    // link some cycles before the partition does.
    localparam int GATE_IDLE_AUX = 14;

    // unit clock gates of u_port_0 to u_port_5 and u_partition
    localparam int GATE_PARTITIONS = 7;
    localparam int UNIT_GATES      = 6;

    int errors = 0;

    // The bench sets gates_closed[p] between edges when the unit gates of
    // partition p must pass no edge at the next one. The gate watchers
    // bound into seg_clock_gate read it.
    bit  gates_closed [GATE_PARTITIONS];
    int  gate_window [GATE_PARTITIONS];
    int  gates_watched [GATE_PARTITIONS];
    real gate_last_edge [GATE_PARTITIONS];

    // Summary checks print even after the first 40 errors.
    function automatic void fail(string message, bit summary = 0);
        errors = errors + 1;
        if (errors <= 40 || summary) begin
            $display("ERROR at %0t: %s", $realtime, message);
        end
    endfunction

    // payload doubleword, same hash as model/seg_model.py
    function automatic logic [31:0] dword(logic [31:0] seed, logic [31:0] tlp, logic [31:0] index);
        logic [31:0] x;
        x = seed * 32'h9E3779B1 + tlp * 32'h85EBCA77 + index * 32'hC2B2AE3D + 32'h27D4EB2F;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A2D39;
        x = x ^ (x >> 15);
        return x;
    endfunction

    function automatic string stim_file();
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        return {"tests/cases/", test, "_stim.hex"};
    endfunction

    function automatic bit tracing(int cycle);
        int from;
        int to;
        if (!$value$plusargs("trace_from=%d", from)) begin
            return 0;
        end
        if (!$value$plusargs("trace_to=%d", to)) begin
            to = from + 200;
        end
        return cycle >= from && cycle <= to;
    endfunction

    function automatic logic [31:0] seed_value();
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        return seed;
    endfunction

endpackage
