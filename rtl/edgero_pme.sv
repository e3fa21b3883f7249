// ==========================================================================
// edgero_pme.sv   Edgero-PME page-move engine top level
// ==========================================================================

module edgero_pme #(
  parameter int WINDOW_ENTRIES = 24
) (
  input  logic         eng_clk,
  input  logic         eng_rst_n,
  input  logic         cxl_clk,
  input  logic         cxl_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  // Chains are stitched after synthesis, which connects scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out,

  output logic         mem_rd_req_valid,
  output logic [45:0]  mem_rd_req_addr,
  output logic [7:0]   mem_rd_req_tag,
  input  logic         mem_rd_crd_valid,
  input  logic [3:0]   mem_rd_crd_queue,
  input  logic         mem_rd_ret_valid,
  input  logic [7:0]   mem_rd_ret_tag,
  input  logic         mem_rd_ret_beat,
  input  logic [255:0] mem_rd_ret_data,

  output logic         mem_wr_req_valid,
  output logic [45:0]  mem_wr_req_addr,
  output logic [15:0]  mem_wr_req_tag,
  input  logic         mem_wr_crd_valid,
  input  logic [3:0]   mem_wr_crd_queue,
  output logic         mem_wr_dat_valid,
  output logic [255:0] mem_wr_dat_data,
  input  logic         mem_wr_ack_valid,
  input  logic [15:0]  mem_wr_ack_tag,

  output logic         cmt_valid,
  input  logic         cmt_ready,
  output logic [63:0]  cmt_data,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  localparam int ENTRY_BITS = $clog2(WINDOW_ENTRIES);

  assign scan_out = '0;

  // ========================================================================
  // Resets
  // ========================================================================

  logic eng_reset;
  logic cxl_reset;
  logic fab_reset;
  logic fab_reset_first;
  logic fab_reset_in_eng;
  logic eng_reset_in_fab;
  logic cxl_reset_in_eng;
  logic eng_reset_in_cxl;

  pme_reset_sync u_eng_reset (
    .clk     (eng_clk),
    .reset_n (eng_rst_n),
    .reset   (eng_reset),
    .first   ()
  );

  pme_reset_sync u_cxl_reset (
    .clk     (cxl_clk),
    .reset_n (cxl_rst_n),
    .reset   (cxl_reset),
    .first   ()
  );

  pme_reset_sync u_fab_reset (
    .clk     (fab_clk),
    .reset_n (fab_rst_n),
    .reset   (fab_reset),
    .first   (fab_reset_first)
  );

  pme_sync #(.WIDTH(1)) u_fab_reset_in_eng (
    .clk (eng_clk),
    .d   (~fab_rst_n),
    .q   (fab_reset_in_eng)
  );

  pme_sync #(.WIDTH(1)) u_eng_reset_in_fab (
    .clk (fab_clk),
    .d   (~eng_rst_n),
    .q   (eng_reset_in_fab)
  );

  pme_sync #(.WIDTH(1)) u_cxl_reset_in_eng (
    .clk (eng_clk),
    .d   (~cxl_rst_n),
    .q   (cxl_reset_in_eng)
  );

  pme_sync #(.WIDTH(1)) u_eng_reset_in_cxl (
    .clk (cxl_clk),
    .d   (~eng_rst_n),
    .q   (eng_reset_in_cxl)
  );

  // ========================================================================
  // Unit wires
  // ========================================================================

  logic [45:0]           cfg_ring_base;
  logic [4:0]            cfg_ring_log2;
  logic [15:0]           cfg_producer;
  logic [15:0]           cfg_start;
  logic                  cfg_enable;
  logic [15:0]           st_consumer;
  logic                  st_running;
  logic [31:0]           st_committed;
  logic                  fetch_busy;
  logic                  window_busy;
  logic                  stage_busy;
  logic                  complete_busy;
  logic [15:0]           lost_gray;

  logic                  drd_valid;
  logic [45:0]           drd_addr;
  logic [7:0]            drd_tag;
  logic [3:0]            drd_queue_next;
  logic                  drd_grant;
  logic                  cand_valid;
  logic [39:0]           cand_source;
  logic [39:0]           cand_destination;
  logic [15:0]           cand_batch;
  logic [31:0]           cand_tag;
  logic [15:0]           cand_index;
  logic                  cand_take;

  logic                  dret_valid;
  logic [6:0]            dret_tag;
  logic                  dret_beat;
  logic [255:0]          dret_data;

  logic                  slot_avail;
  logic [6:0]            slot_id;
  logic                  rd_issue;
  logic [ENTRY_BITS-1:0] rd_issue_entry;
  logic [5:0]            rd_issue_line;
  logic [3:0]            rd_issue_queue;
  logic                  slot_release;
  logic [3:0]            slot_release_queue;
  logic [ENTRY_BITS-1:0] wr_lookup_entry;
  logic [39:0]           wr_lookup_destination;
  logic                  rd_req_sent;

  logic                  admit_valid;
  logic [ENTRY_BITS-1:0] admit_entry;
  logic                  admit_ready;
  logic                  retire_valid;
  logic [ENTRY_BITS-1:0] retire_entry;

  logic [511:0]          fifo_words;
  logic [3:0]            fifo_wptr_gray;
  logic [3:0]            fifo_rptr_gray;

  // ========================================================================
  // Clock gates
  // ========================================================================

  logic fetch_gclk;
  logic fetch_running;
  logic window_gclk;
  logic window_running;
  logic stage_gclk;
  logic stage_running;
  logic complete_gclk;
  logic complete_running;

  pme_clock_gate u_fetch_gate (
    .clk     (eng_clk),
    .reset   (eng_reset),
    .busy    (fetch_busy),
    .wake    (1'b0),
    .scan_en (scan_en),
    .gclk    (fetch_gclk),
    .running (fetch_running)
  );

  pme_clock_gate u_window_gate (
    .clk     (eng_clk),
    .reset   (eng_reset),
    .busy    (window_busy),
    .wake    (cand_valid | drd_valid),
    .scan_en (scan_en),
    .gclk    (window_gclk),
    .running (window_running)
  );

  pme_clock_gate u_stage_gate (
    .clk     (eng_clk),
    .reset   (eng_reset),
    .busy    (stage_busy),
    .wake    (window_busy),
    .scan_en (scan_en),
    .gclk    (stage_gclk),
    .running (stage_running)
  );

  pme_clock_gate u_complete_gate (
    .clk     (eng_clk),
    .reset   (eng_reset),
    .busy    (complete_busy),
    .wake    (cand_valid),
    .scan_en (scan_en),
    .gclk    (complete_gclk),
    .running (complete_running)
  );

  // ========================================================================
  // Units
  // ========================================================================

  pme_regs u_regs (
    .fab_clk          (fab_clk),
    .fab_reset        (fab_reset),
    .fab_reset_first  (fab_reset_first),
    .eng_reset_in_fab (eng_reset_in_fab),
    .clk              (eng_clk),
    .eng_reset        (eng_reset),
    .fab_reset_in_eng (fab_reset_in_eng),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .cfg_ring_base    (cfg_ring_base),
    .cfg_ring_log2    (cfg_ring_log2),
    .cfg_producer     (cfg_producer),
    .cfg_start        (cfg_start),
    .cfg_enable       (cfg_enable),
    .st_consumer      (st_consumer),
    .st_running       (st_running),
    .st_committed     (st_committed),
    .fetch_busy       (fetch_busy),
    .window_busy      (window_busy),
    .stage_busy       (stage_busy),
    .complete_busy    (complete_busy),
    .lost_gray        (lost_gray)
  );

  pme_fetch u_fetch (
    .clk              (eng_clk),
    .gclk             (fetch_gclk),
    .reset            (eng_reset),
    .running          (fetch_running),
    .cfg_ring_base    (cfg_ring_base),
    .cfg_ring_log2    (cfg_ring_log2),
    .cfg_producer     (cfg_producer),
    .cfg_start        (cfg_start),
    .cfg_enable       (cfg_enable),
    .st_consumer      (st_consumer),
    .st_running       (st_running),
    .fetch_busy       (fetch_busy),
    .drd_valid        (drd_valid),
    .drd_addr         (drd_addr),
    .drd_tag          (drd_tag),
    .drd_queue_next   (drd_queue_next),
    .drd_grant        (drd_grant),
    .dret_valid       (dret_valid),
    .dret_tag         (dret_tag),
    .dret_beat        (dret_beat),
    .dret_data        (dret_data),
    .cand_valid       (cand_valid),
    .cand_source      (cand_source),
    .cand_destination (cand_destination),
    .cand_batch       (cand_batch),
    .cand_tag         (cand_tag),
    .cand_index       (cand_index),
    .cand_take        (cand_take)
  );

  pme_window #(.WINDOW_ENTRIES(WINDOW_ENTRIES)) u_window (
    .clk                   (eng_clk),
    .gclk                  (window_gclk),
    .reset                 (eng_reset),
    .running               (window_running),
    .mem_rd_req_valid      (mem_rd_req_valid),
    .mem_rd_req_addr       (mem_rd_req_addr),
    .mem_rd_req_tag        (mem_rd_req_tag),
    .mem_rd_crd_valid      (mem_rd_crd_valid),
    .mem_rd_crd_queue      (mem_rd_crd_queue),
    .drd_valid             (drd_valid),
    .drd_addr              (drd_addr),
    .drd_tag               (drd_tag),
    .drd_queue_next        (drd_queue_next),
    .drd_grant             (drd_grant),
    .cand_valid            (cand_valid),
    .cand_source           (cand_source),
    .cand_destination      (cand_destination),
    .cand_take             (cand_take),
    .slot_avail            (slot_avail),
    .slot_id               (slot_id),
    .rd_issue              (rd_issue),
    .rd_issue_entry        (rd_issue_entry),
    .rd_issue_line         (rd_issue_line),
    .rd_issue_queue        (rd_issue_queue),
    .slot_release          (slot_release),
    .slot_release_queue    (slot_release_queue),
    .wr_lookup_entry       (wr_lookup_entry),
    .wr_lookup_destination (wr_lookup_destination),
    .rd_req_sent           (rd_req_sent),
    .admit_valid           (admit_valid),
    .admit_entry           (admit_entry),
    .admit_ready           (admit_ready),
    .retire_valid          (retire_valid),
    .retire_entry          (retire_entry),
    .window_busy           (window_busy)
  );

  pme_stage #(.WINDOW_ENTRIES(WINDOW_ENTRIES)) u_stage (
    .clk                   (eng_clk),
    .gclk                  (stage_gclk),
    .reset                 (eng_reset),
    .running               (stage_running),
    .mem_rd_ret_valid      (mem_rd_ret_valid),
    .mem_rd_ret_tag        (mem_rd_ret_tag),
    .mem_rd_ret_beat       (mem_rd_ret_beat),
    .mem_rd_ret_data       (mem_rd_ret_data),
    .mem_wr_req_valid      (mem_wr_req_valid),
    .mem_wr_req_addr       (mem_wr_req_addr),
    .mem_wr_req_tag        (mem_wr_req_tag),
    .mem_wr_crd_valid      (mem_wr_crd_valid),
    .mem_wr_crd_queue      (mem_wr_crd_queue),
    .mem_wr_dat_valid      (mem_wr_dat_valid),
    .mem_wr_dat_data       (mem_wr_dat_data),
    .dret_valid            (dret_valid),
    .dret_tag              (dret_tag),
    .dret_beat             (dret_beat),
    .dret_data             (dret_data),
    .slot_avail            (slot_avail),
    .slot_id               (slot_id),
    .rd_issue              (rd_issue),
    .rd_issue_entry        (rd_issue_entry),
    .rd_issue_line         (rd_issue_line),
    .rd_issue_queue        (rd_issue_queue),
    .slot_release          (slot_release),
    .slot_release_queue    (slot_release_queue),
    .wr_lookup_entry       (wr_lookup_entry),
    .wr_lookup_destination (wr_lookup_destination),
    .rd_req_sent           (rd_req_sent),
    .stage_busy            (stage_busy)
  );

  pme_complete #(.WINDOW_ENTRIES(WINDOW_ENTRIES)) u_complete (
    .clk              (eng_clk),
    .gclk             (complete_gclk),
    .eng_reset        (eng_reset),
    .cxl_reset_in_eng (cxl_reset_in_eng),
    .running          (complete_running),
    .mem_wr_ack_valid (mem_wr_ack_valid),
    .mem_wr_ack_tag   (mem_wr_ack_tag),
    .admit_valid      (admit_valid),
    .admit_entry      (admit_entry),
    .cand_batch       (cand_batch),
    .cand_tag         (cand_tag),
    .cand_index       (cand_index),
    .admit_ready      (admit_ready),
    .retire_valid     (retire_valid),
    .retire_entry     (retire_entry),
    .fifo_words       (fifo_words),
    .fifo_wptr_gray   (fifo_wptr_gray),
    .fifo_rptr_gray   (fifo_rptr_gray),
    .st_committed     (st_committed),
    .complete_busy    (complete_busy)
  );

  pme_commit_cdc u_commit_cdc (
    .clk              (cxl_clk),
    .cxl_reset        (cxl_reset),
    .eng_reset_in_cxl (eng_reset_in_cxl),
    .fifo_words       (fifo_words),
    .fifo_wptr_gray   (fifo_wptr_gray),
    .fifo_rptr_gray   (fifo_rptr_gray),
    .cmt_valid        (cmt_valid),
    .cmt_ready        (cmt_ready),
    .cmt_data         (cmt_data),
    .lost_gray        (lost_gray)
  );

endmodule
