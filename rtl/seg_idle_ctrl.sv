// ===========================================================================
// seg_idle_ctrl.sv : core-side idle state and clock-gate enable
// ===========================================================================
module seg_idle_ctrl (
    input  logic        clk,
    input  logic        reset,

    input  logic        rx_valid,
    input  logic        rx_tag_valid,
    input  logic        receive_pending,
    input  logic        cfg_valid,
    input  logic        ingress_busy,
    input  logic        egress_busy,
    input  logic [15:0] idle_limit,

    output logic        activity,
    input  logic        idle_level,
    output logic        limit_toggle,
    output logic [15:0] limit_hold,
    input  logic        limit_ack,

    output logic        idle,
    output logic        ingress_enable,
    output logic        egress_enable,
    output logic        config_enable
);

    // ------------------------------------------------------------------
    // Activity level to the aux timer
    // ------------------------------------------------------------------
    // The level is held for 63 core cycles (56 ns) after the last event,
    // more than three aux periods, so that the timer always sees it.
    localparam logic [5:0] HOLD_CYCLES = 6'd63;

    logic       beat_event;
    logic       tag_event;
    logic       config_event;
    logic       event_seen;
    logic [5:0] hold_count;
    logic       quiet;

    // The events are registered beside their ports, because the receive
    // and configuration ports sit on opposite edges and the quiet term
    // feeds a clock gate's enable. Each port has its own flop, so that it
    // meets it through one gate.
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_event   <= 1'b0;
            tag_event    <= 1'b0;
            config_event <= 1'b0;
        end else begin
            beat_event   <= rx_valid;
            tag_event    <= rx_tag_valid;
            config_event <= cfg_valid;
        end
    end

    assign event_seen = beat_event | tag_event | config_event;
    assign quiet      = ~event_seen & ~ingress_busy & ~egress_busy & (hold_count == 6'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_count <= HOLD_CYCLES;
        end else if (event_seen || ingress_busy || egress_busy) begin
            hold_count <= HOLD_CYCLES;
        end else if (hold_count != 6'd0) begin
            hold_count <= hold_count - 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            activity <= 1'b1;
        end else begin
            activity <= ~quiet;
        end
    end

    // ------------------------------------------------------------------
    // Idle level from the aux timer
    // ------------------------------------------------------------------
    logic idle_synced;
    logic idle_synced_last;

    seg_sync u_idle_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (idle_level),
        .data_out (idle_synced)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            idle_synced_last <= 1'b0;
        end else begin
            idle_synced_last <= idle_synced;
        end
    end

    // Idle is entered only on a rising idle level while the core is quiet,
    // and left in the cycle after any event or on a falling level. A rise from a count that
    // ended before the timer saw new activity arrives at most about 40
    // cycles after the activity level rose, inside the 63-cycle hold, so
    // quiet masks it. A level still high from before an event never
    // re-enters idle, because only a rise does.
    always_ff @(posedge clk) begin
        if (reset) begin
            idle <= 1'b0;
        end else begin
            idle <= idle_synced & quiet & (idle | ~idle_synced_last);
        end
    end

    // ------------------------------------------------------------------
    // Unit clock-gate enables
    // ------------------------------------------------------------------
    // The receive register and the tag port run on the ungated clock, so
    // they take an event at its own edge, and idle falls one edge later. A
    // beat in the receive register or a write in the tag queue holds the
    // ingress gate open, and the registered configuration event does the
    // same for the register gate, whose enable also takes cfg_valid so that
    // the request itself is taken. No receive port enters a gate's enable,
    // because a port term cannot meet the setup of a gate whose clock
    // arrives the depth of its subtree ahead of the registers. The egress
    // gets its first cell write cycles after idle has fallen.
    assign ingress_enable = ~idle | receive_pending | reset;
    assign egress_enable  = ~idle | reset;
    assign config_enable  = ~idle | cfg_valid | config_event | reset;

    // ------------------------------------------------------------------
    // IDLE_LIMIT to the aux domain
    // ------------------------------------------------------------------
    // limit_hold changes only after the aux side has acknowledged the
    // last toggle, so it is stable whenever the aux side takes it.
    logic ack_synced;

    seg_sync u_ack_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (limit_ack),
        .data_out (ack_synced)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            limit_toggle <= 1'b0;
            limit_hold   <= 16'd64;
        end else if (ack_synced == limit_toggle) begin
            limit_toggle <= ~limit_toggle;
            limit_hold   <= idle_limit;
        end
    end

endmodule
