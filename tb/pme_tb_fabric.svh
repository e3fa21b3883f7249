// ==========================================================================
// pme_tb_fabric.svh   Memory fabric model and memory port checks
// ==========================================================================

  // ========================================================================
  // Settings
  // ========================================================================
  // A paced fabric is the throughput model: each queue starts one read and
  // one write every 16 cycles, beats return 24 cycles after the start, and
  // acknowledgements 16 cycles after it.
  localparam int FABRIC_RANDOM = 0;
  localparam int FABRIC_PACED  = 1;

  int fabric_mode   = FABRIC_RANDOM;
  int rd_credit_min = 1;
  int rd_credit_max = 8;
  int rd_beat_min   = 1;
  int rd_beat_max   = 16;
  int wr_credit_min = 1;
  int wr_credit_max = 8;
  int wr_ack_min    = 1;
  int wr_ack_max    = 16;
  int stall_percent = 0;
  int long_percent  = 0;
  int long_max      = 200;
  bit ack_by_page   = 1'b0;

  // One read and one write credit of this queue can be kept back until released
  int credit_hold_queue = -1;
  bit rd_credit_release = 1'b0;
  bit wr_credit_release = 1'b0;
  bit rd_credit_held    = 1'b0;
  bit wr_credit_held    = 1'b0;

  // Read and write credits of the queues set here stay with the fabric
  logic [15:0] rd_credit_stop = '0;
  logic [15:0] wr_credit_stop = '0;

  // Acknowledgements and descriptor beats wait for these cycles
  localparam longint HOLD_ALWAYS = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     HOLD_NONE   = 32'h7FFF_FFFF;
  longint ack_hold_until        = 0;
  longint descriptor_hold_until = 0;

  // Acknowledgements of the moves from this one on are held
  int ack_hold_move = HOLD_NONE;

  // Any request while this is set is an error
  bit expect_quiet = 1'b0;
  bit power_up_done = 1'b0;

  // ========================================================================
  // Memory
  // ========================================================================
  line_t fabric_memory [line_address_t];

  function automatic line_t fabric_read(line_address_t address);
    if (fabric_memory.exists(address))
      return fabric_memory[address];
    return initial_line(address);
  endfunction

  // ========================================================================
  // State
  // ========================================================================
  typedef struct packed {
    logic [7:0]  tag;
    logic        beat;
    logic [63:0] due;
  } beat_entry_t;

  typedef struct packed {
    logic [3:0]  queue;
    logic [63:0] due;
  } credit_entry_t;

  typedef struct packed {
    logic [11:0] tag;
    logic [63:0] due;
  } ack_entry_t;

  // Reads by tag
  bit            rd_busy    [256];
  line_address_t rd_address [256];
  line_t         rd_data    [256];
  bit [1:0]      rd_seen    [256];
  int            rd_move    [256];
  int            rd_line    [256];
  longint        rd_cycle   [256];

  // Writes by tag
  bit            wr_busy    [4096];
  bit            wr_full    [4096];
  line_address_t wr_address [4096];
  line_t         wr_data    [4096];
  int            wr_move    [4096];
  int            wr_line    [4096];

  beat_entry_t   beat_list      [$];
  credit_entry_t rd_credit_list [$];
  credit_entry_t wr_credit_list [$];
  ack_entry_t    ack_list       [$];

  // Queues of the throughput model
  int     paced_rd_queue [16][$];
  int     paced_wr_queue [16][$];
  longint paced_rd_last  [16];
  longint paced_wr_last  [16];

  // Writes held back until their page is complete
  int     page_acks [page_t][$];

  // Credit accounting as the engine must see it
  int        rd_charged   [16];
  int        wr_charged   [16];
  int        rd_unmatched [16];
  int        wr_unmatched [16];
  int        rd_peak      [16];
  int        wr_peak      [16];
  logic [4:0] rd_credit_pipe [2];
  logic [4:0] wr_credit_pipe [2];

  // Lines staged in the engine, from page read request to write request
  int         staged_lines [16];
  int         staged_total;
  int         staged_peak;

  // Write beats expected at the next two edges: tag, beat and valid
  logic [13:0] beat_next;
  logic [13:0] beat_after;

  int      fabric_epoch          = 0;
  int      descriptor_reads      = 0;
  realtime descriptor_read_time  = 0.0;
  realtime write_request_time    = -1.0;
  longint  descriptor_done_cycle = 0;

  // ========================================================================
  // Outputs
  // ========================================================================
  logic         fabric_rd_crd_valid = 1'b0;
  logic [3:0]   fabric_rd_crd_queue = '0;
  logic         fabric_rd_ret_valid = 1'b0;
  logic [7:0]   fabric_rd_ret_tag   = '0;
  logic         fabric_rd_ret_beat  = 1'b0;
  logic [255:0] fabric_rd_ret_data  = '0;
  logic         fabric_wr_crd_valid = 1'b0;
  logic [3:0]   fabric_wr_crd_queue = '0;
  logic         fabric_wr_ack_valid = 1'b0;
  logic [15:0]  fabric_wr_ack_tag   = '0;

  // Inputs driven during a reset to show that none is taken
  bit           junk_active = 1'b0;
  logic         junk_rd_crd_valid = 1'b0;
  logic [3:0]   junk_rd_crd_queue = '0;
  logic         junk_rd_ret_valid = 1'b0;
  logic [7:0]   junk_rd_ret_tag   = '0;
  logic         junk_rd_ret_beat  = 1'b0;
  logic [255:0] junk_rd_ret_data  = '0;
  logic         junk_wr_crd_valid = 1'b0;
  logic [3:0]   junk_wr_crd_queue = '0;
  logic         junk_wr_ack_valid = 1'b0;
  logic [15:0]  junk_wr_ack_tag   = '0;

  assign mem_rd_crd_valid = junk_active ? junk_rd_crd_valid : fabric_rd_crd_valid;
  assign mem_rd_crd_queue = junk_active ? junk_rd_crd_queue : fabric_rd_crd_queue;
  assign mem_rd_ret_valid = junk_active ? junk_rd_ret_valid : fabric_rd_ret_valid;
  assign mem_rd_ret_tag   = junk_active ? junk_rd_ret_tag   : fabric_rd_ret_tag;
  assign mem_rd_ret_beat  = junk_active ? junk_rd_ret_beat  : fabric_rd_ret_beat;
  assign mem_rd_ret_data  = junk_active ? junk_rd_ret_data  : fabric_rd_ret_data;
  assign mem_wr_crd_valid = junk_active ? junk_wr_crd_valid : fabric_wr_crd_valid;
  assign mem_wr_crd_queue = junk_active ? junk_wr_crd_queue : fabric_wr_crd_queue;
  assign mem_wr_ack_valid = junk_active ? junk_wr_ack_valid : fabric_wr_ack_valid;
  assign mem_wr_ack_tag   = junk_active ? junk_wr_ack_tag   : fabric_wr_ack_tag;

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[word*32 +: 32] = random32();
    return value;
  endfunction

  // ========================================================================
  // Reset
  // ========================================================================
  function automatic void fabric_clear();
    for (int tag = 0; tag < 256; tag++) begin
      rd_busy[tag] = 1'b0;
      rd_seen[tag] = 2'b00;
      rd_move[tag] = -1;
    end
    for (int tag = 0; tag < 4096; tag++) begin
      wr_busy[tag] = 1'b0;
      wr_full[tag] = 1'b0;
      wr_move[tag] = -1;
    end
    beat_list.delete();
    rd_credit_list.delete();
    wr_credit_list.delete();
    ack_list.delete();
    page_acks.delete();
    for (int queue = 0; queue < 16; queue++) begin
      paced_rd_queue[queue].delete();
      paced_wr_queue[queue].delete();
      paced_rd_last[queue] = -100;
      paced_wr_last[queue] = -100;
      rd_charged[queue]   = 0;
      wr_charged[queue]   = 0;
      rd_unmatched[queue] = 0;
      wr_unmatched[queue] = 0;
      staged_lines[queue] = 0;
    end
    staged_total = 0;
    rd_credit_pipe[0] = '0;
    rd_credit_pipe[1] = '0;
    wr_credit_pipe[0] = '0;
    wr_credit_pipe[1] = '0;
    beat_next  = '0;
    beat_after = '0;
    rd_credit_held = 1'b0;
    wr_credit_held = 1'b0;
    ack_hold_until        = 0;
    descriptor_hold_until = 0;
    ack_hold_move         = HOLD_NONE;
    fabric_epoch++;
    track_abort();
  endfunction

  function automatic int random_delay(int low, int high);
    if (long_percent > 0 && chance(long_percent))
      return random_range(high, long_max);
    return random_range(low, high);
  endfunction

  // ========================================================================
  // Requests from the engine
  // ========================================================================
  function automatic void fabric_read_request();
    logic [7:0]    tag;
    line_address_t address;
    int            queue;
    tag     = mem_rd_req_tag;
    address = mem_rd_req_addr;
    queue   = address[9:6];

    if (expect_quiet)
      fail($sformatf("read request %h while no move may start", address));

    rd_charged[queue]++;
    rd_unmatched[queue]++;
    if (rd_unmatched[queue] > rd_peak[queue])
      rd_peak[queue] = rd_unmatched[queue];
    if (rd_charged[queue] > 4)
      fail($sformatf("read request on queue %0d beyond its 4 credits", queue));

    if (rd_busy[tag]) begin
      fail($sformatf("read tag %h reused while outstanding", tag));
      return;
    end

    rd_move[tag] = -1;
    if (tag[7])
      descriptor_reads++;
    if (tag[7] && descriptor_read_time < 0.0)
      descriptor_read_time = $realtime;
    if (tag[7]) begin
      if (!ring_holds(address))
        fail($sformatf("descriptor read %h outside the ring", address));
    end else begin
      track_read(address, tag);
      if (rd_move[tag] >= 0)
        stage_line(model.moves[rd_move[tag]].destination[3:0]);
    end

    rd_busy[tag]    = 1'b1;
    rd_address[tag] = address;
    rd_seen[tag]    = 2'b00;
    rd_cycle[tag]   = eng_cycle;

    if (fabric_mode == FABRIC_PACED) begin
      paced_rd_queue[queue].push_back(tag);
    end else begin
      credit_entry_t credit;
      beat_entry_t   beat;
      rd_data[tag] = fabric_read(address);
      credit.queue = 4'(queue);
      credit.due   = 64'(eng_cycle + random_delay(rd_credit_min, rd_credit_max));
      rd_credit_list.push_back(credit);
      for (int index = 0; index < 2; index++) begin
        beat.tag  = tag;
        beat.beat = 1'(index);
        beat.due  = 64'(eng_cycle + random_delay(rd_beat_min, rd_beat_max));
        beat_list.push_back(beat);
      end
    end
  endfunction

  function automatic void fabric_write_request();
    logic [15:0]   tag;
    line_address_t address;
    int            queue;
    tag     = mem_wr_req_tag;
    address = mem_wr_req_addr;
    queue   = address[9:6];

    if (expect_quiet)
      fail($sformatf("write request %h while no move may start", address));
    if (tag[15:12] != 4'd0)
      fail($sformatf("write tag %h has bits 15:12 set", tag));

    wr_charged[queue]++;
    wr_unmatched[queue]++;
    if (wr_unmatched[queue] > wr_peak[queue])
      wr_peak[queue] = wr_unmatched[queue];
    if (wr_charged[queue] > 4)
      fail($sformatf("write request on queue %0d beyond its 4 credits", queue));

    staged_lines[queue]--;
    staged_total--;

    write_request_time = $realtime;
    if (beat_next[13])
      fail("write request in the cycle after a write request: data beats overlap");
    beat_next  = {1'b1, tag[11:0], 1'b0};
    beat_after = {1'b1, tag[11:0], 1'b1};

    if (wr_busy[tag[11:0]]) begin
      fail($sformatf("write tag %h reused while outstanding", tag));
      return;
    end
    wr_busy[tag[11:0]]    = 1'b1;
    wr_full[tag[11:0]]    = 1'b0;
    wr_address[tag[11:0]] = address;
    wr_move[tag[11:0]]    = -1;
    track_write(address, tag[11:0]);
  endfunction

  // The engine keeps at most 16 lines bound to one destination queue
  function automatic void stage_line(int queue);
    staged_lines[queue]++;
    staged_total++;
    if (staged_total > staged_peak)
      staged_peak = staged_total;
    if (staged_lines[queue] > 16)
      fail($sformatf("%0d lines bound to destination queue %0d are staged", staged_lines[queue], queue));
  endfunction

  // A write whose two beats have arrived
  function automatic void fabric_write_complete(int tag);
    int    queue;
    page_t page;
    queue = wr_address[tag][9:6];
    page  = wr_address[tag][45:6];
    wr_full[tag] = 1'b1;
    track_write_data(tag, wr_data[tag]);

    if (fabric_mode == FABRIC_PACED) begin
      paced_wr_queue[queue].push_back(tag);
    end else begin
      credit_entry_t credit;
      credit.queue = 4'(queue);
      credit.due   = 64'(eng_cycle + random_delay(wr_credit_min, wr_credit_max));
      wr_credit_list.push_back(credit);
      if (ack_by_page) begin
        page_acks[page].push_back(tag);
        if (page_acks[page].size() == 64) begin
          ack_entry_t ack;
          page_acks[page].shuffle();
          foreach (page_acks[page][index]) begin
            ack.tag = 12'(page_acks[page][index]);
            ack.due = 64'(eng_cycle + 1);
            ack_list.push_back(ack);
          end
          page_acks.delete(page);
        end
      end else begin
        ack_entry_t ack;
        ack.tag = 12'(tag);
        ack.due = 64'(eng_cycle + random_delay(wr_ack_min, wr_ack_max));
        ack_list.push_back(ack);
      end
    end
  endfunction

  // ========================================================================
  // Inputs as the engine samples them
  // ========================================================================
  function automatic void fabric_sample_inputs();
    // Credits count from two cycles after they arrive
    if (rd_credit_pipe[1][4])
      rd_charged[rd_credit_pipe[1][3:0]]--;
    if (wr_credit_pipe[1][4])
      wr_charged[wr_credit_pipe[1][3:0]]--;
    rd_credit_pipe[1] = rd_credit_pipe[0];
    wr_credit_pipe[1] = wr_credit_pipe[0];
    rd_credit_pipe[0] = {mem_rd_crd_valid, mem_rd_crd_queue};
    wr_credit_pipe[0] = {mem_wr_crd_valid, mem_wr_crd_queue};
    if (mem_rd_crd_valid)
      rd_unmatched[mem_rd_crd_queue]--;
    if (mem_wr_crd_valid)
      wr_unmatched[mem_wr_crd_queue]--;

    // Read beats
    if (mem_rd_ret_valid) begin
      int tag;
      tag = mem_rd_ret_tag;
      rd_seen[tag][mem_rd_ret_beat] = 1'b1;
      if (rd_seen[tag] == 2'b11) begin
        rd_busy[tag] = 1'b0;
        if (tag >= 128)
          descriptor_done_cycle = eng_cycle;
        if (rd_move[tag] >= 0)
          track_read_returned(tag);
      end
    end

    // Acknowledgements; the line becomes visible to later reads
    if (mem_wr_ack_valid) begin
      int tag;
      tag = mem_wr_ack_tag[11:0];
      fabric_memory[wr_address[tag]] = wr_data[tag];
      wr_busy[tag] = 1'b0;
      track_ack(tag);
    end
  endfunction

  // ========================================================================
  // Outputs for the next cycle
  // ========================================================================
  function automatic int pick_due_beat(bit oldest);
    int count;
    int chosen;
    count  = 0;
    chosen = -1;
    foreach (beat_list[index]) begin
      if (beat_list[index].due <= 64'(eng_cycle) &&
          !(beat_list[index].tag[7] && eng_cycle < descriptor_hold_until)) begin
        if (oldest)
          return index;
        count++;
        if (random_range(1, count) == 1)
          chosen = index;
      end
    end
    return chosen;
  endfunction

  function automatic int pick_due_credit(ref credit_entry_t list [$], input bit oldest,
                                        input logic [15:0] stopped = '0);
    int count;
    int chosen;
    count  = 0;
    chosen = -1;
    foreach (list[index]) begin
      if (list[index].due <= 64'(eng_cycle) && !stopped[list[index].queue]) begin
        if (oldest)
          return index;
        count++;
        if (random_range(1, count) == 1)
          chosen = index;
      end
    end
    return chosen;
  endfunction

  function automatic void fabric_paced_starts();
    for (int queue = 0; queue < 16; queue++) begin
      if (paced_rd_queue[queue].size() > 0 && eng_cycle - paced_rd_last[queue] >= 16 &&
          rd_cycle[paced_rd_queue[queue][0]] < eng_cycle) begin
        int            tag;
        credit_entry_t credit;
        beat_entry_t   beat;
        tag = paced_rd_queue[queue].pop_front();
        paced_rd_last[queue] = eng_cycle;
        rd_data[tag] = fabric_read(rd_address[tag]);
        credit.queue = 4'(queue);
        credit.due   = 64'(eng_cycle);
        rd_credit_list.push_back(credit);
        beat.tag  = 8'(tag);
        beat.due  = 64'(eng_cycle + 24);
        beat.beat = 1'b0;
        beat_list.push_back(beat);
        beat.beat = 1'b1;
        beat_list.push_back(beat);
      end
      if (paced_wr_queue[queue].size() > 0 && eng_cycle - paced_wr_last[queue] >= 16) begin
        int            tag;
        credit_entry_t credit;
        ack_entry_t    ack;
        tag = paced_wr_queue[queue].pop_front();
        paced_wr_last[queue] = eng_cycle;
        credit.queue = 4'(queue);
        credit.due   = 64'(eng_cycle);
        wr_credit_list.push_back(credit);
        ack.tag = 12'(tag);
        ack.due = 64'(eng_cycle + 16);
        ack_list.push_back(ack);
      end
    end
  endfunction

  function automatic void fabric_drive();
    bit oldest;
    bit stalled;
    int index;
    oldest  = fabric_mode == FABRIC_PACED || ack_by_page;
    stalled = stall_percent > 0 && chance(stall_percent);

    if (fabric_mode == FABRIC_PACED)
      fabric_paced_starts();

    // Read beats
    index = stalled ? -1 : pick_due_beat(fabric_mode == FABRIC_PACED);
    if (index >= 0) begin
      beat_entry_t beat;
      beat = beat_list[index];
      beat_list.delete(index);
      fabric_rd_ret_valid <= 1'b1;
      fabric_rd_ret_tag   <= beat.tag;
      fabric_rd_ret_beat  <= beat.beat;
      fabric_rd_ret_data  <= rd_data[beat.tag][beat.beat*256 +: 256];
    end else begin
      fabric_rd_ret_valid <= 1'b0;
      fabric_rd_ret_tag   <= 8'(random32());
      fabric_rd_ret_beat  <= 1'(random32());
      fabric_rd_ret_data  <= random256();
    end

    // Read credits
    index = stalled ? -1 : pick_due_credit(rd_credit_list, fabric_mode == FABRIC_PACED, rd_credit_stop);
    if (index >= 0 && credit_hold_queue == int'(rd_credit_list[index].queue) && !rd_credit_held &&
        !rd_credit_release) begin
      rd_credit_held = 1'b1;
      rd_credit_list.delete(index);
      index = -1;
    end
    if (index < 0 && rd_credit_held && rd_credit_release) begin
      rd_credit_held = 1'b0;
      fabric_rd_crd_valid <= 1'b1;
      fabric_rd_crd_queue <= 4'(credit_hold_queue);
    end else if (index >= 0) begin
      fabric_rd_crd_valid <= 1'b1;
      fabric_rd_crd_queue <= rd_credit_list[index].queue;
      rd_credit_list.delete(index);
    end else begin
      fabric_rd_crd_valid <= 1'b0;
      fabric_rd_crd_queue <= 4'(random32());
    end

    // Write credits
    index = stalled ? -1 : pick_due_credit(wr_credit_list, fabric_mode == FABRIC_PACED, wr_credit_stop);
    if (index >= 0 && credit_hold_queue == int'(wr_credit_list[index].queue) && !wr_credit_held &&
        !wr_credit_release) begin
      wr_credit_held = 1'b1;
      wr_credit_list.delete(index);
      index = -1;
    end
    if (index < 0 && wr_credit_held && wr_credit_release) begin
      wr_credit_held = 1'b0;
      fabric_wr_crd_valid <= 1'b1;
      fabric_wr_crd_queue <= 4'(credit_hold_queue);
    end else if (index >= 0) begin
      fabric_wr_crd_valid <= 1'b1;
      fabric_wr_crd_queue <= wr_credit_list[index].queue;
      wr_credit_list.delete(index);
    end else begin
      fabric_wr_crd_valid <= 1'b0;
      fabric_wr_crd_queue <= 4'(random32());
    end

    // Acknowledgements
    index = -1;
    if ((!stalled || ack_by_page) && eng_cycle >= ack_hold_until) begin
      int count;
      count = 0;
      foreach (ack_list[entry]) begin
        if (ack_list[entry].due <= 64'(eng_cycle) && wr_move[ack_list[entry].tag] < ack_hold_move) begin
          if (oldest) begin
            index = entry;
            break;
          end
          count++;
          if (random_range(1, count) == 1)
            index = entry;
        end
      end
    end
    if (index >= 0) begin
      fabric_wr_ack_valid <= 1'b1;
      fabric_wr_ack_tag   <= {4'd0, ack_list[index].tag};
      ack_list.delete(index);
    end else begin
      fabric_wr_ack_valid <= 1'b0;
      fabric_wr_ack_tag   <= 16'(random32());
    end
  endfunction

  // ========================================================================
  // Held transfers
  // ========================================================================
  function automatic int acks_held(int move);
    int count;
    count = 0;
    foreach (ack_list[index])
      if (wr_move[ack_list[index].tag] == move)
        count++;
    return count;
  endfunction

  function automatic int descriptor_beats_held();
    int count;
    count = 0;
    foreach (beat_list[index])
      if (beat_list[index].tag[7])
        count++;
    return count;
  endfunction

  // The held descriptor beats leave back to back from the given cycle: the
  // chosen beat of the chosen line, its other beat, then any other line
  function automatic void release_descriptor_beats(longint cycle, line_address_t line,
                                                   bit first_beat);
    foreach (beat_list[index]) begin
      if (beat_list[index].tag[7]) begin
        longint due;
        due = cycle + (beat_list[index].beat == first_beat ? 0 : 1);
        if (rd_address[beat_list[index].tag] != line)
          due += 2;
        beat_list[index].due = 64'(due);
      end
    end
    descriptor_hold_until = 0;
  endfunction

  // Held acknowledgements leave in random order, one every gap cycles, and
  // the last two back to back
  function automatic void spread_acks(int gap);
    longint due;
    ack_list.shuffle();
    due = eng_cycle + 1;
    foreach (ack_list[index]) begin
      ack_list[index].due = 64'(due);
      due += index == ack_list.size() - 2 ? 1 : gap;
    end
    ack_hold_until = 0;
  endfunction

  function automatic void fabric_drive_idle();
    fabric_rd_crd_valid <= 1'b0;
    fabric_rd_ret_valid <= 1'b0;
    fabric_wr_crd_valid <= 1'b0;
    fabric_wr_ack_valid <= 1'b0;
  endfunction

  // ========================================================================
  // Fabric process
  // ========================================================================
  always @(posedge eng_clk) begin
    // Inputs that arrive during a reset
    junk_rd_crd_valid <= chance(50);
    junk_rd_crd_queue <= 4'(random32());
    junk_rd_ret_valid <= chance(50);
    junk_rd_ret_tag   <= 8'(random32());
    junk_rd_ret_beat  <= 1'(random32());
    junk_rd_ret_data  <= random256();
    junk_wr_crd_valid <= chance(50);
    junk_wr_crd_queue <= 4'(random32());
    junk_wr_ack_valid <= chance(50);
    junk_wr_ack_tag   <= 16'(random32());

    if (!eng_rst_n) begin
      // A random start can hold the reset synchronizer's output high already,
      // and an edge-triggered model of the asynchronous set then first acts
      // at the first clock edge, so that edge of power-up is not judged.
      if ((power_up_done || eng_reset_edges > 0)
          && (mem_rd_req_valid || mem_wr_req_valid || mem_wr_dat_valid)) begin
        string names;
        names = "";
        if (mem_rd_req_valid) names = {names, " mem_rd_req_valid"};
        if (mem_wr_req_valid) names = {names, " mem_wr_req_valid"};
        if (mem_wr_dat_valid) names = {names, " mem_wr_dat_valid"};
        fail($sformatf("memory port valid at edge %0d of an eng reset:%s", eng_reset_edges + 1, names));
      end
      if (eng_reset_edges == 0)
        fabric_clear();
      fabric_drive_idle();
    end else begin
      // Write data beats expected this cycle
      if (beat_next[13] != mem_wr_dat_valid) begin
        if (mem_wr_dat_valid)
          fail("write data beat without a request two cycles before");
        else
          fail($sformatf("write data beat %0d of tag %h missing", beat_next[0], beat_next[12:1]));
      end else if (mem_wr_dat_valid) begin
        int tag;
        tag = beat_next[12:1];
        wr_data[tag][beat_next[0]*256 +: 256] = mem_wr_dat_data;
        if (beat_next[0])
          fabric_write_complete(tag);
      end
      beat_next  = beat_after;
      beat_after = '0;

      if (mem_wr_req_valid)
        fabric_write_request();
      if (mem_rd_req_valid)
        fabric_read_request();
      fabric_sample_inputs();
      fabric_drive();
    end
  end
