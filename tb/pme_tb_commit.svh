// ==========================================================================
// pme_tb_commit.svh   Commit channel sink and its checks
// ==========================================================================

  // ========================================================================
  // Back-pressure
  // ========================================================================
  int   ready_percent    = 100;
  bit   ready_hold_low   = 1'b0;
  bit   ready_force_high = 1'b0;
  logic ready_drive      = 1'b0;
  bit   junk_ready_active = 1'b0;
  logic junk_ready       = 1'b0;
  bit   ready_in_reset   = 1'b0;

  // The controller shares cxl_rst_n, so cmt_ready is junk during it. A
  // controller whose own reset lags can still raise it, which ready_in_reset
  // models.
  assign cmt_ready = cxl_rst_n ? ready_drive : (ready_in_reset | (junk_ready_active & junk_ready));

  // ========================================================================
  // State
  // ========================================================================
  bit          commit_previous_valid = 1'b0;
  bit          commit_previous_ready = 1'b0;
  logic [63:0] commit_previous_data  = '0;
  bit          cxl_reset_between     = 1'b0;
  int          presented_move        = -1;
  int          presented_epoch       = 0;
  longint      records_received      = 0;
  longint      records_presented     = 0;
  realtime     present_time          = 0.0;
  realtime     eng_reset_time        = -1.0e9;
  realtime     receive_times [$];
  int          receive_moves [$];

  always @(negedge cxl_rst_n)
    cxl_reset_between = 1'b1;

  always @(negedge eng_rst_n)
    eng_reset_time = $realtime;

  // ========================================================================
  // Records
  // ========================================================================
  function automatic void commit_presented(logic [63:0] record);
    int index;
    int move;
    index = record[63:48];
    records_presented++;
    present_time = $realtime;
    presented_move  = -1;
    presented_epoch = fabric_epoch;
    if (!move_of_index.exists(index)) begin
      fail($sformatf("commit record %h names ring index %0d, which was never submitted", record, index));
      return;
    end
    move = move_of_index[index];
    presented_move = move;
    if (record != model.record(move))
      fail($sformatf("commit record %h, expected %h", record, model.record(move)));
    if (!track_done[move])
      fail($sformatf("commit of ring index %0d before all its writes were acknowledged (%0d of 64)",
                     index, track_acks[move]));
    // Records in the queue at an eng reset are discarded; the synchronizer delay is allowed for
    if (track_done_time[move] < eng_reset_time && $realtime > eng_reset_time + 4.5 * CXL_PERIOD)
      fail($sformatf("record of ring index %0d, finished before the eng reset at %0.3f ns, presented after it",
                     index, eng_reset_time));
  endfunction

  function automatic void commit_received(logic [63:0] record);
    int move;
    move = presented_move;
    records_received++;
    receive_times.push_back($realtime);
    receive_moves.push_back(move);
    if (move < 0)
      return;
    track_received_total[move]++;
    if (track_receive_order[move] < 0)
      track_receive_order[move] = records_received;
    // A record presented before the move was started again belongs to the aborted run
    if (presented_epoch >= track_epoch[move]) begin
      track_received[move]++;
      if (track_received[move] > 1)
        fail($sformatf("commit record of ring index %0d received %0d times", record[63:48],
                       track_received[move]));
    end
  endfunction

  // ========================================================================
  // Channel process
  // ========================================================================
  always @(posedge cxl_clk) begin
    if (!cxl_rst_n) begin
      // First edge of power-up not judged, as for the memory ports
      if ((power_up_done || cxl_reset_edges > 0) && cmt_valid)
        fail($sformatf("cmt_valid at edge %0d of a cxl reset, cmt_ready %b", cxl_reset_edges + 1, cmt_ready));

      // A record that stands with cmt_ready is taken, so it counts as sent
      if ((power_up_done || cxl_reset_edges > 0) && cmt_valid && cmt_ready) begin
        if (!commit_previous_valid || commit_previous_ready)
          commit_presented(cmt_data);
        commit_received(cmt_data);
      end
      commit_previous_valid = 1'b0;
    end else begin
      if (commit_previous_valid && !commit_previous_ready && !cxl_reset_between) begin
        if (!cmt_valid)
          fail($sformatf("cmt_valid withdrawn before the transfer of %h", commit_previous_data));
        else if (cmt_data != commit_previous_data)
          fail($sformatf("cmt_data changed from %h to %h before the transfer", commit_previous_data,
                         cmt_data));
      end
      if (cmt_valid && (!commit_previous_valid || commit_previous_ready || cxl_reset_between))
        commit_presented(cmt_data);
      if (cmt_valid && cmt_ready)
        commit_received(cmt_data);
      commit_previous_valid = cmt_valid;
      commit_previous_ready = cmt_ready;
      commit_previous_data  = cmt_data;
    end
    cxl_reset_between = 1'b0;

    junk_ready <= chance(50);
    if (ready_force_high)
      ready_drive <= 1'b1;
    else if (ready_hold_low)
      ready_drive <= 1'b0;
    else
      ready_drive <= ready_percent >= 100 || chance(ready_percent);
  end
