// ===========================================================================
// seg_idle_timer.sv : aux-domain quiet timer
// ===========================================================================
module seg_idle_timer (
    input  logic        clk,
    input  logic        reset,

    input  logic        activity,
    input  logic        limit_toggle,
    input  logic [15:0] limit_hold,

    output logic        limit_ack,
    output logic        idle_level
);

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------
    logic activity_synced;
    logic toggle_synced;

    seg_sync u_activity_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (activity),
        .data_out (activity_synced)
    );

    seg_sync u_toggle_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (limit_toggle),
        .data_out (toggle_synced)
    );

    // ------------------------------------------------------------------
    // IDLE_LIMIT capture
    // ------------------------------------------------------------------
    logic [15:0] limit;

    always_ff @(posedge clk) begin
        if (reset) begin
            limit_ack <= 1'b0;
            limit     <= 16'd64;
        end else if (toggle_synced != limit_ack) begin
            limit_ack <= toggle_synced;
            limit     <= limit_hold;
        end
    end

    // ------------------------------------------------------------------
    // Quiet count
    // ------------------------------------------------------------------
    logic [15:0] quiet_count;

    always_ff @(posedge clk) begin
        if (reset || activity_synced) begin
            quiet_count <= 16'd0;
            idle_level  <= 1'b0;
        end else if (quiet_count >= limit) begin
            idle_level  <= 1'b1;
        end else begin
            quiet_count <= quiet_count + 16'd1;
        end
    end

endmodule
