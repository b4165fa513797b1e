// ===========================================================================
// seg_descriptor_queue.sv : in-order descriptor queue, head at entry 0
// ===========================================================================
module seg_descriptor_queue #(
    parameter int DEPTH = 4,
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             enqueue,
    input  logic [WIDTH-1:0] enqueue_data,
    output logic             room,

    input  logic             dequeue,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    // The head stays in entry 0 and the queue shifts on dequeue, so that
    // head fields can feed compares without a read multiplexer. The entries
    // are kept whole although the base revision reads no ID, IDO or
    // last-cell bit, because the ID-based ordering change compares them.
    (* keep *) logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [COUNT_BITS-1:0]                  count;
    logic [COUNT_BITS-1:0]                  tail;

    assign head_valid = (count != '0);
    assign head_data  = entry[0];
    assign room       = (count != COUNT_BITS'(DEPTH));
    assign tail       = dequeue ? count - 1'b1 : count;

    // ------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            count <= '0;
        end else if (enqueue && !dequeue) begin
            count <= count + 1'b1;
        end else if (dequeue && !enqueue) begin
            count <= count - 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        for (int index = 0; index < DEPTH; index++) begin
            if (enqueue && tail == COUNT_BITS'(index)) begin
                entry[index] <= enqueue_data;
            end else if (dequeue && index < DEPTH - 1) begin
                entry[index] <= entry[(index + 1) % DEPTH];
            end
        end
    end

endmodule
