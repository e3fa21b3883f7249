// ==========================================================================
// pme_tb_probes.sv   Checkers and start values bound into the units
// ==========================================================================

// The sign-off bench may not reach inside the design, so these probes are
// built only into the extra bench of the sign-off configuration. They reach
// the bench through the upward names edgero_pme_tb.*. A netlist has none of
// the bound modules, so gate-level and mutant runs leave the probes out.

// ==========================================================================
// Register block: status copy handshake
// ==========================================================================
module pme_tb_regs_probe (
  input logic        clk,
  input logic        eng_reset,
  input logic        fab_reset,
  input logic        fab_reset_in_eng,
  input logic        status_req_q,
  input logic        status_req_meta,
  input logic        status_req_sync,
  input logic        status_ack_q,
  input logic        status_ack_sync,
  input logic [15:0] snap_consumer_q,
  input logic [31:0] snap_committed_q,
  input logic        snap_running_q,
  input logic        snap_busy_q
);

  // The register block samples the held status while it sees the request,
  // so a request that falls early lets the status change under that sample.
  status_request_held: assert property (
    @(posedge clk) disable iff (eng_reset || fab_reset_in_eng)
      status_req_q && !status_ack_sync |=> status_req_q)
    else edgero_pme_tb.fail("status request fell before its acknowledgement");

  // Snapshot held while it can be taken
  // The request still counts once it has fallen in eng_clk, as long as either
  // synchronizer stage holds it. Only the register reset ends the window,
  // because its asynchronous assertion stops the take at once.
  logic status_takeable;

  assign status_takeable = (status_req_q || status_req_meta || status_req_sync) && !status_ack_q &&
                           !fab_reset;

  status_snapshot_held: assert property (
    @(posedge clk)
      status_takeable |=> $stable({snap_consumer_q, snap_committed_q, snap_running_q, snap_busy_q}))
    else edgero_pme_tb.fail($sformatf("status snapshot changed while the register side could take it: CONSUMER %0d to %0d, COMMITTED %0d to %0d, RUNNING %b to %b, BUSY %b to %b, eng_reset %b",
                                      $past(snap_consumer_q), $sampled(snap_consumer_q),
                                      $past(snap_committed_q), $sampled(snap_committed_q),
                                      $past(snap_running_q), $sampled(snap_running_q),
                                      $past(snap_busy_q), $sampled(snap_busy_q), $sampled(eng_reset)));

endmodule

// ==========================================================================
// Window: empty start
// ==========================================================================
module pme_tb_window_probe (
  input logic window_busy
);

  initial begin
    wait (edgero_pme_tb.clocks_set);
    if (edgero_pme_tb.start_idle) begin
      pme_window.entry_valid = '0;
      for (int queue = 0; queue < 16; queue++)
        pme_window.credit_level[queue] = 4'b1111;

      #0.05;
      if (window_busy)
        edgero_pme_tb.fail("idle start: the window reads busy");
    end
  end

endmodule

