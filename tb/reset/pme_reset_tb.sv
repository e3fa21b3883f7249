// ==========================================================================
// pme_reset_tb.sv   Four-state power-up reset testbench of edgero_pme
// ==========================================================================

`timescale 1ns/1ps

module pme_reset_tb;

  // ========================================================================
  // Ports
  // ========================================================================

  logic         eng_clk;
  logic         eng_rst_n;
  logic         cxl_clk;
  logic         cxl_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         scan_en;
  logic [17:0]  scan_in;
  wire  [17:0]  scan_out;

  wire          mem_rd_req_valid;
  wire  [45:0]  mem_rd_req_addr;
  wire  [7:0]   mem_rd_req_tag;
  logic         mem_rd_crd_valid;
  logic [3:0]   mem_rd_crd_queue;
  logic         mem_rd_ret_valid;
  logic [7:0]   mem_rd_ret_tag;
  logic         mem_rd_ret_beat;
  logic [255:0] mem_rd_ret_data;

  wire          mem_wr_req_valid;
  wire  [45:0]  mem_wr_req_addr;
  wire  [15:0]  mem_wr_req_tag;
  logic         mem_wr_crd_valid;
  logic [3:0]   mem_wr_crd_queue;
  wire          mem_wr_dat_valid;
  wire  [255:0] mem_wr_dat_data;
  logic         mem_wr_ack_valid;
  logic [15:0]  mem_wr_ack_tag;

  wire          cmt_valid;
  logic         cmt_ready;
  wire  [63:0]  cmt_data;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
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
  // Idle inputs
  // ========================================================================

  // Every input is low except the bus's HREADY, which an idle AHB-Lite bus
  // holds high.
  initial begin
    scan_en          = 1'b0;
    scan_in          = '0;
    mem_rd_crd_valid = 1'b0;
    mem_rd_crd_queue = '0;
    mem_rd_ret_valid = 1'b0;
    mem_rd_ret_tag   = '0;
    mem_rd_ret_beat  = 1'b0;
    mem_rd_ret_data  = '0;
    mem_wr_crd_valid = 1'b0;
    mem_wr_crd_queue = '0;
    mem_wr_ack_valid = 1'b0;
    mem_wr_ack_tag   = '0;
    cmt_ready        = 1'b0;
    ahb_hsel         = 1'b0;
    ahb_haddr        = '0;
    ahb_htrans       = 2'b00;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = 3'b000;
    ahb_hwdata       = '0;
    ahb_hready       = 1'b1;
  end

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  localparam real RESET_LENGTH = 20.0;
  localparam real CHECK_LENGTH = 100.0;

  integer seed;
  integer state;
  real    eng_start;
  real    cxl_start;
  real    fab_start;
  real    release_time;
  logic   checking;

  // Each clock starts at a seeded phase. Periods are split into whole
  // picoseconds (444 + 445 for eng_clk) so that they never drift.
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state        = seed;
    eng_start    = ($unsigned($random(state)) % 889) / 1000.0;
    cxl_start    = ($unsigned($random(state)) % 1000) / 1000.0;
    fab_start    = ($unsigned($random(state)) % 2500) / 1000.0;
    release_time = RESET_LENGTH;
    if (eng_start > cxl_start && eng_start > fab_start)
      release_time = release_time + eng_start;
    else if (cxl_start > fab_start)
      release_time = release_time + cxl_start;
    else
      release_time = release_time + fab_start;
  end

  initial begin
    eng_clk = 1'b0;
    #0;
    #(eng_start);
    forever begin
      eng_clk = 1'b1;
      #0.444;
      eng_clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    cxl_clk = 1'b0;
    #0;
    #(cxl_start);
    forever begin
      cxl_clk = 1'b1;
      #0.5;
      cxl_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0;
    #(fab_start);
    forever begin
      fab_clk = 1'b1;
      #1.25;
      fab_clk = 1'b0;
      #1.25;
    end
  end

  // All three resets are asserted together at power-up and released at
  // their minimum length after the last clock starts.
  initial begin
    eng_rst_n = 1'b0;
    cxl_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    checking  = 1'b0;
    #0;
    $display("reset_sim: seed %0d, clocks start at %.3f %.3f %.3f ns, resets released at %.3f ns",
             seed, eng_start, cxl_start, fab_start, release_time);
    #(release_time);
    eng_rst_n = 1'b1;
    cxl_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking  = 1'b1;
    #(CHECK_LENGTH);
    report;
    $finish;
  end

  // ========================================================================
  // Checks
  // ========================================================================

  localparam int CONTROLS = 7;
  localparam int PORTS    = 14;

  integer failures [PORTS];
  integer samples  [PORTS];
  logic   unknown  [PORTS];
  logic   check_scan_out;

  initial begin
    check_scan_out = $test$plusargs("scan_out_low");
    for (int i = 0; i < PORTS; i++) begin
      failures[i] = 0;
      samples[i]  = 0;
      unknown[i]  = 1'b0;
    end
  end

  function automatic string port_name(input int index);
    case (index)
      0:       return "mem_rd_req_valid";
      1:       return "mem_wr_req_valid";
      2:       return "mem_wr_dat_valid";
      3:       return "cmt_valid";
      4:       return "ahb_hreadyout";
      5:       return "ahb_hresp";
      6:       return "scan_out";
      7:       return "mem_rd_req_addr";
      8:       return "mem_rd_req_tag";
      9:       return "mem_wr_req_addr";
      10:      return "mem_wr_req_tag";
      11:      return "mem_wr_dat_data";
      12:      return "cmt_data";
      default: return "ahb_hrdata";
    endcase
  endfunction

  // A control output must be known and at its reset value in every sample
  task automatic check_control(input int index, input logic [17:0] actual, input logic [17:0] expected);
    samples[index] = samples[index] + 1;
    if (actual !== expected) begin
      if (failures[index] == 0 && index == 6)
        $display("reset_sim: FAIL %s is 'h%h at %.3f ns, reset value 'h%h",
                 port_name(index), actual, $realtime, expected);
      else if (failures[index] == 0)
        $display("reset_sim: FAIL %s is %b at %.3f ns, reset value %b",
                 port_name(index), actual[0], $realtime, expected[0]);
      failures[index] = failures[index] + 1;
    end
  endtask

  // A data output is only recorded, because its valid stays low
  task automatic note_data(input int index, input logic [255:0] actual);
    samples[index] = samples[index] + 1;
    if (^actual === 1'bx)
      unknown[index] = 1'b1;
  endtask

  // Ports are sampled mid-cycle of their own clock, where a zero-delay
  // netlist has settled.
  always @(negedge eng_clk) begin
    if (checking) begin
      check_control(0, mem_rd_req_valid, 1'b0);
      check_control(1, mem_wr_req_valid, 1'b0);
      check_control(2, mem_wr_dat_valid, 1'b0);
      if (check_scan_out)
        check_control(6, scan_out, 18'd0);
      note_data(7, mem_rd_req_addr);
      note_data(8, mem_rd_req_tag);
      note_data(9, mem_wr_req_addr);
      note_data(10, mem_wr_req_tag);
      note_data(11, mem_wr_dat_data);
    end
  end

  always @(negedge cxl_clk) begin
    if (checking) begin
      check_control(3, cmt_valid, 1'b0);
      note_data(12, cmt_data);
    end
  end

  // HREADYOUT must be high and HRESP low through the whole register reset
  // as well, from the first fab_clk edge on.
  always @(negedge fab_clk) begin
    if (checking || $realtime > fab_start) begin
      check_control(4, ahb_hreadyout, 1'b1);
      check_control(5, ahb_hresp, 1'b0);
    end
    if (checking)
      note_data(13, ahb_hrdata);
  end

  // ========================================================================
  // Report
  // ========================================================================

  task automatic report;
    int total;
    total = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (i == 6 && !check_scan_out)
        $display("reset_sim: skip %s, chains stitched", port_name(i));
      else if (samples[i] == 0)
        $display("reset_sim: FAIL %s was never sampled", port_name(i));
      else if (failures[i] == 0)
        $display("reset_sim: pass %s in %0d samples", port_name(i), samples[i]);
      else
        $display("reset_sim: FAIL %s in %0d of %0d samples", port_name(i), failures[i], samples[i]);
      total = total + failures[i] + (samples[i] == 0 && (i != 6 || check_scan_out));
    end
    for (int i = CONTROLS; i < PORTS; i++) begin
      if (unknown[i])
        $display("reset_sim: data %s unknown", port_name(i));
      else
        $display("reset_sim: data %s known", port_name(i));
    end
    if (total == 0)
      $display("reset_sim: PASS");
    else
      $display("reset_sim: FAIL %0d wrong samples", total);
  endtask

endmodule
