// ===========================================================================
// seg_xbar_match.sv : crossbar request-grant-accept matcher
// ===========================================================================
module seg_xbar_match (
    input  logic            clk,
    input  logic            reset,
    input  logic [5:0]      cell_valid,
    input  logic [5:0]      cell_pending,
    input  logic [5:0]      plane_has_credit,
    output logic [5:0]      cell_ready,
    output logic [5:0][5:0] select_next,
    output logic [5:0]      select_load,
    output logic [5:0]      plane_taken,
    output logic [5:0]      plane_valid,
    output logic [5:0]      plane_sop
);

    // Lowest set bit
    function automatic logic [5:0] lowest(input logic [5:0] value);
        logic [5:0] below;
        below[0] = 1'b0;
        for (int bit_index = 1; bit_index < 6; bit_index++) begin
            below[bit_index] = below[bit_index-1] | value[bit_index-1];
        end
        return value & ~below;
    endfunction

    // Rotating priority pick, first request at or after the one-hot start
    function automatic logic [5:0] pick_rotating(input logic [5:0] request,
                                                 input logic [5:0] start);
        logic [5:0] upper;
        upper = request & ~(start - 6'd1);
        if (upper != 6'd0) begin
            return lowest(upper);
        end
        return lowest(request);
    endfunction

    function automatic logic [5:0] rotate_up(input logic [5:0] value);
        return {value[4:0], value[5]};
    endfunction

    // -----------------------------------------------------------------------
    // Partition pin registers
    // -----------------------------------------------------------------------
    // The round runs from these registers, because cell_valid and
    // cell_pending arrive from the far end of the band. A new cell therefore
    // meets the round a cycle after it is presented, and cell_pending is
    // sampled in beat 2 for the round in beat 3.
    logic [5:0] valid_sampled;
    logic [5:0] pending_sampled;
    logic       sample_load;

    assign sample_load = |{cell_valid, cell_pending, valid_sampled, pending_sampled};

    always_ff @(posedge clk) begin
        if (reset || sample_load) begin
            valid_sampled   <= reset ? '0 : cell_valid;
            pending_sampled <= reset ? '0 : cell_pending;
        end
    end

    // -----------------------------------------------------------------------
    // Connection state
    // -----------------------------------------------------------------------
    // A connection lasts four cycles, counted by beat 0 to 3 of the cell on
    // cell_*. Both ends are free for the next round in beat 3.
    logic [5:0]      port_busy;
    logic [5:0][1:0] port_beat;
    logic [5:0]      plane_busy;
    logic [5:0][1:0] plane_beat;
    logic [5:0][5:0] plane_owner;
    logic [5:0][5:0] grant_start;
    logic [5:0][5:0] accept_start;

    logic [5:0] port_last;
    logic [5:0] plane_last;

    always_comb begin
        for (int index = 0; index < 6; index++) begin
            port_last[index]  = port_busy[index] && port_beat[index] == 2'd3;
            plane_last[index] = plane_busy[index] && plane_beat[index] == 2'd3;
        end
    end

    // -----------------------------------------------------------------------
    // Request, grant, accept
    // -----------------------------------------------------------------------
    logic [5:0]      port_request;
    logic [5:0]      plane_open;
    logic [5:0][5:0] plane_grant;
    logic [5:0][5:0] port_offer;
    logic [5:0][5:0] port_accept;
    logic [5:0][5:0] match;
    logic [5:0]      port_matched;
    logic [5:0]      plane_matched;

    // A partition with cell_pending in beat 2 presents its next cell right
    // after beat 3, so it competes in beat 3 and meets cell_ready with the
    // new beat 0. If it loses that round, its beat 0 is on cell_* in the next
    // cycle while valid_sampled still holds beat 3, so port_missed keeps the
    // request for that one cycle.
    logic [5:0] port_missed;

    assign port_request = (~port_busy & (valid_sampled | port_missed)) | (port_last & pending_sampled);
    assign plane_open   = (~plane_busy | plane_last) & plane_has_credit;

    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            plane_grant[plane] = '0;
            if (plane_open[plane]) begin
                plane_grant[plane] = pick_rotating(port_request, grant_start[plane]);
            end
        end
    end

    for (genvar plane = 0; plane < 6; plane++) begin : gen_plane
        for (genvar port = 0; port < 6; port++) begin : gen_port
            assign port_offer[port][plane] = plane_grant[plane][port];
            assign match[plane][port]      = port_accept[port][plane];
        end
    end

    always_comb begin
        for (int port = 0; port < 6; port++) begin
            port_accept[port]  = pick_rotating(port_offer[port], accept_start[port]);
            port_matched[port] = |port_accept[port];
        end
    end

    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            plane_matched[plane] = |match[plane];
        end
    end

    // -----------------------------------------------------------------------
    // Plane selects
    // -----------------------------------------------------------------------
    // A plane is matched only while it is idle or in beat 3, so a new match
    // and a held connection never meet and are simply ORed
    logic [5:0] plane_hold;

    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            plane_hold[plane]  = plane_busy[plane] && !plane_last[plane];
            select_next[plane] = match[plane];
            if (plane_hold[plane]) begin
                select_next[plane] = select_next[plane] | plane_owner[plane];
            end
        end
    end

    // A plane's select_next turns nonzero only in a cycle in which the plane
    // is open and some partition requests, and a held connection keeps the
    // slices' select copies nonzero. The slices' select clock gates take
    // this early term as their enable, because select_next comes out of
    // both rotating picks and missed the gates' enable setup.
    logic any_request;

    assign any_request = |port_request;

    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            select_load[plane] = plane_open[plane] && any_request;
        end
    end

    // -----------------------------------------------------------------------
    // State registers
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            cell_ready  <= '0;
            port_busy   <= '0;
            port_beat   <= '0;
            plane_busy  <= '0;
            plane_beat  <= '0;
            plane_owner <= '0;
        end else begin
            cell_ready  <= port_matched;
            plane_owner <= select_next;

            for (int port = 0; port < 6; port++) begin
                if (port_matched[port]) begin
                    port_busy[port] <= 1'b1;
                    port_beat[port] <= 2'd0;
                end else if (port_busy[port]) begin
                    port_busy[port] <= !port_last[port];
                    port_beat[port] <= port_beat[port] + 2'd1;
                end
            end

            for (int plane = 0; plane < 6; plane++) begin
                if (plane_matched[plane]) begin
                    plane_busy[plane] <= 1'b1;
                    plane_beat[plane] <= 2'd0;
                end else if (plane_busy[plane]) begin
                    plane_busy[plane] <= !plane_last[plane];
                    plane_beat[plane] <= plane_beat[plane] + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || |port_last || |port_missed) begin
            port_missed <= reset ? '0 : port_last & pending_sampled & ~port_matched;
        end
    end

    // Pointers move one past the matched partner only on an accepted grant.
    // Moving a plane's pointer on a refused grant as well lets backlogged
    // partitions that start on different cycles settle at two thirds of the
    // cell rate.
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int index = 0; index < 6; index++) begin
                grant_start[index]  <= 6'd1 << index;
                accept_start[index] <= 6'd1 << index;
            end
        end else begin
            for (int plane = 0; plane < 6; plane++) begin
                if (plane_matched[plane]) begin
                    grant_start[plane] <= rotate_up(match[plane]);
                end
            end
            for (int port = 0; port < 6; port++) begin
                if (port_matched[port]) begin
                    accept_start[port] <= rotate_up(port_accept[port]);
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Plane framing
    // -----------------------------------------------------------------------
    // plane_valid and plane_sop line up with the slices' plane registers,
    // which load a beat in every cycle of a connection
    always_ff @(posedge clk) begin
        if (reset) begin
            plane_valid <= '0;
            plane_sop   <= '0;
        end else begin
            plane_valid <= plane_busy;
            plane_sop   <= plane_taken;
        end
    end

    // The credit counters take a grant's credit in beat 0, three cycles
    // before the plane can be offered again
    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            plane_taken[plane] = plane_busy[plane] && plane_beat[plane] == 2'd0;
        end
    end

endmodule