// ==========================================================================
// Window: one read request a cycle
// ==========================================================================
module pme_tb_window_read_probe (
  input logic        gclk,
  input logic        reset,

  input logic        drd_grant,
  input logic [45:0] drd_addr,
  input logic [7:0]  drd_tag,
  input logic        rd_issue,
  input logic [39:0] pick_source,
  input logic [5:0]  pick_line,
  input logic [6:0]  slot_id,

  input logic        mem_rd_req_valid,
  input logic [45:0] mem_rd_req_addr,
  input logic [7:0]  mem_rd_req_tag
);

  // The port register holds one request, and the credit count spends one
  // credit of a queue a cycle, so a grant and an issue in one cycle would
  // lose the line read.
  read_grant_alone: assert property (
    @(posedge gclk) disable iff (reset)
      !(drd_grant && rd_issue))
    else edgero_pme_tb.fail("descriptor read granted and line read issued in one cycle");

  descriptor_read_sent: assert property (
    @(posedge gclk) disable iff (reset)
      drd_grant |=> mem_rd_req_valid && mem_rd_req_addr == $past(drd_addr)
                    && mem_rd_req_tag == $past(drd_tag))
    else edgero_pme_tb.fail("granted descriptor read is not the next read request");

  line_read_sent: assert property (
    @(posedge gclk) disable iff (reset)
      rd_issue |=> mem_rd_req_valid && mem_rd_req_addr == {$past(pick_source), $past(pick_line)}
                   && mem_rd_req_tag == {1'b0, $past(slot_id)})
    else edgero_pme_tb.fail("issued line read is not the next read request");

endmodule

// ==========================================================================
// Staging: idle start and reset values
// ==========================================================================
module pme_tb_stage_probe (
  input logic         clk,
  input logic         reset,
  input logic         stage_busy,

  input logic         return_valid,
  input logic         dret_valid,
  input logic [8:0]   outstanding_beats,
  input logic         credit_return_valid,

  input logic         channel_valid,
  input logic         bank_in_valid,
  input logic [2:0]   credit_count [16],
  input logic [127:0] slot_busy,
  input logic [127:0] landed_beat0,
  input logic [127:0] landed_beat1,
  input logic [7:0]   occupied_slots,
  input logic         offer_valid,
  input logic [6:0]   offer_slot,
  input logic [3:0]   candidate_valid,
  input logic [1:0]   last_bank,
  input logic [31:0]  row_above [4],
  input logic         read_valid,
  input logic         drain_exhausts,
  input logic         exhaust_late,
  input logic         wr_req_valid_q,
  input logic         slot_release,
  input logic         drain_data_valid,
  input logic         wr_dat_valid_q
);

  // Idle start
  // Every write credit is home, no slot is taken and the window is empty,
  // so without its reset term the staging gate would stay closed. Every
  // other staging register with a reset starts off its reset value.
  initial begin
    wait (edgero_pme_tb.clocks_set);
    if (edgero_pme_tb.start_idle) begin
      for (int queue = 0; queue < 16; queue++)
        pme_stage.credit_count[queue] = 3'd4;
      pme_stage.slot_busy      = '0;
      pme_stage.occupied_slots = '0;

      pme_stage.channel_valid    = 1'b1;
      pme_stage.bank_in_valid    = 1'b1;
      pme_stage.landed_beat0     = '1;
      pme_stage.landed_beat1     = '1;
      pme_stage.offer_valid      = 1'b1;
      pme_stage.offer_slot       = 7'h5a;
      pme_stage.candidate_valid  = 4'b1111;
      pme_stage.last_bank        = 2'd3;
      for (int bank = 0; bank < 4; bank++)
        pme_stage.row_above[bank] = 32'h0000_0001;
      pme_stage.read_valid       = 1'b1;
      pme_stage.drain_exhausts   = 1'b1;
      pme_stage.exhaust_late     = 1'b1;
      pme_stage.wr_req_valid_q   = 1'b1;
      pme_stage.slot_release     = 1'b1;
      pme_stage.drain_data_valid = 1'b1;
      pme_stage.wr_dat_valid_q   = 1'b1;

      #0.05;
      if (stage_busy)
        edgero_pme_tb.fail("idle start: the staging unit reads busy");
      edgero_pme_tb.note("idle start: write credits at 4, staging registers off their reset values");
    end
  end

  // Registers off their reset values
  function automatic string off_reset();
    string names;
    names = "";
    if (return_valid)        names = {names, " return_valid"};
    if (dret_valid)          names = {names, " dret_valid"};
    if (outstanding_beats)   names = {names, " outstanding_beats"};
    if (credit_return_valid) names = {names, " credit_return_valid"};
    if (channel_valid)       names = {names, " channel_valid"};
    if (bank_in_valid)       names = {names, " bank_in_valid"};
    for (int queue = 0; queue < 16; queue++)
      if (credit_count[queue] != 3'd4)
        names = {names, $sformatf(" credit_count[%0d]", queue)};
    if (slot_busy)           names = {names, " slot_busy"};
    if (landed_beat0)        names = {names, " landed_beat0"};
    if (landed_beat1)        names = {names, " landed_beat1"};
    if (occupied_slots)      names = {names, " occupied_slots"};
    if (offer_valid)         names = {names, " offer_valid"};
    if (offer_slot)          names = {names, " offer_slot"};
    if (candidate_valid)     names = {names, " candidate_valid"};
    if (last_bank)           names = {names, " last_bank"};
    for (int bank = 0; bank < 4; bank++)
      if (row_above[bank] != 32'hffff_fffe)
        names = {names, $sformatf(" row_above[%0d]", bank)};
    if (read_valid)          names = {names, " read_valid"};
    if (drain_exhausts)      names = {names, " drain_exhausts"};
    if (exhaust_late)        names = {names, " exhaust_late"};
    if (wr_req_valid_q)      names = {names, " wr_req_valid_q"};
    if (slot_release)        names = {names, " slot_release"};
    if (drain_data_valid)    names = {names, " drain_data_valid"};
    if (wr_dat_valid_q)      names = {names, " wr_dat_valid_q"};
    return names;
  endfunction

  // Reset values at the end of every engine reset
  // Sampled on the falling edge after the release, so the values are those
  // of the last edge that saw the reset.
  logic reset_before = 1'b0;

  always @(negedge clk) begin
    string names;
    if (reset_before && !reset) begin
      names = off_reset();
      if (names != "")
        edgero_pme_tb.fail({"staging registers off their reset values after the engine reset:", names});
    end
    reset_before = reset;
  end

endmodule

// ==========================================================================
// Commit channel: LOST Gray bus
// ==========================================================================
module pme_tb_commit_probe (
  input logic        clk,
  input logic [15:0] lost_gray
);

  // The register block samples the bus through a plain synchronizer, also
  // while eng_rst_n and cxl_rst_n are low, so no reset disables this check.
  logic [15:0] lost_gray_before;
  bit          sampled = 1'b0;

  always @(posedge clk) begin
    if (sampled && $countones(lost_gray ^ lost_gray_before) > 1)
      edgero_pme_tb.fail($sformatf("lost_gray moved %0d bits in one cxl_clk cycle, from %h to %h",
                                   $countones(lost_gray ^ lost_gray_before), lost_gray_before, lost_gray));
    lost_gray_before = lost_gray;
    sampled          = 1'b1;
  end

endmodule

// ==========================================================================
// Binds
// ==========================================================================
bind pme_regs       pme_tb_regs_probe        u_probe      (.*, .status_req_meta(u_sync_fab.meta[0]));
bind pme_window     pme_tb_window_probe      u_probe      (.*);
bind pme_window     pme_tb_window_read_probe u_read_probe (.*);
bind pme_stage      pme_tb_stage_probe       u_probe      (.*);
bind pme_commit_cdc pme_tb_commit_probe      u_probe      (.*);
