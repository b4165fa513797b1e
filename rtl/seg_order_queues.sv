// ===========================================================================
// seg_order_queues.sv : posted and completion queues of four channels
// ===========================================================================
module seg_order_queues #(
    parameter int DESCRIPTOR_DEPTH = 4
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             enqueue,
    input  logic [1:0]       enqueue_channel,
    input  logic             enqueue_class,
    input  logic [3:0]       enqueue_slot,
    input  logic [15:0]      enqueue_id,
    input  logic             enqueue_last,
    input  logic             enqueue_ro,
    input  logic             enqueue_ido,
    output logic             enqueue_room,

    input  logic [3:0]       posted_dequeue,
    output logic [3:0]       posted_valid,
    output logic [3:0][3:0]  posted_slot,
    output logic [3:0][15:0] posted_requester,
    output logic [3:0]       posted_last,

    input  logic [3:0]       completion_dequeue,
    output logic [3:0]       completion_valid,
    output logic [3:0][3:0]  completion_slot,
    output logic [3:0][7:0]  completion_stamp,
    output logic [3:0]       completion_ro,
    output logic [3:0]       completion_ido,
    output logic [3:0][15:0] completion_completer
);

    logic [3:0]      posted_room;
    logic [3:0]      completion_room;
    logic [3:0][7:0] posted_enqueue_count;

    assign enqueue_room = enqueue_class ? completion_room[enqueue_channel]
                                        : posted_room[enqueue_channel];

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel

        logic posted_enqueue;
        logic completion_enqueue;

        assign posted_enqueue     = enqueue && enqueue_channel == 2'(channel) && !enqueue_class;
        assign completion_enqueue = enqueue && enqueue_channel == 2'(channel) && enqueue_class;

        // --------------------------------------------------------------
        // Posted-enqueue count, the completion stamp
        // --------------------------------------------------------------
        always_ff @(posedge clk) begin
            if (reset) begin
                posted_enqueue_count[channel] <= 8'd0;
            end else if (posted_enqueue) begin
                posted_enqueue_count[channel] <= posted_enqueue_count[channel] + 8'd1;
            end
        end

        // --------------------------------------------------------------
        // Posted queue: slot, requester, last cell
        // --------------------------------------------------------------
        seg_descriptor_queue #(
            .DEPTH (DESCRIPTOR_DEPTH),
            .WIDTH (21)
        ) u_posted (
            .clk          (clk),
            .reset        (reset),
            .enqueue      (posted_enqueue),
            .enqueue_data ({enqueue_last, enqueue_id, enqueue_slot}),
            .room         (posted_room[channel]),
            .dequeue      (posted_dequeue[channel]),
            .head_valid   (posted_valid[channel]),
            .head_data    ({posted_last[channel], posted_requester[channel], posted_slot[channel]})
        );

        // --------------------------------------------------------------
        // Completion queue: slot, stamp, RO, IDO, requester
        // --------------------------------------------------------------
        seg_descriptor_queue #(
            .DEPTH (DESCRIPTOR_DEPTH),
            .WIDTH (30)
        ) u_completion (
            .clk          (clk),
            .reset        (reset),
            .enqueue      (completion_enqueue),
            .enqueue_data ({enqueue_id, enqueue_ido, enqueue_ro,
                            posted_enqueue_count[channel], enqueue_slot}),
            .room         (completion_room[channel]),
            .dequeue      (completion_dequeue[channel]),
            .head_valid   (completion_valid[channel]),
            .head_data    ({completion_completer[channel], completion_ido[channel], completion_ro[channel],
                            completion_stamp[channel], completion_slot[channel]})
        );

    end

endmodule
