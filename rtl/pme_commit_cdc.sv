// ==========================================================================
// pme_commit_cdc.sv   Commit queue read side and commit channel
// ==========================================================================

module pme_commit_cdc (
    input  logic         clk,
    input  logic         cxl_reset,
    input  logic         eng_reset_in_cxl,

    input  logic [511:0] fifo_words,
    input  logic [3:0]   fifo_wptr_gray,
    output logic [3:0]   fifo_rptr_gray,

    output logic         cmt_valid,
    input  logic         cmt_ready,
    output logic [63:0]  cmt_data,

    output logic [15:0]  lost_gray
);

    // ======================================================================
    // Queue state
    // ======================================================================

    logic [3:0] write_pointer_gray;
    logic [3:0] read_pointer;
    logic [3:0] read_pointer_next;
    logic       queue_empty;

    // Write pointer synchronizer
    pme_sync #(
        .WIDTH (4)
    ) write_pointer_sync (
        .clk (clk),
        .d   (fifo_wptr_gray),
        .q   (write_pointer_gray)
    );

    assign queue_empty = write_pointer_gray == fifo_rptr_gray;

    // ======================================================================
    // Load, discard and follow
    // ======================================================================

    logic       any_reset;
    logic       both_resets;
    logic [2:0] follow_cycles;
    logic       follow;
    logic       output_free;
    logic       withdraw;
    logic       load;
    logic       discard;

    assign any_reset   = cxl_reset | eng_reset_in_cxl;
    assign both_resets = cxl_reset & eng_reset_in_cxl;

    // The read pointer follows the write pointer while both resets are seen
    // and for seven cycles after. A short overlap of the two resets can end
    // before the cleared write pointer arrives here, and following it then
    // avoids a jump that would read as up to 15 records.
    always_ff @(posedge clk) begin
        if (both_resets)
            follow_cycles <= 3'd7;
        else if (follow_cycles != 3'd0)
            follow_cycles <= follow_cycles - 3'd1;
    end

    assign follow      = both_resets | (follow_cycles != 3'd0);
    assign output_free = ~cmt_valid | cmt_ready;

    // A record withdrawn by cxl_reset counts as lost, and the queue waits
    // that cycle so the lost count moves by one at most.
    assign withdraw = cxl_reset & cmt_valid;
    assign load     = ~any_reset & ~follow & output_free & ~queue_empty;
    assign discard  = any_reset & ~follow & ~withdraw & ~queue_empty;

    // ======================================================================
    // Output register
    // ======================================================================

    // cmt_ready is used unregistered, because the transfer happens in the
    // cycle in which both are high at the pins.
    always_ff @(posedge clk) begin
        if (cxl_reset)
            cmt_valid <= 1'b0;
        else if (output_free)
            cmt_valid <= load;
    end

    // Output data
    always_ff @(posedge clk) begin
        if (load)
            cmt_data <= fifo_words[read_pointer[2:0]*64 +: 64];
    end

    // ======================================================================
    // Read pointer
    // ======================================================================

    logic [3:0] write_pointer;

    // Gray to binary
    always_comb begin
        for (int i = 0; i < 4; i++)
            write_pointer[i] = ^(write_pointer_gray >> i);
    end

    assign read_pointer_next = read_pointer + 4'd1;

    always_ff @(posedge clk) begin
        if (follow) begin
            read_pointer   <= write_pointer;
            fifo_rptr_gray <= write_pointer_gray;
        end
        else if (load || discard) begin
            read_pointer   <= read_pointer_next;
            fifo_rptr_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // ======================================================================
    // Lost count
    // ======================================================================

    logic [15:0] lost_count;
    logic [15:0] lost_count_next;

    // A binary copy keeps the Gray increment shallow
    assign lost_count_next = lost_count + 16'd1;

    always_ff @(posedge clk) begin
        if (both_resets) begin
            lost_count <= '0;
            lost_gray  <= '0;
        end
        else if (discard || withdraw) begin
            lost_count <= lost_count_next;
            lost_gray  <= lost_count_next ^ (lost_count_next >> 1);
        end
    end

endmodule
