// ==========================================================================
// pme_window.sv   Window entries, hazard check and line read issue
// ==========================================================================

module pme_window #(
    parameter int  WINDOW_ENTRIES = 32,
    localparam int ENTRY_BITS     = $clog2(WINDOW_ENTRIES)
) (
    input  logic                  clk,
    input  logic                  gclk,
    input  logic                  reset,
    input  logic                  running,

    output logic                  mem_rd_req_valid,
    output logic [45:0]           mem_rd_req_addr,
    output logic [7:0]            mem_rd_req_tag,
    input  logic                  mem_rd_crd_valid,
    input  logic [3:0]            mem_rd_crd_queue,

    input  logic                  drd_valid,
    input  logic [45:0]           drd_addr,
    input  logic [7:0]            drd_tag,
    input  logic [3:0]            drd_queue_next,
    output logic                  drd_grant,

    input  logic                  cand_valid,
    input  logic [39:0]           cand_source,
    input  logic [39:0]           cand_destination,
    output logic                  cand_take,

    input  logic                  slot_avail,
    input  logic [6:0]            slot_id,
    output logic                  rd_issue,
    output logic [ENTRY_BITS-1:0] rd_issue_entry,
    output logic [5:0]            rd_issue_line,
    output logic [3:0]            rd_issue_queue,
    input  logic                  slot_release,
    input  logic [3:0]            slot_release_queue,
    input  logic [ENTRY_BITS-1:0] wr_lookup_entry,
    output logic [39:0]           wr_lookup_destination,
    output logic                  rd_req_sent,

    output logic                  admit_valid,
    output logic [ENTRY_BITS-1:0] admit_entry,
    input  logic                  admit_ready,
    input  logic                  retire_valid,
    input  logic [ENTRY_BITS-1:0] retire_entry,

    output logic                  window_busy
);

    localparam int PAIRS = WINDOW_ENTRIES * (WINDOW_ENTRIES - 1) / 2;

    // Bit of the age triangle that is set when entry first was admitted
    // before entry second (first < second).
    function automatic int pair(input int first, input int second);
        return first * WINDOW_ENTRIES - first * (first + 1) / 2 + second - first - 1;
    endfunction

    // ======================================================================
    // Entry state
    // ======================================================================

    logic [WINDOW_ENTRIES-1:0] entry_valid;
    logic [39:0]               entry_source      [WINDOW_ENTRIES];
    logic [39:0]               entry_destination [WINDOW_ENTRIES];
    logic [WINDOW_ENTRIES-1:0] entry_wait        [WINDOW_ENTRIES];
    logic [6:0]                entry_lines       [WINDOW_ENTRIES];
    logic [PAIRS-1:0]          entry_older;

    logic [3:0]                credit_level      [16];
    logic [4:0]                slot_count        [16];

    logic                      credit_return_valid;
    logic [3:0]                credit_return_queue;

    logic                      pick_valid;
    logic [WINDOW_ENTRIES-1:0] pick_select;

    // ======================================================================
    // Hazard check and admission
    // ======================================================================

    logic [WINDOW_ENTRIES-1:0] retire_hit;
    logic [WINDOW_ENTRIES-1:0] cand_match;
    logic [WINDOW_ENTRIES-1:0] free_select;
    logic                      free_seen;
    logic                      admit;

    always_comb begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            retire_hit[i] = retire_valid && retire_entry == ENTRY_BITS'(i);
        end
    end

    // An entry that retires in this cycle no longer holds the candidate back.
    always_comb begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            cand_match[i] = entry_valid[i] && !retire_hit[i]
                && (cand_source == entry_source[i]
                    || cand_source == entry_destination[i]
                    || cand_destination == entry_source[i]
                    || cand_destination == entry_destination[i]);
        end
    end

    always_comb begin
        admit_entry = '0;
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            if (free_select[i]) begin
                admit_entry = admit_entry | ENTRY_BITS'(i);
            end
        end
    end

    assign admit       = running && admit_ready && cand_valid && free_seen;
    assign admit_valid = admit;
    assign cand_take   = admit;

    // ======================================================================
    // Next free entry
    // ======================================================================

    // The lowest free entry is registered, so that admission needs no search.
    // It is found from the valid bits of the next cycle, and both searches
    // run ahead of admit, which only chooses one.
    function automatic logic [WINDOW_ENTRIES-1:0] lowest(input logic [WINDOW_ENTRIES-1:0] vector);
        logic [WINDOW_ENTRIES-1:0] seen;

        // log-depth prefix OR
        seen = vector;
        for (int span = 1; span < WINDOW_ENTRIES; span = span * 2) begin
            seen = seen | (seen << span);
        end
        return vector & ~(seen << 1);
    endfunction

    logic [WINDOW_ENTRIES-1:0] free_kept;
    logic [WINDOW_ENTRIES-1:0] free_taken;

    assign free_kept  = ~(entry_valid & ~retire_hit);
    assign free_taken = free_kept & ~free_select;

    always_ff @(posedge gclk) begin
        if (reset) begin
            free_select <= WINDOW_ENTRIES'(1);
            free_seen   <= 1'b1;
        end else if (admit) begin
            free_select <= lowest(free_taken);
            free_seen   <= |free_taken;
        end else begin
            free_select <= lowest(free_kept);
            free_seen   <= |free_kept;
        end
    end

    // ======================================================================
    // Entry update
    // ======================================================================

    always_ff @(posedge gclk) begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            if (reset) begin
                entry_valid[i] <= 1'b0;
            end else if (admit && free_select[i]) begin
                entry_valid[i] <= 1'b1;
            end else if (retire_hit[i]) begin
                entry_valid[i] <= 1'b0;
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            if (admit && free_select[i]) begin
                entry_source[i]      <= cand_source;
                entry_destination[i] <= cand_destination;
            end
        end
    end

    // The match vector of an admitted page is registered once and copied
    // into its entry one cycle later, and the pick reads that register in
    // the meantime. Steering the compare into every row of entry_wait put a
    // fanout of WINDOW_ENTRIES behind each 40-bit compare.
    logic [WINDOW_ENTRIES-1:0] admit_select;
    logic [WINDOW_ENTRIES-1:0] admit_match;
    logic [WINDOW_ENTRIES-1:0] wait_clear;

    always_ff @(posedge gclk) begin
        if (reset) begin
            admit_select <= '0;
        end else begin
            admit_select <= admit ? free_select : '0;
        end
    end

    always_ff @(posedge gclk) begin
        admit_match <= cand_match;
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            if (admit_select[i]) begin
                entry_wait[i] <= admit_match & ~retire_hit;
            end else begin
                entry_wait[i] <= entry_wait[i] & ~retire_hit;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            wait_clear[i] = admit_select[i] ? admit_match == '0 : entry_wait[i] == '0;
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            if (admit && free_select[i]) begin
                entry_lines[i] <= 7'd0;
            end else if (rd_issue && pick_select[i]) begin
                entry_lines[i] <= entry_lines[i] + 7'd1;
            end
        end
    end

    // The admitted entry becomes younger than every other entry.
    always_ff @(posedge gclk) begin
        for (int first = 0; first < WINDOW_ENTRIES; first++) begin
            for (int second = 0; second < WINDOW_ENTRIES; second++) begin
                if (second > first && admit && free_select[second]) begin
                    entry_older[pair(first, second)] <= 1'b1;
                end else if (second > first && admit && free_select[first]) begin
                    entry_older[pair(first, second)] <= 1'b0;
                end
            end
        end
    end

    // ======================================================================
    // Line read pick
    // ======================================================================

    // The held pick has reserved a credit, a slot count and a line, but the
    // counters only see it when it issues. Its queues are not known in time
    // to be compared, so every queue keeps one credit and one slot in hand
    // for a held pick, whether or not one is held. A waiting descriptor read
    // keeps one more credit of its own queue. This leaves three credits and
    // 15 slots per queue to the picks, which the fabric rate does not need.
    logic [15:0]               credit_above_one;
    logic [15:0]               credit_above_two;
    logic [15:0]               slot_ok;
    logic [3:0]                drd_queue;
    logic [3:0]                entry_source_queue      [WINDOW_ENTRIES];
    logic [3:0]                entry_destination_queue [WINDOW_ENTRIES];
    logic [5:0]                entry_line              [WINDOW_ENTRIES];
    logic [WINDOW_ENTRIES-1:0] eligible;
    logic [WINDOW_ENTRIES-1:0] pick_next;
    logic                      pick_load;

    assign drd_queue = drd_addr[9:6];

    for (genvar q = 0; q < 16; q++) begin : queue_state
        assign credit_above_one[q] = credit_level[q][1];
        assign credit_above_two[q] = credit_level[q][2];
        assign slot_ok[q]          = slot_count[q] < 5'd15;
    end

    // The waiting descriptor read is matched against each entry's own source
    // queue, so that the credit tests of the queues do not wait for fetch.
    for (genvar i = 0; i < WINDOW_ENTRIES; i++) begin : entry_pick
        logic lines_left;
        logic read_waiting;
        logic credit_ok;

        assign entry_source_queue[i]      = entry_source[i][3:0];
        assign entry_destination_queue[i] = entry_destination[i][3:0];
        assign entry_line[i]              = entry_lines[i][5:0];

        assign lines_left   = entry_lines[i] != 7'd64
            && !(pick_valid && pick_select[i] && entry_lines[i] == 7'd63);
        assign read_waiting = drd_valid && drd_queue == entry_source_queue[i];
        assign credit_ok    = read_waiting ? credit_above_two[entry_source_queue[i]]
                                           : credit_above_one[entry_source_queue[i]];
        assign eligible[i]  = entry_valid[i]
            && wait_clear[i]
            && lines_left
            && credit_ok
            && slot_ok[entry_destination_queue[i]];
    end

    // oldest eligible entry
    always_comb begin
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            pick_next[i] = eligible[i];
            for (int j = 0; j < WINDOW_ENTRIES; j++) begin
                if (j < i && eligible[j] && entry_older[pair(j, i)]) begin
                    pick_next[i] = 1'b0;
                end
                if (j > i && eligible[j] && !entry_older[pair(i, j)]) begin
                    pick_next[i] = 1'b0;
                end
            end
        end
    end

    assign pick_load = !pick_valid || rd_issue;

    always_ff @(posedge gclk) begin
        if (reset) begin
            pick_valid <= 1'b0;
        end else if (pick_load) begin
            pick_valid <= |eligible;
        end
    end

    always_ff @(posedge gclk) begin
        if (pick_load) begin
            pick_select <= pick_next;
        end
    end

    // ======================================================================
    // Line read issue and descriptor read grant
    // ======================================================================

    logic [39:0]               pick_source;
    logic [5:0]                pick_line;
    logic [3:0]                pick_source_queue;
    logic [3:0]                pick_destination_queue;

    always_comb begin
        pick_source            = '0;
        pick_line              = '0;
        pick_destination_queue = '0;
        rd_issue_entry         = '0;
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            if (pick_select[i]) begin
                pick_source            = pick_source | entry_source[i];
                pick_line              = pick_line | entry_line[i];
                pick_destination_queue = pick_destination_queue | entry_destination_queue[i];
                rd_issue_entry         = rd_issue_entry | ENTRY_BITS'(i);
            end
        end
    end

    assign pick_source_queue = pick_source[3:0];

    logic grant_bound_q;

    // A line read issues whenever the waiting descriptor read is not granted,
    // so a read that waits for a credit stops no other queue. The issue tests
    // a registered bound of the grant to keep the credit multiplexer off its
    // path. The bound leaves out the spends of the cycle before, which costs
    // at most one idle cycle.
    assign drd_grant = running && drd_valid
        && (pick_valid ? credit_level[drd_queue][1] : credit_level[drd_queue][0]);
    assign rd_issue  = running && pick_valid && slot_avail && !(drd_valid && grant_bound_q);

    assign rd_issue_line  = pick_line;
    assign rd_issue_queue = pick_destination_queue;

    // ======================================================================
    // Read request port
    // ======================================================================

    logic rd_req_valid_q;
    logic port_reset_q;

    always_ff @(posedge gclk) begin
        if (reset) begin
            rd_req_valid_q <= 1'b0;
        end else begin
            rd_req_valid_q <= drd_grant || rd_issue;
        end
    end

    // The port valid falls as the engine reset asserts, before the edge that
    // clears its register. A flop of its own keeps the reset tree off the
    // port path.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            port_reset_q <= 1'b1;
        end else begin
            port_reset_q <= 1'b0;
        end
    end

    assign mem_rd_req_valid = rd_req_valid_q & ~port_reset_q;

    always_ff @(posedge gclk) begin
        if (drd_grant) begin
            mem_rd_req_addr <= drd_addr;
            mem_rd_req_tag  <= drd_tag;
        end else begin
            mem_rd_req_addr <= {pick_source, pick_line};
            mem_rd_req_tag  <= {1'b0, slot_id};
        end
    end

    assign rd_req_sent = rd_req_valid_q;

    // ======================================================================
    // Read credits and destination slot counts
    // ======================================================================

    // The credit port has no ready, so it samples every edge.
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_return_valid <= 1'b0;
        end else begin
            credit_return_valid <= mem_rd_crd_valid;
        end
    end

    always_ff @(posedge clk) begin
        credit_return_queue <= mem_rd_crd_queue;
    end

    // Credits are held as a thermometer code (bit k set while more than k
    // credits are held), so every credit test is one flop. A queue never
    // holds more than 4. Both outcomes of each count come from registers and
    // the issue or the grant only chooses one, which never happen together.
    logic [3:0] credit_kept  [16];
    logic [3:0] credit_spent [16];
    logic [4:0] slot_kept    [16];
    logic [4:0] slot_taken   [16];

    for (genvar q = 0; q < 16; q++) begin : queue_update
        logic returned;

        assign returned        = credit_return_valid && credit_return_queue == 4'(q);
        assign credit_kept[q]  = returned ? {credit_level[q][2:0], 1'b1} : credit_level[q];
        assign credit_spent[q] = returned ? credit_level[q] : {1'b0, credit_level[q][3:1]};
        assign slot_kept[q]    = slot_count[q] - 5'(slot_release && slot_release_queue == 4'(q));
        assign slot_taken[q]   = slot_kept[q] + 5'd1;
    end

    // Grant bound of the issue, for both queues that the descriptor read can
    // hold next, since the fetch region's clock may not load its address
    always_ff @(posedge clk) begin
        if (reset) begin
            grant_bound_q <= 1'b1;
        end else begin
            grant_bound_q <= credit_kept[drd_queue][1] || credit_kept[drd_queue_next][1];
        end
    end

    always_ff @(posedge gclk) begin
        for (int q = 0; q < 16; q++) begin
            if (reset) begin
                credit_level[q] <= 4'b1111;
            end else if ((rd_issue && pick_source_queue == 4'(q)) || (drd_grant && drd_queue == 4'(q))) begin
                credit_level[q] <= credit_spent[q];
            end else begin
                credit_level[q] <= credit_kept[q];
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int q = 0; q < 16; q++) begin
            if (reset) begin
                slot_count[q] <= 5'd0;
            end else if (rd_issue && pick_destination_queue == 4'(q)) begin
                slot_count[q] <= slot_taken[q];
            end else begin
                slot_count[q] <= slot_kept[q];
            end
        end
    end

    // ======================================================================
    // Write address lookup and busy
    // ======================================================================

    always_comb begin
        wr_lookup_destination = '0;
        for (int i = 0; i < WINDOW_ENTRIES; i++) begin
            if (wr_lookup_entry == ENTRY_BITS'(i)) begin
                wr_lookup_destination = wr_lookup_destination | entry_destination[i];
            end
        end
    end

    always_comb begin
        window_busy = |entry_valid;
        for (int q = 0; q < 16; q++) begin
            window_busy = window_busy || credit_level[q] != 4'b1111;
        end
    end

endmodule
