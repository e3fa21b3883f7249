// ==========================================================================
// pme_stage.sv   Return pipeline, staging slots, drain and write port
// ==========================================================================

module pme_stage #(
  parameter int WINDOW_ENTRIES = 32
) (
  input  logic                              clk,
  input  logic                              gclk,
  input  logic                              reset,
  input  logic                              running,

  input  logic                              mem_rd_ret_valid,
  input  logic [7:0]                        mem_rd_ret_tag,
  input  logic                              mem_rd_ret_beat,
  input  logic [255:0]                      mem_rd_ret_data,

  output logic                              mem_wr_req_valid,
  output logic [45:0]                       mem_wr_req_addr,
  output logic [15:0]                       mem_wr_req_tag,
  input  logic                              mem_wr_crd_valid,
  input  logic [3:0]                        mem_wr_crd_queue,
  output logic                              mem_wr_dat_valid,
  output logic [255:0]                      mem_wr_dat_data,

  output logic                              dret_valid,
  output logic [6:0]                        dret_tag,
  output logic                              dret_beat,
  output logic [255:0]                      dret_data,

  output logic                              slot_avail,
  output logic [6:0]                        slot_id,
  input  logic                              rd_issue,
  input  logic [$clog2(WINDOW_ENTRIES)-1:0] rd_issue_entry,
  input  logic [5:0]                        rd_issue_line,
  input  logic [3:0]                        rd_issue_queue,
  output logic                              slot_release,
  output logic [3:0]                        slot_release_queue,
  output logic [$clog2(WINDOW_ENTRIES)-1:0] wr_lookup_entry,
  input  logic [39:0]                       wr_lookup_destination,
  input  logic                              rd_req_sent,

  output logic                              stage_busy
);

  localparam int ENTRY_BITS = $clog2(WINDOW_ENTRIES);

  // lowest set bit as one-hot, looked up in groups of four rows
  function automatic logic [31:0] first_set(input logic [31:0] vector);
    logic [7:0] group_any;
    logic       seen;
    for (int group = 0; group < 8; group++)
      group_any[group] = |vector[4 * group +: 4];
    for (int group = 0; group < 8; group++) begin
      seen = |(group_any & ((8'd1 << group) - 8'd1));
      for (int offset = 0; offset < 4; offset++) begin
        first_set[4 * group + offset] = vector[4 * group + offset] && !seen;
        seen = seen || vector[4 * group + offset];
      end
    end
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    encode = '0;
    for (int row = 0; row < 32; row++)
      if (one_hot[row])
        encode = encode | 5'(row);
  endfunction

  // --------------------------------------------------------------------------
  // Return pipeline
  // --------------------------------------------------------------------------

  // stage 1, port register on the ungated clock
  logic         return_valid;
  logic [6:0]   return_tag;
  logic         return_beat;
  logic [255:0] return_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      dret_valid   <= 1'b0;
    end else begin
      return_valid <= mem_rd_ret_valid && !mem_rd_ret_tag[7];
      dret_valid   <= mem_rd_ret_valid && mem_rd_ret_tag[7];
    end
  end

  always_ff @(posedge clk) begin
    return_tag  <= mem_rd_ret_tag[6:0];
    return_beat <= mem_rd_ret_beat;
    return_data <= mem_rd_ret_data;
  end

  assign dret_tag  = return_tag;
  assign dret_beat = return_beat;
  assign dret_data = return_data;

  // stage 2, channel register
  logic         channel_valid;
  logic [6:0]   channel_slot;
  logic         channel_beat;
  logic [255:0] channel_data;

  always_ff @(posedge gclk) begin
    if (reset)
      channel_valid <= 1'b0;
    else
      channel_valid <= return_valid;
  end

  always_ff @(posedge gclk) begin
    channel_slot <= return_tag;
    channel_beat <= return_beat;
    channel_data <= return_data;
  end

  // stage 3, bank input register
  logic         bank_in_valid;
  logic [6:0]   bank_in_slot;
  logic         bank_in_beat;
  logic [255:0] bank_in_data;

  always_ff @(posedge gclk) begin
    if (reset)
      bank_in_valid <= 1'b0;
    else
      bank_in_valid <= channel_valid;
  end

  always_ff @(posedge gclk) begin
    bank_in_slot <= channel_slot;
    bank_in_beat <= channel_beat;
    bank_in_data <= channel_data;
  end

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------

  // Counted in beats on the ungated clock. A descriptor read can be sent
  // while this region is still asleep, so a gated count would miss it.
  logic [8:0] outstanding_beats;
  logic       return_any;

  assign return_any = return_valid || dret_valid;

  always_ff @(posedge clk) begin
    if (reset)
      outstanding_beats <= '0;
    else if (rd_req_sent && !return_any)
      outstanding_beats <= outstanding_beats + 9'd2;
    else if (rd_req_sent)
      outstanding_beats <= outstanding_beats + 9'd1;
    else if (return_any)
      outstanding_beats <= outstanding_beats - 9'd1;
  end

  // --------------------------------------------------------------------------
  // Write credits
  // --------------------------------------------------------------------------

  logic       credit_return_valid;
  logic [3:0] credit_return_queue;

  always_ff @(posedge clk) begin
    if (reset)
      credit_return_valid <= 1'b0;
    else
      credit_return_valid <= mem_wr_crd_valid;
  end

  always_ff @(posedge clk) begin
    credit_return_queue <= mem_wr_crd_queue;
  end

  logic [2:0]  credit_count [16];
  logic [2:0]  credit_count_next [16];
  logic [15:0] credit_avail_next;
  logic        credit_out;
  logic        pick_fire;
  logic [3:0]  pick_queue;

  always_comb begin
    credit_out = 1'b0;
    for (int queue = 0; queue < 16; queue++) begin
      credit_count_next[queue] = credit_count[queue];
      if (credit_return_valid && credit_return_queue == 4'(queue)
          && !(pick_fire && pick_queue == 4'(queue)))
        credit_count_next[queue] = credit_count[queue] + 3'd1;
      else if (pick_fire && pick_queue == 4'(queue)
               && !(credit_return_valid && credit_return_queue == 4'(queue)))
        credit_count_next[queue] = credit_count[queue] - 3'd1;

      credit_avail_next[queue] = credit_count_next[queue] != 3'd0;
      if (credit_count[queue] != 3'd4)
        credit_out = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    for (int queue = 0; queue < 16; queue++) begin
      if (reset)
        credit_count[queue] <= 3'd4;
      else
        credit_count[queue] <= credit_count_next[queue];
    end
  end

  // --------------------------------------------------------------------------
  // Slot state and metadata
  // --------------------------------------------------------------------------

  logic [127:0]          slot_busy;
  logic [127:0]          landed_beat0;
  logic [127:0]          landed_beat1;
  logic [ENTRY_BITS-1:0] slot_entry [128];
  logic [5:0]            slot_line [128];
  logic [3:0]            slot_queue [128];

  logic                  offer_valid;
  logic [6:0]            offer_slot;
  logic                  read_valid;
  logic [6:0]            read_slot;
  logic                  read_beat;
  logic                  release_now;
  logic [6:0]            pick_slot;

  assign release_now = read_valid && read_beat;

  // occupied slots, counted to keep a 128-input OR off the gate enable
  logic [7:0] occupied_slots;

  always_ff @(posedge gclk) begin
    if (reset)
      occupied_slots <= '0;
    else if (rd_issue && !release_now)
      occupied_slots <= occupied_slots + 8'd1;
    else if (release_now && !rd_issue)
      occupied_slots <= occupied_slots - 8'd1;
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      slot_busy    <= '0;
      landed_beat0 <= '0;
      landed_beat1 <= '0;
    end else begin
      if (rd_issue)
        slot_busy[offer_slot] <= 1'b1;
      if (release_now)
        slot_busy[read_slot] <= 1'b0;

      if (bank_in_valid && !bank_in_beat)
        landed_beat0[bank_in_slot] <= 1'b1;
      if (bank_in_valid && bank_in_beat)
        landed_beat1[bank_in_slot] <= 1'b1;
      if (pick_fire) begin
        landed_beat0[pick_slot] <= 1'b0;
        landed_beat1[pick_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 128; slot++) begin
      if (rd_issue && offer_slot == 7'(slot)) begin
        slot_entry[slot] <= rd_issue_entry;
        slot_line[slot]  <= rd_issue_line;
        slot_queue[slot] <= rd_issue_queue;
      end
    end
  end

  // Each slot keeps a copy of "destination queue holds a credit" that steers
  // the candidate search, so the search needs no 16:1 multiplexer per slot.
  // A credit return sets the copies of its queue. A pick that takes the last
  // credit clears them one cycle later from a register. The pick checks the
  // candidate's queue against the counters again, so a stale copy only costs
  // that bank one pick.
  logic [127:0] slot_credit;
  logic [127:0] slot_hit_return;
  logic [127:0] slot_hit_exhaust;
  logic [15:0]  credit_avail_take;
  logic         exhaust_valid;
  logic [3:0]   exhaust_queue;

  always_comb begin
    for (int queue = 0; queue < 16; queue++)
      credit_avail_take[queue] = credit_count[queue] != 3'd0
                                 || (credit_return_valid && credit_return_queue == 4'(queue));

    for (int slot = 0; slot < 128; slot++) begin
      slot_hit_return[slot]  = credit_return_valid && slot_queue[slot] == credit_return_queue;
      slot_hit_exhaust[slot] = exhaust_valid && slot_queue[slot] == exhaust_queue;
    end
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 128; slot++) begin
      if (rd_issue && offer_slot == 7'(slot))
        slot_credit[slot] <= credit_avail_take[rd_issue_queue];
      else if (slot_hit_return[slot])
        slot_credit[slot] <= 1'b1;
      else if (slot_hit_exhaust[slot])
        slot_credit[slot] <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset)
      exhaust_valid <= 1'b0;
    else
      exhaust_valid <= pick_fire && !credit_avail_next[pick_queue];
  end

  always_ff @(posedge gclk) begin
    exhaust_queue <= pick_queue;
  end

  // --------------------------------------------------------------------------
  // Slot offer
  // --------------------------------------------------------------------------

  // The next offer is searched from the slots that are free and not offered
  // now, starting in the bank after the offered one, so rd_issue only has to
  // steer the final multiplexer.
  logic [127:0] offer_free;
  logic [31:0]  bank_free [4];
  logic [3:0]   bank_has_free;
  logic [4:0]   bank_free_row [4];
  logic         alternate_valid;
  logic [1:0]   alternate_bank;
  logic [1:0]   alternate_scan;
  logic [6:0]   alternate_slot;
  logic [1:0]   offer_bank;

  assign offer_bank = offer_slot[1:0];

  always_comb begin
    offer_free = ~slot_busy;
    if (offer_valid)
      offer_free[offer_slot] = 1'b0;

    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 32; row++)
        bank_free[bank][row] = offer_free[4 * row + bank];
      bank_has_free[bank] = |bank_free[bank];
      bank_free_row[bank] = encode(first_set(bank_free[bank]));
    end

    alternate_valid = 1'b0;
    alternate_bank  = '0;
    alternate_scan  = '0;
    for (int step = 4; step >= 1; step--) begin
      alternate_scan = offer_bank + 2'(step);
      if (bank_has_free[alternate_scan]) begin
        alternate_valid = 1'b1;
        alternate_bank  = alternate_scan;
      end
    end
    alternate_slot = {bank_free_row[alternate_bank], alternate_bank};
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_slot  <= '0;
    end else if (rd_issue || !offer_valid) begin
      offer_valid <= alternate_valid;
      offer_slot  <= alternate_slot;
    end
  end

  assign slot_avail = offer_valid && running;
  assign slot_id    = offer_slot;

  // --------------------------------------------------------------------------
  // Drain candidates
  // --------------------------------------------------------------------------

  // One candidate per bank is registered every cycle, as a one-hot row with
  // its destination queue. A pick blocks the next cycle's pick, so the
  // candidates that a pick uses were searched after the previous pick had
  // changed the slot state and the credit copies.
  logic [127:0]          slot_ready;
  logic [31:0]           bank_request [4];
  logic [31:0]           bank_request_late [4];
  logic [31:0]           bank_pick [4];
  logic [3:0]            bank_found;
  logic [3:0]            bank_next_queue [4];
  logic [4:0]            last_row [4];

  logic [3:0]            candidate_valid;
  logic [31:0]           candidate_pick [4];
  logic [4:0]            candidate_row [4];
  logic [3:0]            candidate_queue [4];

  always_comb begin
    for (int slot = 0; slot < 128; slot++)
      slot_ready[slot] = landed_beat0[slot] && landed_beat1[slot]
                         && slot_credit[slot] && !slot_hit_exhaust[slot];

    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 32; row++) begin
        bank_request[bank][row]      = slot_ready[4 * row + bank];
        bank_request_late[bank][row] = slot_ready[4 * row + bank]
                                       && 5'(row) > last_row[bank];
      end
      bank_found[bank] = |bank_request[bank];

      // round robin within a bank, rows after the last pick first
      if (|bank_request_late[bank])
        bank_pick[bank] = first_set(bank_request_late[bank]);
      else
        bank_pick[bank] = first_set(bank_request[bank]);

      bank_next_queue[bank] = '0;
      for (int row = 0; row < 32; row++)
        if (bank_pick[bank][row])
          bank_next_queue[bank] = bank_next_queue[bank] | slot_queue[4 * row + bank];
    end
  end

  always_ff @(posedge gclk) begin
    if (reset)
      candidate_valid <= '0;
    else
      candidate_valid <= bank_found;
  end

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < 4; bank++) begin
      candidate_pick[bank]  <= bank_pick[bank];
      candidate_row[bank]   <= encode(bank_pick[bank]);
      candidate_queue[bank] <= bank_next_queue[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Drain pick
  // --------------------------------------------------------------------------

  // A pick in cycle P reads its bank at the ends of P+1 and P+2. The beat in
  // the channel register writes at the end of P+1 and the beat in the return
  // register at the end of P+2, so both banks are skipped. The bank input
  // beat writes at the end of P and cannot collide.
  logic [3:0] bank_clear;
  logic [3:0] bank_eligible;
  logic       pick_any;
  logic [1:0] pick_bank;
  logic [1:0] pick_scan;
  logic [1:0] last_bank;
  logic [1:0] return_bank;
  logic [1:0] channel_bank;

  assign return_bank  = return_tag[1:0];
  assign channel_bank = channel_slot[1:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_clear[bank] = !(return_valid && return_bank == 2'(bank))
                         && !(channel_valid && channel_bank == 2'(bank));
      bank_eligible[bank] = candidate_valid[bank] && bank_clear[bank];
    end

    pick_any  = 1'b0;
    pick_bank = '0;
    pick_scan = '0;
    for (int step = 4; step >= 1; step--) begin
      pick_scan = last_bank + 2'(step);
      if (bank_eligible[pick_scan]) begin
        pick_any  = 1'b1;
        pick_bank = pick_scan;
      end
    end

    pick_fire  = pick_any && !(read_valid && !read_beat);
    pick_slot  = {candidate_row[pick_bank], pick_bank};
    pick_queue = candidate_queue[pick_bank];
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      last_bank <= '0;
      for (int bank = 0; bank < 4; bank++)
        last_row[bank] <= '0;
    end else if (pick_fire) begin
      last_bank           <= pick_bank;
      last_row[pick_bank] <= candidate_row[pick_bank];
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads and write request
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] drain_entry;
  logic [5:0]            drain_line;
  logic [3:0]            drain_queue;
  logic [5:0]            drain_entry_wide;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [5:0]            pick_line;

  // metadata of the picked slot, read with the one-hot row of its bank
  always_comb begin
    pick_entry = '0;
    pick_line  = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 32; row++) begin
        if (pick_bank == 2'(bank) && candidate_pick[bank][row]) begin
          pick_entry = pick_entry | slot_entry[4 * row + bank];
          pick_line  = pick_line | slot_line[4 * row + bank];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= pick_fire || (read_valid && !read_beat);
  end

  always_ff @(posedge gclk) begin
    read_beat <= !pick_fire;
    if (pick_fire) begin
      read_slot   <= pick_slot;
      drain_entry <= pick_entry;
      drain_line  <= pick_line;
      drain_queue <= pick_queue;
    end
  end

  assign wr_lookup_entry = drain_entry;

  always_comb begin
    drain_entry_wide                 = '0;
    drain_entry_wide[ENTRY_BITS-1:0] = drain_entry;
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      mem_wr_req_valid <= 1'b0;
      slot_release     <= 1'b0;
    end else begin
      mem_wr_req_valid <= read_valid && !read_beat;
      slot_release     <= release_now;
    end
  end

  always_ff @(posedge gclk) begin
    mem_wr_req_addr    <= {wr_lookup_destination, drain_line};
    mem_wr_req_tag     <= {4'b0000, drain_entry_wide, drain_line};
    slot_release_queue <= drain_queue;
  end

  // --------------------------------------------------------------------------
  // Staging banks
  // --------------------------------------------------------------------------

  logic [255:0] bank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    localparam logic [1:0] BANK = bank[1:0];

    logic       bank_write;
    logic       bank_read;
    logic [5:0] bank_address;

    // the return beat always wins the port; the pick keeps reads away
    assign bank_write   = bank_in_valid && bank_in_slot[1:0] == BANK;
    assign bank_read    = read_valid && read_slot[1:0] == BANK;
    assign bank_address = bank_write ? {bank_in_slot[6:2], bank_in_beat}
                                     : {read_slot[6:2], read_beat};

    pme_sram_stage u_sram (
      .clk        (gclk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_in_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic       drain_data_valid;
  logic [1:0] drain_data_bank;

  always_ff @(posedge gclk) begin
    if (reset) begin
      drain_data_valid <= 1'b0;
      mem_wr_dat_valid <= 1'b0;
    end else begin
      drain_data_valid <= read_valid;
      mem_wr_dat_valid <= drain_data_valid;
    end
  end

  always_ff @(posedge gclk) begin
    drain_data_bank <= read_slot[1:0];
    mem_wr_dat_data <= bank_read_data[drain_data_bank];
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  assign stage_busy = outstanding_beats != '0
                      || occupied_slots != '0
                      || credit_out
                      || drain_data_valid
                      || mem_wr_dat_valid;

endmodule
