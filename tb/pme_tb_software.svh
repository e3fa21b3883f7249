// ==========================================================================
// pme_tb_software.svh   Driver software, move tracking and final checks
// ==========================================================================

  pme_ref model = new();

  // ========================================================================
  // Move tracking
  // ========================================================================
  int          track_epoch          [MAX_MOVES];
  logic [63:0] track_read_lines     [MAX_MOVES];
  logic [63:0] track_returned_lines [MAX_MOVES];
  logic [63:0] track_written_lines  [MAX_MOVES];
  int          track_acks           [MAX_MOVES];
  bit          track_done           [MAX_MOVES];
  realtime     track_done_time      [MAX_MOVES];
  int          track_received       [MAX_MOVES];
  int          track_received_total [MAX_MOVES];
  longint      track_receive_order  [MAX_MOVES];
  bit          track_reported       [MAX_MOVES];
  longint      track_first_read     [MAX_MOVES];
  longint      track_done_cycle     [MAX_MOVES];
  int          page_users [page_t][$];
  int          move_of_index [int];
  realtime     done_times [$];

  function automatic string move_name(int move);
    return $sformatf("move %0d (ring index %0d)", move, model.indices[move]);
  endfunction

  function automatic void track_start(int move);
    descriptor_t descriptor;
    descriptor = model.moves[move];
    track_epoch[move]          = fabric_epoch;
    track_read_lines[move]     = '0;
    track_returned_lines[move] = '0;
    track_written_lines[move]  = '0;
    track_acks[move]           = 0;
    track_done[move]           = 1'b0;
    track_done_time[move]      = 1.0e12;
    track_received[move]       = 0;
    track_reported[move]       = 1'b0;
    track_first_read[move]     = -1;
    page_users[descriptor.source].push_back(move);
    if (descriptor.destination != descriptor.source)
      page_users[descriptor.destination].push_back(move);
  endfunction

  // An eng reset aborts every move in flight
  function automatic void track_abort();
    page_users.delete();
  endfunction

  // A move may issue only after every earlier move on its pages has completed
  function automatic void track_order(int move, string what);
    descriptor_t descriptor;
    page_t       pages [2];
    descriptor = model.moves[move];
    pages[0] = descriptor.source;
    pages[1] = descriptor.destination;
    foreach (pages[which]) begin
      foreach (page_users[pages[which]][position]) begin
        int user;
        user = page_users[pages[which]][position];
        if (user == move)
          break;
        if (!track_reported[move]) begin
          track_reported[move] = 1'b1;
          fail($sformatf("%s of %s while earlier %s on page %h has %0d of 64 writes acknowledged",
                         what, move_name(move), move_name(user), pages[which], track_acks[user]));
        end
      end
    end
  endfunction

  function automatic void track_read(line_address_t address, logic [7:0] tag);
    page_t page;
    int    line;
    int    found;
    page  = address[45:6];
    line  = address[5:0];
    found = -1;
    if (page_users.exists(page)) begin
      foreach (page_users[page][position]) begin
        int move;
        move = page_users[page][position];
        if (model.moves[move].source == page && !track_read_lines[move][line]) begin
          found = move;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("read of line %h that no move in flight still needs", address));
      return;
    end
    track_order(found, "read");
    if (track_read_lines[found] == '0)
      track_first_read[found] = eng_cycle;
    track_read_lines[found][line] = 1'b1;
    rd_move[tag] = found;
    rd_line[tag] = line;
  endfunction

  function automatic void track_read_returned(logic [7:0] tag);
    track_returned_lines[rd_move[tag]][rd_line[tag]] = 1'b1;
  endfunction

  function automatic void track_write(line_address_t address, int tag);
    page_t page;
    int    line;
    int    found;
    page  = address[45:6];
    line  = address[5:0];
    found = -1;
    if (page_users.exists(page)) begin
      foreach (page_users[page][position]) begin
        int move;
        move = page_users[page][position];
        if (model.moves[move].destination == page && !track_written_lines[move][line]) begin
          found = move;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("write of line %h that no move in flight still needs", address));
      return;
    end
    track_order(found, "write");
    if (!track_returned_lines[found][line])
      fail($sformatf("line %0d of %s written before both beats of its read returned", line,
                     move_name(found)));
    track_written_lines[found][line] = 1'b1;
    wr_move[tag] = found;
    wr_line[tag] = line;
  endfunction

  function automatic void track_write_data(int tag, line_t data);
    int    move;
    line_t expected;
    move = wr_move[tag];
    if (move < 0)
      return;
    expected = model.expected_line(move, wr_line[tag]);
    if (data != expected) begin
      for (int word = 0; word < 16; word++) begin
        if (data[word*32 +: 32] != expected[word*32 +: 32]) begin
          fail($sformatf("line %0d of %s: write data word %0d is %h, expected %h", wr_line[tag],
                         move_name(move), word, data[word*32 +: 32], expected[word*32 +: 32]));
          break;
        end
      end
    end
  endfunction

  function automatic void track_ack(int tag);
    int          move;
    descriptor_t descriptor;
    move = wr_move[tag];
    if (move < 0)
      return;
    track_acks[move]++;
    if (track_acks[move] < 64)
      return;
    track_done[move]      = 1'b1;
    track_done_time[move] = $realtime;
    track_done_cycle[move] = eng_cycle;
    done_times.push_back($realtime);
    descriptor = model.moves[move];
    foreach (page_users[descriptor.source][position]) begin
      if (page_users[descriptor.source][position] == move) begin
        page_users[descriptor.source].delete(position);
        break;
      end
    end
    if (page_users.exists(descriptor.destination)) begin
      foreach (page_users[descriptor.destination][position]) begin
        if (page_users[descriptor.destination][position] == move) begin
          page_users[descriptor.destination].delete(position);
          break;
        end
      end
    end
  endfunction

  // ========================================================================
  // Ring
  // ========================================================================
  logic [51:0] ring_base      = '0;
  int          ring_log2      = 2;
  logic [15:0] ring_start     = '0;
  logic [15:0] ring_next      = '0;
  logic [15:0] ring_producer  = '0;
  int          ring_first_move = 0;
  line_address_t ring_lines_low  [$];
  line_address_t ring_lines_high [$];

  function automatic bit ring_holds(line_address_t address);
    foreach (ring_lines_low[index])
      if (address >= ring_lines_low[index] && address <= ring_lines_high[index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int ring_size();
    return 1 << ring_log2;
  endfunction

  // Pages are random above their queue bits and never reused within a run
  bit used_pages [page_t];

  function automatic page_t new_page(int queue);
    page_t       page;
    logic [31:0] high;
    logic [31:0] low;
    do begin
      high = random32();
      low  = random32();
      page = {high[27:0], low[7:0], 4'(queue)};
    end while (used_pages.exists(page));
    used_pages[page] = 1'b1;
    return page;
  endfunction

  // Both copies of memory get every software write
  function automatic void memory_write(line_address_t address, line_t value);
    fabric_memory[address] = value;
    model.write_line(address, value);
  endfunction

  function automatic void ring_write_descriptor(logic [15:0] index, descriptor_t descriptor);
    int            slot;
    line_address_t address;
    line_t         value;
    slot    = int'(index) & (ring_size() - 1);
    address = ring_base[51:6] + 46'(slot >> 2);
    value   = model.read_line(address);
    value[(slot & 3)*128 +: 128] = descriptor;
    memory_write(address, value);
  endfunction

  task automatic do_ring_setup(int log2_size, logic [15:0] start, int written_size = -1,
                               int queue = -1);
    page_t page;
    page = new_page(queue >= 0 ? queue : random_range(0, 15));
    ring_log2  = log2_size;
    ring_base  = {page, 12'd0};
    // a ring larger than a page takes the pages after its first
    for (int index = 1; index < ((1 << log2_size) >> 8); index++)
      used_pages[page + 40'(index)] = 1'b1;
    if (log2_size < 8)
      ring_base[11:6] = 6'(random_range(0, 63 - ((1 << log2_size) >> 2)));
    ring_start = start;
    ring_next  = start;
    ring_producer = start;
    ring_first_move = model.moves.size();
    ring_lines_low.push_back(ring_base[51:6]);
    ring_lines_high.push_back(ring_base[51:6] + 46'(((1 << log2_size) >> 2) - 1));
    // a larger written field checks the clamp of the ring size
    reg_write(REG_RING_BASE_LO, ring_base[31:0]);
    reg_write(REG_RING_BASE_HI, {12'd0, ring_base[51:32]});
    reg_write(REG_RING_SIZE, written_size >= 0 ? written_size : log2_size);
    reg_write(REG_PRODUCER, {16'd0, start});
    reg_write(REG_START, {16'd0, start});
  endtask

  // ========================================================================
  // Moves
  // ========================================================================
  function automatic int submit(page_t source, page_t destination);
    descriptor_t descriptor;
    int          move;
    descriptor.source      = source;
    descriptor.destination = destination;
    descriptor.batch       = 16'(random32());
    descriptor.tag         = random32();
    ring_write_descriptor(ring_next, descriptor);
    move = model.execute(descriptor, ring_next);
    move_of_index[int'(ring_next)] = move;
    track_start(move);
    track_received_total[move] = 0;
    track_receive_order[move]  = -1;
    ring_next++;
    return move;
  endfunction

  task automatic producer_write(logic [15:0] value);
    ring_producer = value;
    reg_write(REG_PRODUCER, {16'd0, value});
  endtask

  task automatic do_wait_forwarded(int limit_cycles = 400);
    logic [31:0] status;
    int          cycles;
    cycles = 0;
    do begin
      reg_read(REG_STATUS, status);
      cycles++;
      if (cycles > limit_cycles) begin
        fail("STATUS.FORWARD_PENDING stays set");
        return;
      end
    end while (status[STATUS_FORWARD_PENDING]);
  endtask

  task automatic do_wait_engine_out_of_reset();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.ENG_IN_RESET stays set");
        return;
      end
    end while (status[STATUS_ENG_IN_RESET]);
  endtask

  // START first, and ENABLE only once it has been taken
  task automatic do_engine_start(logic [15:0] start);
    reg_write(REG_START, {16'd0, start});
    do_wait_forwarded();
    expect_quiet = 1'b0;
    reg_write(REG_CTRL, 32'd1);
    do_wait_forwarded();
  endtask

  // After a register reset the engine keeps its settings; they are written
  // again so that a later eng reset forwards the right ones
  task automatic do_rewrite_settings();
    reg_write(REG_RING_BASE_LO, ring_base[31:0]);
    reg_write(REG_RING_BASE_HI, {12'd0, ring_base[51:32]});
    reg_write(REG_RING_SIZE, ring_log2);
    reg_write(REG_PRODUCER, {16'd0, ring_producer});
    reg_write(REG_START, {16'd0, ring_start});
    reg_write(REG_CTRL, 32'd1);
    do_wait_forwarded();
  endtask

  // ========================================================================
  // Status copies
  // ========================================================================
  // A copy read at time T holds a value from within 32 fab_clk cycles before T.
  bit      copy_checks     = 1'b1;
  realtime copy_valid_from = 0.0;

  function automatic int count_before(ref realtime times [$], input realtime limit);
    int count;
    count = 0;
    foreach (times[index])
      if (times[index] <= limit)
        count++;
    return count;
  endfunction

  task automatic do_check_copies();
    logic [31:0] committed;
    logic [31:0] consumer;
    realtime     read_time;
    realtime     window;
    int          low;
    int          high;
    int          admitted;
    if (!copy_checks)
      return;
    ahb_clear();
    ahb_add(1'b0, REG_COMMITTED, 32'd0);
    ahb_add(1'b0, REG_CONSUMER, 32'd0);
    ahb_run();
    committed = ahb_rdata[0];
    consumer  = ahb_rdata[1];
    read_time = ahb_time[0];
    window    = 32.0 * FAB_PERIOD;
    if (read_time - window < copy_valid_from)
      return;

    // COMMITTED lies between the records taken and the pages finished
    low  = count_before(receive_times, read_time - window);
    high = count_before(done_times, read_time);
    if (int'(committed) < low || int'(committed) > high)
      fail($sformatf("COMMITTED reads %0d, while %0d records were taken and %0d pages finished",
                     committed, low, high));

    // CONSUMER is past every page with a record, and not past PRODUCER
    admitted = 0;
    foreach (receive_times[index]) begin
      int move;
      move = receive_moves[index];
      if (receive_times[index] <= read_time - window && move >= ring_first_move) begin
        int offset;
        offset = int'(16'(model.indices[move] - ring_start)) + 1;
        if (offset > admitted)
          admitted = offset;
      end
    end
    if (int'(16'(consumer[15:0] - ring_start)) < admitted ||
        int'(16'(consumer[15:0] - ring_start)) > int'(16'(ring_producer - ring_start)))
      fail($sformatf("CONSUMER reads %0d, while %0d pages from %0d have records and PRODUCER is %0d",
                     consumer[15:0], admitted, ring_start, ring_producer));
  endtask

  // ========================================================================
  // Waiting
  // ========================================================================
  function automatic int received_of(int first, int last);
    int count;
    count = 0;
    for (int move = first; move <= last; move++)
      if (track_received[move] > 0)
        count++;
    return count;
  endfunction

  // Waits until every move in the range has a record, polling like driver software
  task automatic do_wait_received(int first, int last, real limit_ns, int poll_ns = 400);
    realtime deadline;
    realtime next_poll;
    deadline  = $realtime + limit_ns;
    next_poll = $realtime + poll_ns;
    while (received_of(first, last) < last - first + 1) begin
      if ($realtime > deadline) begin
        for (int move = first; move <= last; move++)
          if (track_received[move] == 0) begin
            fail($sformatf("no commit record for %s after %0.0f ns: %0d of 64 lines read, %0d acknowledged",
                           move_name(move), limit_ns, $countones(track_read_lines[move]),
                           track_acks[move]));
            break;
          end
        return;
      end
      if (poll_ns > 0 && $realtime >= next_poll) begin
        do_check_copies();
        next_poll = $realtime + poll_ns;
      end else begin
        eng_cycles(8);
      end
    end
  endtask

  task automatic do_wait_idle(real limit_ns = 4000.0);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    do begin
      reg_read(REG_STATUS, status);
      if ($realtime > deadline) begin
        fail("STATUS.BUSY stays set");
        return;
      end
    end while (status[STATUS_BUSY]);
  endtask

  // ========================================================================
  // Final checks
  // ========================================================================
  function automatic void check_memory();
    line_address_t address;
    int            mismatches;
    mismatches = 0;
    foreach (model.memory[line]) begin
      if (fabric_read(line) != model.read_line(line)) begin
        if (mismatches < 4)
          fail($sformatf("memory line %h differs from the reference", line));
        mismatches++;
      end
    end
    foreach (fabric_memory[line]) begin
      if (!model.memory.exists(line) && fabric_memory[line] != initial_line(line)) begin
        if (mismatches < 4)
          fail($sformatf("memory line %h written, though no move writes it", line));
        mismatches++;
      end
    end
    if (mismatches > 0)
      note($sformatf("%0d memory lines differ", mismatches));
  endfunction

  // Every move in the range committed once, after each earlier move that shares a page
  function automatic void check_records(int first, int last, bit allow_missing = 1'b0);
    for (int move = first; move <= last; move++) begin
      if (track_received[move] == 0 && !allow_missing)
        fail($sformatf("%s has no commit record", move_name(move)));
      if (!track_done[move])
        fail($sformatf("%s did not complete its writes", move_name(move)));
      if (track_done[move] && (track_read_lines[move] != '1 || track_written_lines[move] != '1))
        fail($sformatf("%s completed without reading and writing all 64 lines", move_name(move)));
    end
    for (int later = first; later <= last; later++) begin
      for (int earlier = first; earlier < later; earlier++) begin
        if (model.must_precede(earlier, later) && track_receive_order[earlier] > 0 &&
            track_receive_order[later] > 0 &&
            track_receive_order[earlier] > track_receive_order[later])
          fail($sformatf("%s committed before earlier %s, which shares a page", move_name(later),
                         move_name(earlier)));
      end
    end
  endfunction

  // Counts as the registers give them, once the engine is idle
  task automatic do_check_counts(logic [15:0] consumer_expected, int committed_expected,
                              int lost_expected = -1);
    logic [31:0] value;
    fab_cycles(40);
    do_reg_expect(REG_CONSUMER, {16'd0, consumer_expected}, 32'hFFFF, "(CONSUMER)");
    do_reg_expect(REG_COMMITTED, committed_expected, '1, "(COMMITTED)");
    if (lost_expected >= 0)
      do_reg_expect(REG_LOST, lost_expected, 32'hFFFF, "(LOST)");
    reg_read(REG_STATUS, value);
    if (value[STATUS_BUSY])
      fail("STATUS.BUSY set on an idle engine");
  endtask
