// ==========================================================================
// pme_regs.sv   AHB-Lite registers, setting forwarding and status copy
// ==========================================================================

module pme_regs (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        fab_reset_first,
  input  logic        eng_reset_in_fab,
  input  logic        clk,
  input  logic        eng_reset,
  input  logic        fab_reset_in_eng,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  // HTRANS bit 0 only tells SEQ from NONSEQ, and both are taken alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [45:0] cfg_ring_base,
  output logic [4:0]  cfg_ring_log2,
  output logic [15:0] cfg_producer,
  output logic [15:0] cfg_start,
  output logic        cfg_enable,

  input  logic [15:0] st_consumer,
  input  logic        st_running,
  input  logic [31:0] st_committed,
  input  logic        fetch_busy,
  input  logic        window_busy,
  input  logic        stage_busy,
  input  logic        complete_busy,
  input  logic [15:0] lost_gray
);

  // Settings are numbered in forwarding order. CTRL goes last so that a
  // START written just before ENABLE reaches the engine first.
  localparam logic [2:0] SET_BASE_LOW  = 3'd0;
  localparam logic [2:0] SET_BASE_HIGH = 3'd1;
  localparam logic [2:0] SET_SIZE      = 3'd2;
  localparam logic [2:0] SET_PRODUCER  = 3'd3;
  localparam logic [2:0] SET_START     = 3'd4;
  localparam logic [2:0] SET_CTRL      = 3'd5;

  localparam logic [3:0] REG_CTRL      = 4'd0;
  localparam logic [3:0] REG_STATUS    = 4'd1;
  localparam logic [3:0] REG_BASE_LOW  = 4'd2;
  localparam logic [3:0] REG_BASE_HIGH = 4'd3;
  localparam logic [3:0] REG_SIZE      = 4'd4;
  localparam logic [3:0] REG_PRODUCER  = 4'd5;
  localparam logic [3:0] REG_START     = 4'd6;
  localparam logic [3:0] REG_CONSUMER  = 4'd7;
  localparam logic [3:0] REG_COMMITTED = 4'd8;
  localparam logic [3:0] REG_LOST      = 4'd9;

  // ========================================================================
  // Synchronizers
  // ========================================================================

  logic        forward_req_q;
  logic        forward_ack_q;
  logic        status_req_q;
  logic        status_ack_q;
  logic        forward_req_sync;
  logic        forward_ack_sync;
  logic        status_req_sync;
  logic        status_ack_sync;
  logic [15:0] lost_gray_sync;

  pme_sync #(.WIDTH(2)) u_sync_eng (
    .clk (clk),
    .d   ({forward_req_q, status_ack_q}),
    .q   ({forward_req_sync, status_ack_sync})
  );

  pme_sync #(.WIDTH(2)) u_sync_fab (
    .clk (fab_clk),
    .d   ({forward_ack_q, status_req_q}),
    .q   ({forward_ack_sync, status_req_sync})
  );

  pme_sync #(.WIDTH(16)) u_sync_lost (
    .clk (fab_clk),
    .d   (lost_gray),
    .q   (lost_gray_sync)
  );

  // ========================================================================
  // AHB address phase
  // ========================================================================

  logic       access;
  logic       legal;
  logic       taken;
  logic       taken_legal;
  logic       taken_write;
  logic [3:0] taken_index;
  logic       write_q;
  logic [3:0] write_index_q;
  logic       ready_q;
  logic       error_q;

  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign legal  = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[7:2] <= 6'd9);

  // Address phase held over the release
  // An address phase sampled while the register block is in reset is kept
  // until the synchronizer's first stage shows whether fab_rst_n had risen
  // by that edge. One sampled while it was still low is dropped. A later
  // one holds HREADYOUT low and is replayed at the first edge outside reset,
  // as if it were sampled there, with HWDATA held by the wait states.
  logic       pending_q;
  logic       pending_legal_q;
  logic       pending_write_q;
  logic [3:0] pending_index_q;
  logic       pending;
  logic       replay;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      pending_q <= access | (pending_q & ~fab_reset_first);
    end else begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (access & fab_reset) begin
      pending_legal_q <= legal;
      pending_write_q <= ahb_hwrite;
      pending_index_q <= ahb_haddr[5:2];
    end
  end

  assign pending = pending_q & ~fab_reset_first;
  assign replay  = pending & ~fab_reset;

  // Access taken by the data phase
  assign taken       = access | replay;
  assign taken_legal = replay ? pending_legal_q : legal;
  assign taken_write = replay ? pending_write_q : ahb_hwrite;
  assign taken_index = replay ? pending_index_q : ahb_haddr[5:2];

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      write_q <= 1'b0;
      ready_q <= 1'b1;
      error_q <= 1'b0;
    end else begin
      write_q <= taken & taken_legal & taken_write;
      ready_q <= ~(taken & ~taken_legal);
      error_q <= (taken & ~taken_legal) | ~ready_q;
    end
  end

  always_ff @(posedge fab_clk) begin
    write_index_q <= taken_index;
  end

  // The reset terms hold HREADYOUT high and HRESP low from the moment
  // fab_rst_n falls, before the first fab_clk edge clears the registers.
  assign ahb_hreadyout = (ready_q | fab_reset) & ~pending;
  assign ahb_hresp     = error_q & ~fab_reset;

  // ========================================================================
  // Data phase writes
  // ========================================================================

  logic write_ctrl;
  logic write_status;
  logic write_base_low;
  logic write_base_high;
  logic write_size;
  logic write_producer;
  logic write_start;
  logic write_setting;

  logic [31:0] write_data;

  assign write_data      = ahb_hwdata;
  assign write_ctrl      = write_q & (write_index_q == REG_CTRL);
  assign write_status    = write_q & (write_index_q == REG_STATUS);
  assign write_base_low  = write_q & (write_index_q == REG_BASE_LOW);
  assign write_base_high = write_q & (write_index_q == REG_BASE_HIGH);
  assign write_size      = write_q & (write_index_q == REG_SIZE);
  assign write_producer  = write_q & (write_index_q == REG_PRODUCER);
  assign write_start     = write_q & (write_index_q == REG_START);
  assign write_setting   = write_ctrl | write_base_low | write_base_high | write_size | write_producer | write_start;

  // ========================================================================
  // Settings
  // ========================================================================

  logic        enable_q;
  logic [25:0] base_low_q;
  logic [19:0] base_high_q;
  logic [4:0]  size_q;
  logic [15:0] producer_q;
  logic [15:0] start_q;
  logic        eng_reset_prev_q;
  logic        eng_reset_edge;

  logic        enable_next;
  logic [25:0] base_low_next;
  logic [19:0] base_high_next;
  logic [4:0]  size_next;
  logic [15:0] producer_next;
  logic [15:0] start_next;

  always_ff @(posedge fab_clk) begin
    eng_reset_prev_q <= eng_reset_in_fab;
  end

  assign eng_reset_edge = eng_reset_in_fab & ~eng_reset_prev_q;

  // A write in the cycle of the engine reset edge is kept, like any other
  // write made during that reset.
  assign enable_next    = write_ctrl ? write_data[0] : enable_q & ~eng_reset_edge;
  assign base_low_next  = write_base_low ? write_data[31:6] : base_low_q;
  assign base_high_next = write_base_high ? write_data[19:0] : base_high_q;
  assign size_next      = write_size ? write_data[4:0] : size_q;
  assign producer_next  = write_producer ? write_data[15:0] : producer_q;
  assign start_next     = write_start ? write_data[15:0] : start_q;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      enable_q    <= 1'b0;
      base_low_q  <= '0;
      base_high_q <= '0;
      size_q      <= 5'd2;
      producer_q  <= '0;
      start_q     <= '0;
    end else begin
      enable_q    <= enable_next;
      base_low_q  <= base_low_next;
      base_high_q <= base_high_next;
      size_q      <= size_next;
      producer_q  <= producer_next;
      start_q     <= start_next;
    end
  end

  // ========================================================================
  // Forwarding, fab side
  // ========================================================================

  logic [5:0]  dirty_q;
  logic [5:0]  dirty_written;
  logic [5:0]  dirty_taken;
  logic [5:0]  dirty_next;
  logic        forward_start;
  logic [2:0]  pick_select;
  logic [25:0] pick_value;
  logic [4:0]  size_clamped;
  logic [2:0]  held_select_q;
  logic [25:0] held_value_q;

  assign dirty_written = {write_ctrl, write_start, write_producer, write_size, write_base_high, write_base_low};

  // Lowest dirty setting first
  always_comb begin
    casez (dirty_q)
      6'b?????1: begin
        dirty_taken = 6'b000001;
        pick_select = SET_BASE_LOW;
      end
      6'b????10: begin
        dirty_taken = 6'b000010;
        pick_select = SET_BASE_HIGH;
      end
      6'b???100: begin
        dirty_taken = 6'b000100;
        pick_select = SET_SIZE;
      end
      6'b??1000: begin
        dirty_taken = 6'b001000;
        pick_select = SET_PRODUCER;
      end
      6'b?10000: begin
        dirty_taken = 6'b010000;
        pick_select = SET_START;
      end
      default: begin
        dirty_taken = 6'b100000;
        pick_select = SET_CTRL;
      end
    endcase
  end

  always_comb begin
    if (size_q < 5'd2) begin
      size_clamped = 5'd2;
    end else if (size_q > 5'd16) begin
      size_clamped = 5'd16;
    end else begin
      size_clamped = size_q;
    end
  end

  always_comb begin
    case (pick_select)
      SET_BASE_LOW:  pick_value = base_low_q;
      SET_BASE_HIGH: pick_value = {6'd0, base_high_q};
      SET_SIZE:      pick_value = {21'd0, size_clamped};
      SET_PRODUCER:  pick_value = {10'd0, producer_q};
      SET_START:     pick_value = {10'd0, start_q};
      default:       pick_value = {25'd0, enable_q};
    endcase
  end

  assign forward_start = ~forward_req_q & ~forward_ack_sync & ~eng_reset_in_fab & (dirty_q != 6'b000000);

  // Engine reset marks every setting but CTRL for forwarding again and
  // drops a CTRL forward that is still waiting, since ENABLE is cleared.
  always_comb begin
    dirty_next = dirty_q;
    if (forward_start) begin
      dirty_next = dirty_next & ~dirty_taken;
    end
    if (eng_reset_edge) begin
      dirty_next[5] = 1'b0;
    end
    if (eng_reset_in_fab) begin
      dirty_next[4:0] = 5'b11111;
    end
    dirty_next = dirty_next | dirty_written;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      dirty_q <= '0;
    end else begin
      dirty_q <= dirty_next;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset | eng_reset_in_fab) begin
      forward_req_q <= 1'b0;
    end else if (forward_start) begin
      forward_req_q <= 1'b1;
    end else if (forward_ack_sync) begin
      forward_req_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (forward_start) begin
      held_select_q <= pick_select;
      held_value_q  <= pick_value;
    end
  end

  // ========================================================================
  // Forwarding, eng side
  // ========================================================================

  logic forward_take;

  assign forward_take = forward_req_sync & ~forward_ack_q & ~fab_reset_in_eng;

  always_ff @(posedge clk) begin
    if (eng_reset | fab_reset_in_eng) begin
      forward_ack_q <= 1'b0;
    end else if (forward_take) begin
      forward_ack_q <= 1'b1;
    end else if (~forward_req_sync) begin
      forward_ack_q <= 1'b0;
    end
  end

  // held_select_q and held_value_q are stable while the request is seen
  always_ff @(posedge clk) begin
    if (eng_reset) begin
      cfg_ring_base <= '0;
      cfg_ring_log2 <= 5'd2;
      cfg_producer  <= '0;
      cfg_start     <= '0;
      cfg_enable    <= 1'b0;
    end else if (forward_take) begin
      case (held_select_q)
        SET_BASE_LOW:  cfg_ring_base[25:0]  <= held_value_q;
        SET_BASE_HIGH: cfg_ring_base[45:26] <= held_value_q[19:0];
        SET_SIZE:      cfg_ring_log2        <= held_value_q[4:0];
        SET_PRODUCER:  cfg_producer         <= held_value_q[15:0];
        SET_START:     cfg_start            <= held_value_q[15:0];
        default:       cfg_enable           <= held_value_q[0];
      endcase
    end
  end

  // ========================================================================
  // Status copy, eng side
  // ========================================================================

  logic        status_start;
  logic [15:0] snap_consumer_q;
  logic [31:0] snap_committed_q;
  logic        snap_running_q;
  logic        snap_busy_q;

  // A reset drops the request without waiting for its acknowledgement, and
  // the register side may still take the snapshot. No new snapshot is
  // loaded until the reset ends, which is longer than that side's
  // synchronizer.
  assign status_start = ~status_req_q & ~status_ack_sync & ~eng_reset & ~fab_reset_in_eng;

  always_ff @(posedge clk) begin
    if (eng_reset | fab_reset_in_eng) begin
      status_req_q <= 1'b0;
    end else if (status_start) begin
      status_req_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      snap_consumer_q  <= st_consumer;
      snap_committed_q <= st_committed;
      snap_running_q   <= st_running;
      snap_busy_q      <= fetch_busy | window_busy | stage_busy | complete_busy;
    end
  end

  // ========================================================================
  // Status copy, fab side
  // ========================================================================

  logic        status_take;
  logic [15:0] copy_consumer_q;
  logic [31:0] copy_committed_q;
  logic        copy_running_q;
  logic        copy_busy_q;

  assign status_take = status_req_sync & ~status_ack_q & ~fab_reset & ~eng_reset_in_fab;

  always_ff @(posedge fab_clk) begin
    if (fab_reset | eng_reset_in_fab) begin
      status_ack_q <= 1'b0;
    end else if (status_take) begin
      status_ack_q <= 1'b1;
    end else if (~status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  // The copies are cleared by the engine reset only. After a register
  // reset alone they keep the last engine state, which software reads to
  // resume.
  always_ff @(posedge fab_clk) begin
    if (eng_reset_in_fab) begin
      copy_consumer_q  <= '0;
      copy_committed_q <= '0;
      copy_running_q   <= 1'b0;
      copy_busy_q      <= 1'b0;
    end else if (status_take) begin
      copy_consumer_q  <= snap_consumer_q;
      copy_committed_q <= snap_committed_q;
      copy_running_q   <= snap_running_q;
      copy_busy_q      <= snap_busy_q;
    end
  end

  // ========================================================================
  // Status bits
  // ========================================================================

  logic        reset_seen_q;
  logic        reset_seen_next;
  logic        forward_pending;
  logic [15:0] lost_binary;

  // Set while the engine reset is seen, even during a register reset, so
  // the bit reads 1 after power-up.
  assign reset_seen_next = eng_reset_in_fab | (reset_seen_q & ~(write_status & write_data[1]));

  always_ff @(posedge fab_clk) begin
    if (eng_reset_in_fab) begin
      reset_seen_q <= 1'b1;
    end else if (fab_reset) begin
      reset_seen_q <= 1'b0;
    end else begin
      reset_seen_q <= reset_seen_next;
    end
  end

  assign forward_pending = (dirty_q != 6'b000000) | forward_req_q | write_setting;

  // Gray to binary
  assign lost_binary[15] = lost_gray_sync[15];

  for (genvar i = 0; i < 15; i++) begin : g_gray
    assign lost_binary[i] = lost_binary[i + 1] ^ lost_gray_sync[i];
  end

  // ========================================================================
  // Read data
  // ========================================================================

  logic [3:0]  read_index;
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  // Settings are read through their next value, so a read in the data
  // phase of a write returns the written value.
  assign read_index = taken_index;

  always_comb begin
    case (read_index)
      REG_CTRL:      read_value = {31'd0, enable_next};
      REG_STATUS:    read_value = {27'd0, forward_pending, copy_running_q, copy_busy_q, reset_seen_next, eng_reset_in_fab};
      REG_BASE_LOW:  read_value = {base_low_next, 6'd0};
      REG_BASE_HIGH: read_value = {12'd0, base_high_next};
      REG_SIZE:      read_value = {27'd0, size_next};
      REG_PRODUCER:  read_value = {16'd0, producer_next};
      REG_START:     read_value = {16'd0, start_next};
      REG_CONSUMER:  read_value = {16'd0, copy_consumer_q};
      REG_COMMITTED: read_value = copy_committed_q;
      REG_LOST:      read_value = {16'd0, lost_binary};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (taken & taken_legal & ~taken_write) begin
      hrdata_q <= read_value;
    end
  end

  assign ahb_hrdata = hrdata_q;

endmodule
