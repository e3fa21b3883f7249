// ==========================================================================
// pme_complete.sv   Scoreboard, scanner and commit queue write side
// ==========================================================================

module pme_complete #(
    parameter int WINDOW_ENTRIES = 32,
    parameter int ENTRY_BITS     = $clog2(WINDOW_ENTRIES)
) (
    input  logic                  clk,
    input  logic                  gclk,
    input  logic                  eng_reset,
    input  logic                  cxl_reset_in_eng,
    input  logic                  running,

    input  logic                  mem_wr_ack_valid,
    // Tag bits above the entry are zero on the write port.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]           mem_wr_ack_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic                  admit_valid,
    input  logic [ENTRY_BITS-1:0] admit_entry,
    input  logic [15:0]           cand_batch,
    input  logic [31:0]           cand_tag,
    input  logic [15:0]           cand_index,
    output logic                  admit_ready,
    output logic                  retire_valid,
    output logic [ENTRY_BITS-1:0] retire_entry,

    output logic [511:0]          fifo_words,
    output logic [3:0]            fifo_wptr_gray,
    input  logic [3:0]            fifo_rptr_gray,

    output logic [31:0]           st_committed,
    output logic                  complete_busy
);

    assign admit_ready = running;

    // ======================================================================
    // Acknowledgement port register
    // ======================================================================

    logic                  ack_valid;
    logic [ENTRY_BITS-1:0] ack_entry;
    logic [5:0]            ack_line;

    always_ff @(posedge clk) begin
        if (eng_reset)
            ack_valid <= 1'b0;
        else
            ack_valid <= mem_wr_ack_valid;
    end

    always_ff @(posedge clk) begin
        ack_entry <= mem_wr_ack_tag[6 +: ENTRY_BITS];
        ack_line  <= mem_wr_ack_tag[5:0];
    end

    // ======================================================================
    // Entry state
    // ======================================================================

    logic [WINDOW_ENTRIES-1:0] admitted;
    logic [WINDOW_ENTRIES-1:0] done;
    logic [WINDOW_ENTRIES-1:0] stale;
    logic [63:0]               entry_record [WINDOW_ENTRIES];

    logic                      page_done;
    logic [ENTRY_BITS-1:0]     record_entry;
    logic                      commit_free;
    logic                      push;
    logic                      commit_valid;
    logic [ENTRY_BITS-1:0]     commit_entry;
    logic                      retry_load;
    logic [ENTRY_BITS-1:0]     retry_pointer;

    // Record fields in commit order
    always_ff @(posedge gclk) begin
        if (admit_valid)
            entry_record[admit_entry] <= {cand_index, cand_batch, cand_tag};
    end

    // Stale flags
    always_ff @(posedge gclk) begin
        for (int e = 0; e < WINDOW_ENTRIES; e++) begin
            if (admit_valid && admit_entry == ENTRY_BITS'(e))
                stale[e] <= 1'b1;
            else if (ack_valid && ack_entry == ENTRY_BITS'(e))
                stale[e] <= 1'b0;
        end
    end

    // Admitted entries
    always_ff @(posedge gclk) begin
        for (int e = 0; e < WINDOW_ENTRIES; e++) begin
            if (eng_reset)
                admitted[e] <= 1'b0;
            else if (admit_valid && admit_entry == ENTRY_BITS'(e))
                admitted[e] <= 1'b1;
            else if (push && commit_entry == ENTRY_BITS'(e))
                admitted[e] <= 1'b0;
        end
    end

    // Finished pages held back
    always_ff @(posedge gclk) begin
        for (int e = 0; e < WINDOW_ENTRIES; e++) begin
            if (eng_reset)
                done[e] <= 1'b0;
            else if (page_done && !commit_free && record_entry == ENTRY_BITS'(e))
                done[e] <= 1'b1;
            else if (retry_load && retry_pointer == ENTRY_BITS'(e))
                done[e] <= 1'b0;
        end
    end

    // ======================================================================
    // Scoreboard write
    // ======================================================================

    // Entry bit 0 selects the register file and the rest is the row.
    logic [ENTRY_BITS-2:0] ack_row;
    logic [63:0]           line_bit;
    logic [1:0]            score_write_enable;
    logic [63:0]           score_write_mask [2];

    assign ack_row  = ack_entry[ENTRY_BITS-1:1];
    assign line_bit = 64'd1 << ack_line;

    // First acknowledgement of a page rewrites the whole row. Each register
    // file looks up only its own entries, which keeps the stale select off
    // the far mask pins.
    for (genvar bank = 0; bank < 2; bank++) begin : mask
        assign score_write_mask[bank] = line_bit | {64{stale[{ack_row, 1'(bank)}]}};
    end

    // Write enables
    assign score_write_enable[0] = ack_valid & ~ack_entry[0];
    assign score_write_enable[1] = ack_valid & ack_entry[0];

    // ======================================================================
    // Scoreboard read back
    // ======================================================================

    logic                  read_valid;
    logic [ENTRY_BITS-1:0] read_entry;
    logic                  read_issue;
    logic [1:0]            score_read_enable;
    logic [6:0]            score_read_row;

    // Read-back stage
    always_ff @(posedge gclk) begin
        if (eng_reset)
            read_valid <= 1'b0;
        else
            read_valid <= ack_valid;
    end

    always_ff @(posedge gclk) begin
        read_entry <= ack_entry;
    end

    // A read of the row written on the same edge returns X, so the earlier
    // read is dropped and the later acknowledgement judges the row.
    assign read_issue = read_valid & ~(ack_valid && ack_entry == read_entry);

    // Read enables
    assign score_read_enable[0] = read_issue & ~read_entry[0];
    assign score_read_enable[1] = read_issue & read_entry[0];
    assign score_read_row       = 7'(read_entry[ENTRY_BITS-1:1]);

    // ======================================================================
    // Scoreboard register files
    // ======================================================================

    logic [63:0] score_read_data [2];

    for (genvar bank = 0; bank < 2; bank++) begin : score
        pme_sram_score sram (
            .clk          (gclk),
            .write_enable (score_write_enable[bank]),
            .write_row    (7'(ack_row)),
            .write_data   (line_bit),
            .write_mask   (score_write_mask[bank]),
            .read_enable  (score_read_enable[bank]),
            .read_row     (score_read_row),
            .read_data    (score_read_data[bank])
        );
    end

    // ======================================================================
    // Scanner and retry pointer
    // ======================================================================

    logic                  check_valid;
    logic                  row_full;
    logic                  retry_hit;
    logic [ENTRY_BITS-1:0] retry_pointer_next;

    // Check stage
    always_ff @(posedge gclk) begin
        if (eng_reset)
            check_valid <= 1'b0;
        else
            check_valid <= read_issue;
    end

    // The retry pointer visits one entry a cycle and waits on a done entry
    // until it is taken. This keeps a priority search over the window off
    // the load path, and a retry happens only after contention.
    assign retry_hit = done[retry_pointer];

    always_comb begin
        if (eng_reset)
            retry_pointer_next = '0;
        else if (retry_hit && !retry_load)
            retry_pointer_next = retry_pointer;
        else if (retry_pointer == ENTRY_BITS'(WINDOW_ENTRIES - 1))
            retry_pointer_next = '0;
        else
            retry_pointer_next = retry_pointer + 1'b1;
    end

    always_ff @(posedge gclk) begin
        retry_pointer <= retry_pointer_next;
    end

    // Entry whose record is read in the next cycle. A check in flight owns
    // the read, otherwise the retry pointer has it. Choosing it a cycle
    // early keeps this select off the wide record multiplexer.
    always_ff @(posedge gclk) begin
        if (read_issue)
            record_entry <= read_entry;
        else
            record_entry <= retry_pointer_next;
    end

    // Row full check
    assign row_full  = record_entry[0] ? &score_read_data[1] : &score_read_data[0];
    assign page_done = check_valid & row_full;

    // ======================================================================
    // Commit register
    // ======================================================================

    logic        scan_load;
    logic [63:0] record;
    logic [63:0] commit_record;
    logic [3:0]  read_pointer_gray;
    logic        queue_full;
    logic        queue_empty;

    // Push condition
    assign push        = commit_valid & ~queue_full & ~eng_reset & ~cxl_reset_in_eng;
    assign commit_free = ~commit_valid | push;

    // Load sources
    assign record     = entry_record[record_entry];
    assign scan_load  = page_done & commit_free;
    assign retry_load = retry_hit & ~check_valid & commit_free;

    always_ff @(posedge gclk) begin
        if (eng_reset)
            commit_valid <= 1'b0;
        else if (commit_free)
            commit_valid <= scan_load | retry_load;
    end

    // The record is loaded on every check, before the row is known to be
    // full, so the register file output drives only commit_valid and done.
    always_ff @(posedge gclk) begin
        if (commit_free && (check_valid || retry_hit)) begin
            commit_entry  <= record_entry;
            commit_record <= record;
        end
    end

    // ======================================================================
    // Push and retire
    // ======================================================================

    // Retire to window
    always_ff @(posedge gclk) begin
        if (eng_reset)
            retire_valid <= 1'b0;
        else
            retire_valid <= push;
    end

    always_ff @(posedge gclk) begin
        retire_entry <= commit_entry;
    end

    // Counted one cycle after the push, which keeps the queue-full compare
    // off the carry chain. The read side cannot discard a record that soon.
    always_ff @(posedge gclk) begin
        if (eng_reset)
            st_committed <= '0;
        else if (retire_valid)
            st_committed <= st_committed + 32'd1;
    end

    // ======================================================================
    // Commit queue storage and write pointer
    // ======================================================================

    logic [63:0] fifo_slot [8];
    logic [3:0]  write_pointer;
    logic [3:0]  write_pointer_next;

    // Queue slots
    always_ff @(posedge gclk) begin
        if (push)
            fifo_slot[write_pointer[2:0]] <= commit_record;
    end

    for (genvar slot = 0; slot < 8; slot++) begin : slots
        assign fifo_words[slot*64 +: 64] = fifo_slot[slot];
    end

    assign write_pointer_next = write_pointer + 4'd1;

    // Both resets must be seen for seven cycles before the pointer is
    // cleared. The read side then sees both as well and follows the clear
    // instead of reading it as a jump. The cycles are counted in a
    // thermometer rather than a binary counter, because a counter that
    // powers up unknown stays unknown in a four-state netlist simulation.
    logic [6:0] both_cycles;
    logic       pointer_clear;

    always_ff @(posedge clk) begin
        if (eng_reset && cxl_reset_in_eng)
            both_cycles <= {both_cycles[5:0], 1'b1};
        else
            both_cycles <= 7'd0;
    end

    assign pointer_clear = eng_reset & cxl_reset_in_eng & both_cycles[6];

    // Write pointer
    always_ff @(posedge clk) begin
        if (pointer_clear) begin
            write_pointer  <= '0;
            fifo_wptr_gray <= '0;
        end
        else if (push) begin
            write_pointer  <= write_pointer_next;
            fifo_wptr_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Read pointer synchronizer
    pme_sync #(
        .WIDTH (4)
    ) read_pointer_sync (
        .clk (clk),
        .d   (fifo_rptr_gray),
        .q   (read_pointer_gray)
    );

    // Queue status
    assign queue_full  = fifo_wptr_gray == {~read_pointer_gray[3:2], read_pointer_gray[1:0]};
    assign queue_empty = fifo_wptr_gray == read_pointer_gray;

    // ======================================================================
    // Region busy
    // ======================================================================

    assign complete_busy = (|admitted)
                         | (|done)
                         | ack_valid
                         | read_valid
                         | check_valid
                         | commit_valid
                         | ~queue_empty;

endmodule
