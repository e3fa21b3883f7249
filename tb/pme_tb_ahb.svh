// ==========================================================================
// pme_tb_ahb.svh   AHB-Lite master, bus model and response checks
// ==========================================================================

  // ========================================================================
  // Register map
  // ========================================================================
  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_RING_BASE_LO = 8'h08;
  localparam logic [7:0] REG_RING_BASE_HI = 8'h0C;
  localparam logic [7:0] REG_RING_SIZE    = 8'h10;
  localparam logic [7:0] REG_PRODUCER     = 8'h14;
  localparam logic [7:0] REG_START        = 8'h18;
  localparam logic [7:0] REG_CONSUMER     = 8'h1C;
  localparam logic [7:0] REG_COMMITTED    = 8'h20;
  localparam logic [7:0] REG_LOST         = 8'h24;

  localparam int STATUS_ENG_IN_RESET    = 0;
  localparam int STATUS_ENG_RESET_SEEN  = 1;
  localparam int STATUS_BUSY            = 2;
  localparam int STATUS_RUNNING         = 3;
  localparam int STATUS_FORWARD_PENDING = 4;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  function automatic bit ahb_expect_error(logic [7:0] address, logic [2:0] size);
    return size != 3'b010 || address[1:0] != 2'b00 || address > REG_LOST;
  endfunction

  // ========================================================================
  // Bus: a second slave with wait states shares the data phase
  // ========================================================================
  int   other_waits  = 0;
  logic other_phase  = 1'b0;
  logic other_ready  = 1'b1;
  int   other_left   = 0;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  always @(posedge fab_clk) begin
    if (ahb_hready) begin
      if (!ahb_hsel && ahb_htrans[1]) begin
        other_phase <= 1'b1;
        other_left  <= other_waits;
        other_ready <= other_waits == 0;
      end else begin
        other_phase <= 1'b0;
        other_ready <= 1'b1;
      end
    end else if (other_phase) begin
      other_left  <= other_left - 1;
      other_ready <= other_left <= 1;
    end
  end

  // ========================================================================
  // Response checks
  // ========================================================================
  // An access whose address phase falls at one of the two fab_clk edges
  // after fab_rst_n rises may be held with wait states, at most this many,
  // before its OKAY or ERROR response.
  localparam int RELEASE_WAITS = 2;

  bit          slave_phase    = 1'b0;
  bit          slave_error    = 1'b0;
  bit          slave_release  = 1'b0;
  int          slave_cycle    = 0;
  int          slave_waits    = 0;
  logic [7:0]  slave_address  = '0;
  longint      ahb_accesses   = 0;
  int          release_edges  = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      if (power_up_done && fab_reset_edges >= 1 && (!ahb_hreadyout || ahb_hresp))
        fail("ahb_hreadyout low or ahb_hresp high during fab reset");
      slave_phase   = 1'b0;
      release_edges = 0;
    end else begin
      if (release_edges < 3)
        release_edges++;
      if (slave_phase && slave_release && slave_cycle == 0 && !ahb_hreadyout && !ahb_hresp) begin
        slave_waits++;
        if (slave_waits > RELEASE_WAITS) begin
          fail($sformatf("access to %h after the fab reset: more than %0d wait states", slave_address,
                         RELEASE_WAITS));
          slave_phase = 1'b0;
        end
      end else if (slave_phase) begin
        if (!slave_error) begin
          if (!ahb_hreadyout || ahb_hresp)
            fail($sformatf("access to %h: expected OKAY with no wait state, saw hreadyout %b hresp %b",
                           slave_address, ahb_hreadyout, ahb_hresp));
          slave_phase = 1'b0;
        end else if (slave_cycle == 0) begin
          if (ahb_hreadyout || !ahb_hresp)
            fail($sformatf("access to %h: expected the first ERROR cycle, saw hreadyout %b hresp %b",
                           slave_address, ahb_hreadyout, ahb_hresp));
          slave_cycle = 1;
          if (ahb_hreadyout)
            slave_phase = 1'b0;
        end else begin
          if (!ahb_hreadyout || !ahb_hresp)
            fail($sformatf("access to %h: expected the second ERROR cycle, saw hreadyout %b hresp %b",
                           slave_address, ahb_hreadyout, ahb_hresp));
          slave_phase = 1'b0;
        end
      end else if (power_up_done && !other_phase && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("idle slave shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        slave_phase   = 1'b1;
        slave_error   = ahb_expect_error(ahb_haddr, ahb_hsize);
        slave_release = release_edges <= 2;
        slave_cycle   = 0;
        slave_waits   = 0;
        slave_address = ahb_haddr;
        ahb_accesses++;
      end
    end
  end

  // ========================================================================
  // Master
  // ========================================================================
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [7:0]  address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_command_t;

  ahb_command_t ahb_list [256];
  int           ahb_count = 0;
  logic [31:0]  ahb_rdata [256];
  bit           ahb_error [256];
  bit           ahb_taken [256];
  int           ahb_waits [256];
  realtime      ahb_time  [256];

  function automatic void ahb_clear();
    ahb_count = 0;
  endfunction

  function automatic void ahb_add(bit write, logic [7:0] address, logic [31:0] data,
                                  logic [2:0] size = 3'b010, logic [1:0] trans = HTRANS_NONSEQ,
                                  bit select = 1'b1);
    ahb_command_t command;
    command.select  = select;
    command.trans   = trans;
    command.write   = write;
    command.address = address;
    command.size    = size;
    command.data    = data;
    ahb_list[ahb_count] = command;
    ahb_count++;
  endfunction

  function automatic void ahb_add_idle();
    ahb_add(1'b0, 8'(random32()), 32'd0, 3'(random32()), HTRANS_IDLE, 1'b0);
  endfunction

  function automatic void ahb_present(int index);
    if (index < 0 || index >= ahb_count) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr  = 8'(random32());
      ahb_hwrite = 1'(random32());
      ahb_hsize  = 3'b010;
    end else begin
      ahb_hsel   = ahb_list[index].select;
      ahb_htrans = ahb_list[index].trans;
      ahb_haddr  = ahb_list[index].address;
      ahb_hwrite = ahb_list[index].write;
      ahb_hsize  = ahb_list[index].size;
    end
  endfunction

  // Runs the list with pipelined address and data phases. The first address
  // phase is presented at the next falling edge of fab_clk, or at once if
  // asked. One process runs every list, which keeps the callers small.
  // A data phase lasts while HREADY is low, with HWDATA held. An address
  // phase sampled while fab_rst_n is low still has its data phase, as from
  // a master that cannot see the slave's reset, but is not counted as taken.
  //
  // The master samples at the rising edge and drives at the falling edge,
  // because a process that drives at the rising edge races the design there.
  bit ahb_request = 1'b0;
  bit ahb_at_once = 1'b0;

  task automatic ahb_run(bit at_once = 1'b0);
    wait (!ahb_request);
    ahb_at_once = at_once;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  initial begin
    int next;
    int data;
    bit advance;
    forever begin
      wait (ahb_request);
      if (!ahb_at_once)
        @(negedge fab_clk);
      next = 0;
      data = -1;
      for (int index = 0; index < ahb_count; index++) begin
        ahb_taken[index] = 1'b0;
        ahb_waits[index] = 0;
      end
      ahb_present(0);
      while (next < ahb_count || data >= 0) begin
        @(posedge fab_clk);
        advance = ahb_hready;
        if (!advance && !ahb_hresp && data >= 0)
          ahb_waits[data]++;
        if (advance) begin
          if (data >= 0) begin
            ahb_rdata[data] = ahb_hrdata;
            ahb_error[data] = ahb_hresp;
            ahb_time[data]  = $realtime;
          end
          data = -1;
          if (next < ahb_count) begin
            if (ahb_list[next].select && ahb_list[next].trans[1]) begin
              data = next;
              ahb_taken[next] = fab_rst_n;
            end
            next++;
          end
        end
        @(negedge fab_clk);
        if (advance) begin
          ahb_hwdata = data >= 0 && ahb_list[data].write ? ahb_list[data].data : random32();
          ahb_present(next);
        end
      end
      ahb_request = 1'b0;
    end
  end

  // ========================================================================
  // Register accesses
  // ========================================================================
  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    ahb_clear();
    ahb_add(1'b1, address, data);
    ahb_run();
    if (ahb_error[0])
      fail($sformatf("write of %h to register %h answered ERROR", data, address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    ahb_clear();
    ahb_add(1'b0, address, 32'd0);
    ahb_run();
    data = ahb_rdata[0];
    if (ahb_error[0])
      fail($sformatf("read of register %h answered ERROR", address));
  endtask

  task automatic do_reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h %s", address, data, expected,
                     mask, what));
  endtask
