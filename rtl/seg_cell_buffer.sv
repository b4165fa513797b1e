// ===========================================================================
// seg_cell_buffer.sv : cell store, free list and write port
// ===========================================================================
module seg_cell_buffer (
    input  logic         clk,
    input  logic         reset,

    input  logic         cell_write_valid,
    output logic         cell_write_ready,
    input  logic [1:0]   cell_write_beat,
    input  logic [255:0] cell_write_data,
    input  logic         queue_room,

    output logic         cell_done,
    output logic [3:0]   cell_slot,

    input  logic         read,
    input  logic [3:0]   read_slot,
    input  logic [1:0]   read_beat,
    output logic [255:0] read_data,

    input  logic         release_valid,
    input  logic [3:0]   release_slot,

    output logic [4:0]   free_count,
    output logic         busy
);

    // ------------------------------------------------------------------
    // Free list
    // ------------------------------------------------------------------
    logic [15:0] free_slots;
    logic        free_any;
    logic [3:0]  first_free;

    always_comb begin
        first_free = 4'd0;
        for (int slot = 15; slot >= 0; slot--) begin
            if (free_slots[slot]) begin
                first_free = 4'(slot);
            end
        end
    end

    assign free_any = |free_slots;

    // ------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------
    // Beat 0 reserves a slot and a queue entry, so beats 1 to 3 always
    // find ready high.
    logic       cell_open;
    logic [3:0] open_slot;
    logic       write_fire;
    logic       allocate;
    logic [3:0] write_slot;

    assign cell_write_ready = cell_open | (free_any & queue_room);
    assign write_fire       = cell_write_valid & cell_write_ready;
    assign allocate         = write_fire & ~cell_open;
    assign write_slot       = cell_open ? open_slot : first_free;

    assign cell_done = write_fire & (cell_write_beat == 2'd3);
    assign cell_slot = write_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            cell_open <= 1'b0;
        end else if (cell_done) begin
            cell_open <= 1'b0;
        end else if (allocate) begin
            cell_open <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            open_slot <= first_free;
        end
    end

    // ------------------------------------------------------------------
    // Slot accounting
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            free_slots <= '1;
        end else if (allocate || release_valid) begin
            for (int slot = 0; slot < 16; slot++) begin
                if (allocate && first_free == 4'(slot)) begin
                    free_slots[slot] <= 1'b0;
                end else if (release_valid && release_slot == 4'(slot)) begin
                    free_slots[slot] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_count <= 5'd16;
        end else if (allocate && !release_valid) begin
            free_count <= free_count - 5'd1;
        end else if (release_valid && !allocate) begin
            free_count <= free_count + 5'd1;
        end
    end

    assign busy = (free_count != 5'd16);

    // ------------------------------------------------------------------
    // Storage, slice k holds bits 64k+63:64k
    // ------------------------------------------------------------------
    logic [5:0] write_address;
    logic [5:0] read_address;

    assign write_address = {write_slot, cell_write_beat};
    assign read_address  = {read_slot, read_beat};

    seg_sram_cell u_slice_0 (
        .clk           (clk),
        .write         (write_fire),
        .write_address (write_address),
        .write_data    (cell_write_data[63:0]),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_data[63:0])
    );

    seg_sram_cell u_slice_1 (
        .clk           (clk),
        .write         (write_fire),
        .write_address (write_address),
        .write_data    (cell_write_data[127:64]),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_data[127:64])
    );

    seg_sram_cell u_slice_2 (
        .clk           (clk),
        .write         (write_fire),
        .write_address (write_address),
        .write_data    (cell_write_data[191:128]),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_data[191:128])
    );

    seg_sram_cell u_slice_3 (
        .clk           (clk),
        .write         (write_fire),
        .write_address (write_address),
        .write_data    (cell_write_data[255:192]),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_data[255:192])
    );

endmodule
