// ===========================================================================
// seg_tb_gate_watch.sv : unit clock-gate edges in idle
// ===========================================================================
`timescale 1ns / 1ps

module seg_tb_gate_watch (
    input logic gated_clk
);

    import seg_tb_pkg::*;

    string gate;
    int    partition;
    int    reported;

    // owner from the instance path: u_port_<k> of the cluster, or u_partition
    initial begin
        string path;
        string names [$];
        int    start;
        path = $sformatf("%m");
        start = 0;
        gate = path;
        for (int k = 0; k <= path.len(); k++) begin
            if (k == path.len() || path[k] == ".") begin
                names.push_back(path.substr(start, k - 1));
                if (names[names.size() - 1] == "u_gate_watch") begin
                    gate = path.substr(0, start - 2);
                end
                start = k + 1;
            end
        end
        partition = -1;
        foreach (names[k]) begin
            if (names[k] == "u_partition") begin
                partition = GATE_PARTITIONS - 1;
            end else if (names[k].len() == 8 && names[k].substr(0, 6) == "u_port_"
                         && names[k][7] >= "0" && names[k][7] <= "5") begin
                partition = names[k][7] - "0";
            end
        end
        reported = -1;
        if (partition < 0) begin
            fail($sformatf("clock gate %s belongs to no known partition", gate));
        end else begin
            gates_watched[partition]++;
        end
    end

    // first edge of each idle window
    always @(posedge gated_clk) begin
        if (partition >= 0) begin
            if (gates_closed[partition] && reported != gate_window[partition]) begin
                fail($sformatf("%s passed a clock edge in idle with test_mode low", gate));
                reported = gate_window[partition];
            end
            gate_last_edge[partition] = $realtime;
        end
    end

endmodule

bind seg_clock_gate seg_tb_gate_watch u_gate_watch (.gated_clk(gated_clk));
