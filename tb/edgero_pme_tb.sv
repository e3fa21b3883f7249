// ==========================================================================
// edgero_pme_tb.sv   Top-level testbench of the page-move engine
// ==========================================================================
`timescale 1ns/1ps

module edgero_pme_tb;
  import pme_ref_pkg::*;

  // ========================================================================
  // Run settings
  // ========================================================================
  localparam real CXL_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.5;
  localparam int  MAX_MOVES  = 2048;
  localparam int  MAX_ERRORS = 12;

  string test_name   = "";
  int    seed        = 1;
  real   eng_period  = 0.889;
  real   eng_high    = 0.444;
  real   eng_low     = 0.445;
  real   watchdog_ns = 200000.0;
  int    errors      = 0;
  bit    finished    = 1'b0;
  bit    start_idle  = 1'b0;

  // ========================================================================
  // Ports
  // ========================================================================
  logic         eng_clk = 1'b0;
  logic         cxl_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         eng_rst_n = 1'b1;
  logic         cxl_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [17:0]  scan_out;

  wire          mem_rd_req_valid;
  wire  [45:0]  mem_rd_req_addr;
  wire  [7:0]   mem_rd_req_tag;
  wire          mem_rd_crd_valid;
  wire  [3:0]   mem_rd_crd_queue;
  wire          mem_rd_ret_valid;
  wire  [7:0]   mem_rd_ret_tag;
  wire          mem_rd_ret_beat;
  wire  [255:0] mem_rd_ret_data;

  wire          mem_wr_req_valid;
  wire  [45:0]  mem_wr_req_addr;
  wire  [15:0]  mem_wr_req_tag;
  wire          mem_wr_crd_valid;
  wire  [3:0]   mem_wr_crd_queue;
  wire          mem_wr_dat_valid;
  wire  [255:0] mem_wr_dat_data;
  wire          mem_wr_ack_valid;
  wire  [15:0]  mem_wr_ack_tag;

  wire          cmt_valid;
  wire          cmt_ready;
  wire  [63:0]  cmt_data;

  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  edgero_pme dut (
    .eng_clk          (eng_clk),
    .eng_rst_n        (eng_rst_n),
    .cxl_clk          (cxl_clk),
    .cxl_rst_n        (cxl_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_req_tag   (mem_rd_req_tag),
    .mem_rd_crd_valid (mem_rd_crd_valid),
    .mem_rd_crd_queue (mem_rd_crd_queue),
    .mem_rd_ret_valid (mem_rd_ret_valid),
    .mem_rd_ret_tag   (mem_rd_ret_tag),
    .mem_rd_ret_beat  (mem_rd_ret_beat),
    .mem_rd_ret_data  (mem_rd_ret_data),
    .mem_wr_req_valid (mem_wr_req_valid),
    .mem_wr_req_addr  (mem_wr_req_addr),
    .mem_wr_req_tag   (mem_wr_req_tag),
    .mem_wr_crd_valid (mem_wr_crd_valid),
    .mem_wr_crd_queue (mem_wr_crd_queue),
    .mem_wr_dat_valid (mem_wr_dat_valid),
    .mem_wr_dat_data  (mem_wr_dat_data),
    .mem_wr_ack_valid (mem_wr_ack_valid),
    .mem_wr_ack_tag   (mem_wr_ack_tag),
    .cmt_valid        (cmt_valid),
    .cmt_ready        (cmt_ready),
    .cmt_data         (cmt_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp)
  );

  // ========================================================================
  // Reporting
  // ========================================================================
  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // ========================================================================
  // Random numbers
  // ========================================================================
  // A private generator keeps each run repeatable from its seed alone.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ========================================================================
  // Clocks
  // ========================================================================
  real eng_phase = 0.0;
  real cxl_phase = 0.0;
  real fab_phase = 0.0;
  bit  clocks_set = 1'b0;

  initial begin
    wait (clocks_set);
    #(eng_phase);
    forever begin
      eng_clk = 1'b1;
      #(eng_high);
      eng_clk = 1'b0;
      #(eng_low);
    end
  end

  initial begin
    wait (clocks_set);
    #(cxl_phase);
    forever begin
      cxl_clk = 1'b1;
      #(CXL_PERIOD / 2.0);
      cxl_clk = 1'b0;
      #(CXL_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(fab_phase);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // Cycle counters
  longint eng_cycle = 0;
  longint cxl_cycle = 0;
  longint fab_cycle = 0;
  int     eng_reset_edges = 0;
  int     cxl_reset_edges = 0;
  int     fab_reset_edges = 0;

  always @(posedge eng_clk) begin
    eng_cycle <= eng_cycle + 1;
    eng_reset_edges <= eng_rst_n ? 0 : eng_reset_edges + 1;
  end

  always @(posedge cxl_clk) begin
    cxl_cycle <= cxl_cycle + 1;
    cxl_reset_edges <= cxl_rst_n ? 0 : cxl_reset_edges + 1;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    fab_reset_edges <= fab_rst_n ? 0 : fab_reset_edges + 1;
  end

  task automatic eng_cycles(int count);
    repeat (count) @(posedge eng_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic cxl_cycles(int count);
    repeat (count) @(posedge cxl_clk);
  endtask

  // ========================================================================
  // Bench parts
  // ========================================================================
  `include "pme_tb_fabric.svh"
  `include "pme_tb_commit.svh"
  `include "pme_tb_ahb.svh"
  `include "pme_tb_software.svh"
  `include "pme_tb_tests.svh"
  `include "pme_tb_directed.svh"

  // ========================================================================
  // Trace
  // ========================================================================
  bit trace = 1'b0;

  always @(posedge eng_clk) begin
    if (trace) begin
      if (mem_rd_req_valid)
        $display("TRACE %0.3f rd_req %h tag %h", $realtime, mem_rd_req_addr, mem_rd_req_tag);
      if (mem_wr_req_valid)
        $display("TRACE %0.3f wr_req %h tag %h", $realtime, mem_wr_req_addr, mem_wr_req_tag);
      if (mem_rd_ret_valid)
        $display("TRACE %0.3f rd_ret tag %h beat %0d", $realtime, mem_rd_ret_tag, mem_rd_ret_beat);
      if (mem_wr_ack_valid)
        $display("TRACE %0.3f wr_ack tag %h", $realtime, mem_wr_ack_tag);
    end
  end

  always @(posedge fab_clk) begin
    if (trace && ahb_hsel && ahb_htrans[1] && ahb_hready)
      $display("TRACE %0.3f ahb %s %h", $realtime, ahb_hwrite ? "write" : "read", ahb_haddr);
    if (trace && slave_phase)
      $display("TRACE %0.3f ahb data wdata %h rdata %h ready %b resp %b", $realtime, ahb_hwdata,
               ahb_hrdata, ahb_hreadyout, ahb_hresp);
  end

  always @(posedge cxl_clk) begin
    if (trace && cmt_valid)
      $display("TRACE %0.3f cmt %h ready %b", $realtime, cmt_data, cmt_ready);
  end

  // ========================================================================
  // Run
  // ========================================================================
  initial begin
    int hash;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");

    // Idle-looking start, set up by the probes of the extra bench
    start_idle = $test$plusargs("start=idle");

    if (!$value$plusargs("period_ns=%f", eng_period))
      eng_period = 0.889;
    eng_high = real'($rtoi(eng_period * 500.0 + 0.5)) / 1000.0;
    eng_low  = eng_period - eng_high;

    hash = seed;
    for (int i = 0; i < test_name.len(); i++)
      hash = hash * 31 + int'(test_name[i]);
    random_state = {32'h9E37_79B9, hash} ^ 64'h2545_F491_4F6C_DD1D;
    repeat (8) void'(random32());

    // Every clock starts after the power-up reset is asserted at 0.1 ns
    eng_phase = real'(random_range(200, 1000)) / 1000.0;
    cxl_phase = real'(random_range(200, 1100)) / 1000.0;
    fab_phase = real'(random_range(200, 2600)) / 1000.0;
    $display("RUN test=%s seed=%0d eng_clk %0.3f ns", test_name, seed, eng_period);
    clocks_set = 1'b1;

    run_test();
    finish_run();
  end

  // Watchdog
  // Each test sets its own limit, so the limit is checked every microsecond.
  initial begin
    wait (clocks_set);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

endmodule
