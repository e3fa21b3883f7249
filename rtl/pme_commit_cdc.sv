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
    logic       lost_clearing;
    logic       cmt_valid_q;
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
    assign output_free = ~cmt_valid_q | cmt_ready;

    // A record withdrawn by cxl_reset counts as lost, and the queue waits
    // that cycle so the lost count moves by one at most. While the count is
    // being cleared, the queue neither loads nor discards.
    assign withdraw = cxl_reset & cmt_valid_q;
    assign load     = ~any_reset & ~follow & ~lost_clearing & output_free & ~queue_empty;
    assign discard  = any_reset & ~follow & ~lost_clearing & ~withdraw & ~queue_empty;

    // ======================================================================
    // Output register
    // ======================================================================

    logic port_reset_q;

    // cmt_ready is used unregistered, because the transfer happens in the
    // cycle in which both are high at the pins.
    always_ff @(posedge clk) begin
        if (cxl_reset)
            cmt_valid_q <= 1'b0;
        else if (output_free)
            cmt_valid_q <= load;
    end

    // The port valid falls as the reset asserts, before the edge that clears
    // cmt_valid_q, so a record that this edge counts as withdrawn is never
    // also taken. A flop of its own keeps the reset tree off the port path.
    always_ff @(posedge clk or posedge cxl_reset) begin
        if (cxl_reset)
            port_reset_q <= 1'b1;
        else
            port_reset_q <= 1'b0;
    end

    assign cmt_valid = cmt_valid_q & ~port_reset_q;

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
    logic [15:0] below_top;
    logic [15:0] gray_cleared;
    logic [15:0] count_cleared;
    logic [4:0]  clear_steps;
    logic        clear_last;

    // A binary copy keeps the Gray increment shallow
    assign lost_count_next = lost_count + 16'd1;

    // The register block samples the Gray bus through a plain synchronizer,
    // so a clear takes the highest set Gray bit off at one edge at a time,
    // and every value on the way down is one that the count has held. The
    // binary copy is decoded from each step. Sixteen steps reach zero from
    // any start; the last one loads zero outright so that an unknown
    // power-up count resolves in simulation.
    always_comb begin
        below_top[15] = 1'b0;
        for (int i = 14; i >= 0; i--)
            below_top[i] = below_top[i + 1] | lost_gray[i + 1];
    end

    assign gray_cleared = lost_gray & below_top;

    always_comb begin
        count_cleared[15] = gray_cleared[15];
        for (int i = 14; i >= 0; i--)
            count_cleared[i] = count_cleared[i + 1] ^ gray_cleared[i];
    end

    always_ff @(posedge clk) begin
        if (both_resets)
            clear_steps <= 5'd16;
        else if (lost_gray == '0)
            clear_steps <= 5'd0;
        else if (clear_steps != 5'd0)
            clear_steps <= clear_steps - 5'd1;
    end

    assign lost_clearing = both_resets | (clear_steps != 5'd0);
    assign clear_last    = ~both_resets & (clear_steps == 5'd1);

    always_ff @(posedge clk) begin
        if (clear_last) begin
            lost_count <= '0;
            lost_gray  <= '0;
        end
        else if (lost_clearing) begin
            lost_count <= count_cleared;
            lost_gray  <= gray_cleared;
        end
        else if (discard || withdraw) begin
            lost_count <= lost_count_next;
            lost_gray  <= lost_count_next ^ (lost_count_next >> 1);
        end
    end

endmodule
