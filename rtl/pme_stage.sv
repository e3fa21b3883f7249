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

  // lowest set bit as one-hot, searched in groups of four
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

  // rows after the lowest set bit, by a log-depth prefix OR
  function automatic logic [31:0] rows_after(input logic [31:0] vector);
    logic [31:0] seen;
    seen = vector;
    for (int span = 1; span < 32; span = span * 2)
      seen = seen | (seen << span);
    rows_after = seen << 1;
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

  // The credit of a pick is taken one cycle after the pick, from the drain
  // registers, to keep the pick decision off the counters. A pick cannot
  // follow in that cycle, so no pick sees the late count. drain_exhausts is
  // registered with the pick and marks a pick that takes the last credit of
  // its queue.
  logic                  read_valid;
  logic [6:0]            read_slot;
  logic                  read_beat;
  logic [ENTRY_BITS-1:0] drain_entry;
  logic [5:0]            drain_line;
  logic [3:0]            drain_queue;
  logic                  drain_new;
  logic                  drain_exhausts;
  logic [2:0]            credit_count [16];
  logic                  credit_out;

  assign drain_new = read_valid && !read_beat;

  always_ff @(posedge gclk) begin
    for (int queue = 0; queue < 16; queue++) begin
      if (reset)
        credit_count[queue] <= 3'd4;
      else if (credit_return_valid && credit_return_queue == 4'(queue)
               && !(drain_new && drain_queue == 4'(queue)))
        credit_count[queue] <= credit_count[queue] + 3'd1;
      else if (drain_new && drain_queue == 4'(queue)
               && !(credit_return_valid && credit_return_queue == 4'(queue)))
        credit_count[queue] <= credit_count[queue] - 3'd1;
    end
  end

  always_comb begin
    credit_out = 1'b0;
    for (int queue = 0; queue < 16; queue++)
      if (credit_count[queue] != 3'd4)
        credit_out = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Slot state and metadata
  // --------------------------------------------------------------------------

  logic [127:0]          slot_busy;
  logic [127:0]          landed_beat0;
  logic [127:0]          landed_beat1;
  logic [127:0]          drain_clear;
  logic [ENTRY_BITS-1:0] slot_entry [128];
  logic [5:0]            slot_line [128];
  logic [3:0]            slot_queue [128];

  logic                  offer_valid;
  logic [6:0]            offer_slot;
  logic                  pick_fire;
  logic                  release_now;

  logic [127:0]          landed_set0;
  logic [127:0]          landed_set1;

  assign release_now = read_valid && read_beat;

  always_comb begin
    landed_set0 = '0;
    landed_set1 = '0;
    if (bank_in_valid && !bank_in_beat)
      landed_set0[bank_in_slot] = 1'b1;
    if (bank_in_valid && bank_in_beat)
      landed_set1[bank_in_slot] = 1'b1;
  end

  // a slot never lands a beat in the cycle that it is picked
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

      landed_beat0 <= (landed_beat0 | landed_set0) & ~drain_clear;
      landed_beat1 <= (landed_beat1 | landed_set1) & ~drain_clear;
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

  // occupied slots, counted to keep a 128-input OR off the gate enable
  logic [7:0] occupied_slots;
  logic [7:0] occupied_up;
  logic [7:0] occupied_down;
  logic       count_up;
  logic       count_down;

  // Both counts come from the register, and the late issue only chooses
  // one. The AND-OR keeps synthesis from sharing one adder behind it.
  assign occupied_up   = occupied_slots + 8'd1;
  assign occupied_down = occupied_slots - 8'd1;
  assign count_up      = rd_issue && !release_now;
  assign count_down    = release_now && !rd_issue;

  always_ff @(posedge gclk) begin
    if (reset)
      occupied_slots <= '0;
    else
      occupied_slots <= ({8{count_up}} & occupied_up)
                      | ({8{count_down}} & occupied_down)
                      | ({8{!count_up && !count_down}} & occupied_slots);
  end

  // Each slot keeps a copy of "destination queue holds a credit", so the
  // drain search needs no 16:1 multiplexer per slot. A credit return sets the
  // copies of its queue. A pick that takes the last credit of its queue
  // clears them in the following cycle, and the search masks them in that
  // cycle with the same compare.
  logic [127:0] slot_credit;
  logic [127:0] slot_hit_return;
  logic [127:0] slot_hit_exhaust;
  logic [15:0]  credit_avail_take;
  logic         take_exhausted;

  // a return in the cycle after the pick keeps the queue's credit
  assign take_exhausted = drain_exhausts && rd_issue_queue == drain_queue
                          && !(credit_return_valid && credit_return_queue == drain_queue);

  always_comb begin
    for (int queue = 0; queue < 16; queue++)
      credit_avail_take[queue] = credit_count[queue] != 3'd0
                                 || (credit_return_valid && credit_return_queue == 4'(queue));

    for (int slot = 0; slot < 128; slot++) begin
      slot_hit_return[slot]  = credit_return_valid && slot_queue[slot] == credit_return_queue;
      slot_hit_exhaust[slot] = drain_exhausts && slot_queue[slot] == drain_queue;
    end
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 128; slot++) begin
      if (rd_issue && offer_slot == 7'(slot))
        slot_credit[slot] <= credit_avail_take[rd_issue_queue] && !take_exhausted;
      else if (slot_hit_return[slot])
        slot_credit[slot] <= 1'b1;
      else if (slot_hit_exhaust[slot])
        slot_credit[slot] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slot offer
  // --------------------------------------------------------------------------

  // The next offer is searched from the free slots, starting in the bank
  // after the offered one, so rd_issue only has to steer the final
  // multiplexer. While an offer stands its own bank is left out of the
  // search, which keeps the offered slot out without a 128-bit mask on this
  // path. When only that bank has free slots, one cycle goes without an
  // offer and the next search takes every bank.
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
      if (bank_has_free[alternate_scan] && !(offer_valid && step == 4)) begin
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
  // Drain search
  // --------------------------------------------------------------------------

  // One candidate per bank is registered every cycle as a one-hot row. A
  // pick blocks the next cycle's pick, so the candidates that a pick uses
  // were searched after the previous pick had changed the slot state. The
  // credit copies of a queue whose last credit a pick took clear one cycle
  // after the pick, so the candidates searched in that cycle may still hold
  // the queue. Their slots are registered in that cycle, and the pick two
  // cycles later skips them, which keeps the credit mask out of the 32-bit
  // search.
  logic [127:0] slot_ready;
  logic [31:0]  bank_request [4];
  logic [31:0]  request_above [4];
  logic [31:0]  bank_pick [4];
  logic [31:0]  bank_after [4];
  logic [3:0]   bank_found;
  logic [31:0]  row_above [4];
  logic [3:0]   candidate_valid;
  logic [31:0]  candidate_pick [4];
  logic [31:0]  candidate_after [4];

  always_comb begin
    for (int slot = 0; slot < 128; slot++)
      slot_ready[slot] = landed_beat0[slot] && landed_beat1[slot]
                         && slot_credit[slot];

    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 32; row++) begin
        bank_request[bank][row] = slot_ready[4 * row + bank];
      end
      bank_found[bank]    = |bank_request[bank];
      request_above[bank] = bank_request[bank] & row_above[bank];

      // Round robin over 32 rows. The rows above the last pick and all rows
      // are searched side by side, and the first search wins when it finds
      // a row. One search over both copies in series mapped to a ripple of
      // 16 groups.
      if (|request_above[bank]) begin
        bank_pick[bank]  = first_set(request_above[bank]);
        bank_after[bank] = rows_after(request_above[bank]);
      end else begin
        bank_pick[bank]  = first_set(bank_request[bank]);
        bank_after[bank] = rows_after(bank_request[bank]);
      end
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
      candidate_after[bank] <= bank_after[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Drain pick
  // --------------------------------------------------------------------------

  // A pick in cycle P reads its bank at the ends of P+1 and P+2. The beat in
  // the channel register writes at the end of P+1 and the beat in the return
  // register at the end of P+2, so both banks are skipped. The bank input
  // beat writes at the end of P and cannot collide.
  logic                  exhaust_late;
  logic [31:0]           bank_exhausted [4];
  logic [3:0]            bank_clear;
  logic [3:0]            bank_eligible;
  logic [4:0]            candidate_row [4];
  logic [ENTRY_BITS-1:0] candidate_entry [4];
  logic [5:0]            candidate_line [4];
  logic [3:0]            candidate_queue [4];
  logic [3:0]            candidate_last;
  logic                  pick_any;
  logic [1:0]            pick_bank;
  logic [1:0]            pick_scan;
  logic [1:0]            last_bank;
  logic [1:0]            return_bank;
  logic [1:0]            channel_bank;

  assign return_bank  = return_tag[1:0];
  assign channel_bank = channel_slot[1:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_clear[bank] = !(return_valid && return_bank == 2'(bank))
                         && !(channel_valid && channel_bank == 2'(bank));
      bank_eligible[bank] = candidate_valid[bank] && bank_clear[bank]
                            && !(exhaust_late && |(candidate_pick[bank] & bank_exhausted[bank]));

      // candidate metadata
      candidate_row[bank]   = encode(candidate_pick[bank]);
      candidate_entry[bank] = '0;
      candidate_line[bank]  = '0;
      candidate_queue[bank] = '0;
      for (int row = 0; row < 32; row++) begin
        if (candidate_pick[bank][row]) begin
          candidate_entry[bank] = candidate_entry[bank] | slot_entry[4 * row + bank];
          candidate_line[bank]  = candidate_line[bank] | slot_line[4 * row + bank];
          candidate_queue[bank] = candidate_queue[bank] | slot_queue[4 * row + bank];
        end
      end
      candidate_last[bank] = credit_count[candidate_queue[bank]] == 3'd1
                             && !(credit_return_valid
                                  && credit_return_queue == candidate_queue[bank]);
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

    pick_fire = pick_any && !drain_new;

    for (int slot = 0; slot < 128; slot++)
      drain_clear[slot] = pick_fire && pick_bank == 2'(slot % 4)
                          && candidate_pick[slot % 4][slot / 4];
  end

  // The rows after each candidate are registered with it, so the pick only
  // enables one bank's mask. Formed behind the pick, the prefix OR of the
  // mask waited for the bank choice.
  always_ff @(posedge gclk) begin
    if (reset) begin
      last_bank <= '0;
      for (int bank = 0; bank < 4; bank++)
        row_above[bank] <= 32'hffff_fffe;
    end else if (pick_fire) begin
      last_bank <= pick_bank;
      for (int bank = 0; bank < 4; bank++)
        if (pick_bank == 2'(bank))
          row_above[bank] <= candidate_after[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads and write request
  // --------------------------------------------------------------------------

  logic [5:0] drain_entry_wide;

  always_ff @(posedge gclk) begin
    if (reset) begin
      read_valid     <= 1'b0;
      drain_exhausts <= 1'b0;
      exhaust_late   <= 1'b0;
    end else begin
      read_valid     <= pick_fire || drain_new;
      drain_exhausts <= pick_fire && candidate_last[pick_bank];
      exhaust_late   <= drain_exhausts;
    end
  end

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 128; slot++)
      bank_exhausted[slot % 4][slot / 4] <= slot_hit_exhaust[slot];
  end

  always_ff @(posedge gclk) begin
    read_beat <= !pick_fire;
    if (pick_fire) begin
      read_slot   <= {candidate_row[pick_bank], pick_bank};
      drain_entry <= candidate_entry[pick_bank];
      drain_line  <= candidate_line[pick_bank];
      drain_queue <= candidate_queue[pick_bank];
    end
  end

  assign wr_lookup_entry = drain_entry;

  always_comb begin
    drain_entry_wide                 = '0;
    drain_entry_wide[ENTRY_BITS-1:0] = drain_entry;
  end

  logic wr_req_valid_q;
  logic port_reset_q;

  always_ff @(posedge gclk) begin
    if (reset) begin
      wr_req_valid_q <= 1'b0;
      slot_release   <= 1'b0;
    end else begin
      wr_req_valid_q <= drain_new;
      slot_release   <= release_now;
    end
  end

  // The port valids fall as the engine reset asserts, before the edge that
  // clears their registers. A flop of its own keeps the reset tree off the
  // port paths.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      port_reset_q <= 1'b1;
    end else begin
      port_reset_q <= 1'b0;
    end
  end

  assign mem_wr_req_valid = wr_req_valid_q & ~port_reset_q;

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
  logic       wr_dat_valid_q;
  logic [1:0] drain_data_bank;

  always_ff @(posedge gclk) begin
    if (reset) begin
      drain_data_valid <= 1'b0;
      wr_dat_valid_q   <= 1'b0;
    end else begin
      drain_data_valid <= read_valid;
      wr_dat_valid_q   <= drain_data_valid;
    end
  end

  assign mem_wr_dat_valid = wr_dat_valid_q & ~port_reset_q;

  always_ff @(posedge gclk) begin
    drain_data_bank <= read_slot[1:0];
    mem_wr_dat_data <= bank_read_data[drain_data_bank];
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  // A write holds its credit from the pick until the fabric returns it, which
  // is after the request, so credit_out also covers the write data beats.
  assign stage_busy = outstanding_beats != '0
                      || occupied_slots != '0
                      || credit_out;

endmodule
