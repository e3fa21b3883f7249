// ==========================================================================
// pme_tb_tests.svh   Test sequences of the top-level testbench
// ==========================================================================

  // ========================================================================
  // Limits
  // ========================================================================
  // A per-destination staging limit keeps hot destinations within a quarter
  // of the full rate of 128 cycles a page.
  localparam real HOTDEST_LIMIT = 160.0;

  // ========================================================================
  // Common steps
  // ========================================================================
  task automatic power_up();
    // Start high so that the assertion is an edge for every model
    eng_rst_n = 1'b1;
    cxl_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #0.1;
    eng_rst_n = 1'b0;
    cxl_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(FAB_PERIOD + 20.2);
    eng_rst_n = 1'b1;
    cxl_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fab_cycles(4);
    power_up_done = 1'b1;
    fab_cycles(4);
  endtask

  function automatic void fabric_fast();
    fabric_mode   = FABRIC_RANDOM;
    rd_credit_min = 1;
    rd_credit_max = 6;
    rd_beat_min   = 1;
    rd_beat_max   = 10;
    wr_credit_min = 1;
    wr_credit_max = 6;
    wr_ack_min    = 1;
    wr_ack_max    = 10;
    stall_percent = 0;
    long_percent  = 0;
  endfunction

  function automatic void fabric_paced();
    fabric_mode = FABRIC_PACED;
    stall_percent = 0;
    long_percent  = 0;
  endfunction

  // Page pools make moves that share pages
  page_t pool [$];

  function automatic page_t pool_page(int size);
    while (pool.size() < size)
      pool.push_back(new_page(random_range(0, 15)));
    return pool[random_range(0, size - 1)];
  endfunction

  function automatic void submit_mix(int count, int pool_size, int shared_percent, int self_percent);
    for (int index = 0; index < count; index++) begin
      page_t source;
      page_t destination;
      source      = chance(shared_percent) ? pool_page(pool_size) : new_page(random_range(0, 15));
      destination = chance(shared_percent) ? pool_page(pool_size) : new_page(random_range(0, 15));
      if (chance(self_percent))
        destination = source;
      void'(submit(source, destination));
    end
  endfunction

  // Mean cycles per record between two receipts; -1 when records are missing
  function automatic real page_cycles(int first, int last);
    if (last >= receive_times.size())
      return -1.0;
    return (receive_times[last] - receive_times[first]) / eng_period / real'(last - first);
  endfunction

  task automatic do_finish_checks(int first, int last, int committed);
    do_wait_idle();
    check_records(first, last);
    check_memory();
    do_check_counts(ring_next, committed, -1);
  endtask

  function automatic int first_without_record(int first, int last);
    for (int move = first; move <= last; move++)
      if (track_received_total[move] == 0)
        return move;
    return last + 1;
  endfunction

  // After an eng reset, software restarts at the first move without a record
  task automatic do_restart_engine(int first, int last, int restart = -1);
    logic [15:0] index;
    bit          write_start;
    write_start = restart < 0;
    if (restart < 0)
      restart = first_without_record(first, last);
    index = restart <= last ? model.indices[restart] : ring_next;
    do_wait_engine_out_of_reset();
    do_reg_expect(REG_CTRL, 32'd0, 32'd1, "(ENABLE after eng reset)");
    eng_cycles(40);
    for (int move = restart; move <= last; move++)
      track_start(move);
    if (write_start) begin
      reg_write(REG_START, {16'd0, index});
      do_wait_forwarded();
    end
    expect_quiet = 1'b0;
    reg_write(REG_CTRL, 32'd1);
    do_wait_forwarded();
  endtask

  task automatic wait_done(int move, real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!track_done[move] && $realtime < deadline)
      @(posedge eng_clk);
    if (!track_done[move])
      fail($sformatf("%s not finished after %0.0f ns: %0d of 64 lines read, %0d acknowledged",
                     move_name(move), limit_ns, $countones(track_read_lines[move]), track_acks[move]));
  endtask

  task automatic delay_until(realtime target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // Asserts the chosen resets together for a length; inputs are driven with junk inside it
  task automatic reset_pulse(bit engine, bit channel, bit registers, real length = 20.0);
    realtime start;
    start = $realtime;
    if (engine)
      eng_rst_n = 1'b0;
    if (channel)
      cxl_rst_n = 1'b0;
    if (registers)
      fab_rst_n = 1'b0;
    #1.0;
    junk_active       = engine;
    junk_ready_active = channel;
    #(length - 2.0);
    junk_active       = 1'b0;
    junk_ready_active = 1'b0;
    delay_until(start + length);
    eng_rst_n = 1'b1;
    cxl_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  // ========================================================================
  // Sustained workload
  // ========================================================================
  // Independent pages over exactly eight queues with the throughput model of
  // the fabric; this run also gives the activity for power.
  task automatic test_workload();
    int          queues [8];
    int          total;
    int          first;
    logic [15:0] start;
    real         cycles;
    watchdog_ns = 60000.0;
    fabric_paced();
    ready_percent = 100;
    power_up();

    for (int index = 0; index < 8; index++)
      queues[index] = index;
    queues.shuffle();
    total = 160;
    start = 16'(random32());
    ring_setup(8, start);
    first = model.moves.size();
    for (int index = 0; index < total; index++)
      void'(submit(new_page(queues[index % 8]), new_page(queues[(index + 3) % 8])));
    producer_write(ring_next);
    engine_start(start);
    wait_received(first, first + total - 1, 50000.0, 4000);

    cycles = page_cycles(32, total - 16);
    if (cycles > 0.0)
      $display("FIGURE page_cycles %0.1f", cycles);
    if (cycles > 0.0) begin
      $display("FIGURE workload_start_ns %0d", int'(receive_times[32]));
      $display("FIGURE workload_end_ns %0d", int'(receive_times[total - 16]));
    end
    finish_checks(first, first + total - 1, total);
  endtask

  // ========================================================================
  // Tier swaps
  // ========================================================================
  // Each pair moves a fast page out and moves into its place the page that
  // the previous pair moved out.
  task automatic test_tierswap();
    int    pairs;
    int    first;
    page_t fast;
    page_t slow;
    page_t previous;
    real   cycles;
    watchdog_ns = 60000.0;
    fabric_paced();
    power_up();

    pairs = 48;
    ring_setup(8, 16'(random32()));
    first = model.moves.size();
    previous = new_page(7);
    for (int pair = 0; pair < pairs; pair++) begin
      fast = new_page(pair % 8);
      slow = new_page((pair + 4) % 8);
      void'(submit(fast, slow));
      void'(submit(previous, fast));
      previous = slow;
    end
    producer_write(ring_next);
    engine_start(ring_start);
    wait_received(first, first + 2 * pairs - 1, 50000.0, 4000);

    cycles = page_cycles(16, 2 * pairs - 8);
    if (cycles > 0.0)
      $display("FIGURE page_cycles_tierswap %0.1f", cycles);
    finish_checks(first, first + 2 * pairs - 1, 2 * pairs);
  endtask

  // ========================================================================
  // Chains
  // ========================================================================
  // Eight chains, interleaved in ring order; each link reads the page that
  // the previous link of its chain wrote.
  task automatic test_chain();
    int    chains;
    int    links;
    int    first;
    page_t tail [8];
    real   cycles;
    watchdog_ns = 80000.0;
    fabric_paced();
    power_up();

    chains = 8;
    links  = 10;
    ring_setup(8, 16'(random32()));
    first = model.moves.size();
    for (int chain = 0; chain < chains; chain++)
      tail[chain] = new_page(chain);
    for (int link = 0; link < links; link++) begin
      for (int chain = 0; chain < chains; chain++) begin
        page_t next;
        next = new_page((chain + link + 1) % 8);
        void'(submit(tail[chain], next));
        tail[chain] = next;
      end
    end
    producer_write(ring_next);
    engine_start(ring_start);
    wait_received(first, first + chains * links - 1, 70000.0, 4000);

    cycles = page_cycles(8, chains * links - 8);
    if (cycles > 0.0)
      $display("FIGURE page_cycles_chain %0.1f", cycles);
    finish_checks(first, first + chains * links - 1, chains * links);
  endtask

  // ========================================================================
  // Hot destinations
  // ========================================================================
  task automatic test_hotdest();
    int  total;
    int  first;
    real cycles;
    watchdog_ns = 60000.0;
    fabric_paced();
    power_up();

    total = 128;
    ring_setup(8, 16'(random32()));
    first = model.moves.size();
    for (int index = 0; index < total; index++)
      void'(submit(new_page(index % 8), new_page((index / 4) % 8)));
    producer_write(ring_next);
    engine_start(ring_start);
    wait_received(first, first + total - 1, 50000.0, 4000);

    cycles = page_cycles(32, total - 16);
    if (cycles > 0.0)
      $display("FIGURE page_cycles_hotdest %0.1f", cycles);
    if (cycles > HOTDEST_LIMIT)
      fail($sformatf("hot destinations run at %0.1f cycles a page, above %0.1f", cycles, HOTDEST_LIMIT));
    finish_checks(first, first + total - 1, total);
  endtask

  // ========================================================================
  // Collisions
  // ========================================================================
  task automatic test_collide();
    int first;
    int last;
    int queue;
    watchdog_ns = 300000.0;
    fabric_fast();
    power_up();
    ring_setup(7, 16'(random32()));
    engine_start(ring_start);
    directed_cases();

    // Dependent pages, self copies and more pending pages than window entries;
    // acknowledgements of a page come back to back and beats fill every cycle.
    rd_beat_max = 4;
    ack_by_page = 1'b1;
    first = model.moves.size();
    submit_mix(96, 24, 70, 10);
    last = model.moves.size() - 1;
    producer_write(ring_next);
    wait_received(first, last, 60000.0);
    wait_idle();
    check_records(first, last);

    // A credit returned to an idle engine: the engine must use 4 credits again
    queue = random_range(0, 15);
    ack_by_page = 1'b0;
    credit_hold_queue = queue;
    first = model.moves.size();
    void'(submit(new_page(queue), new_page((queue + 5) % 16)));
    void'(submit(new_page((queue + 9) % 16), new_page(queue)));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    wait_received(first, last, 20000.0);
    if (!rd_credit_held || !wr_credit_held)
      fail("collide: credits of the chosen queue were not held back");
    eng_cycles(300);
    rd_credit_release = 1'b1;
    wr_credit_release = 1'b1;
    eng_cycles(20);
    credit_hold_queue = -1;
    rd_credit_release = 1'b0;
    wr_credit_release = 1'b0;
    wait_idle();

    rd_credit_min = 80;
    rd_credit_max = 100;
    wr_credit_min = 80;
    wr_credit_max = 100;
    for (int index = 0; index < 16; index++) begin
      rd_peak[index] = 0;
      wr_peak[index] = 0;
    end
    first = model.moves.size();
    void'(submit(new_page(queue), new_page((queue + 3) % 16)));
    void'(submit(new_page((queue + 7) % 16), new_page(queue)));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    wait_received(first, last, 40000.0);
    if (rd_peak[queue] != 4 || wr_peak[queue] != 4)
      fail($sformatf("after a late credit the engine used %0d read and %0d write credits of queue %0d, not 4",
                     rd_peak[queue], wr_peak[queue], queue));
    fabric_fast();
    finish_checks(0, last, last + 1);
  endtask

  // ========================================================================
  // Random stress
  // ========================================================================
  // Odd seeds use a four-entry ring that wraps the 16-bit ring index; even
  // seeds turn ENABLE off and on in mid-batch.
  task automatic test_stress();
    int          first;
    int          last;
    int          total;
    logic [31:0] value;
    watchdog_ns = 120000.0;
    fabric_fast();
    rd_credit_max = 20;
    rd_beat_max   = 40;
    wr_credit_max = 20;
    wr_ack_max    = 40;
    stall_percent = 10;
    long_percent  = 2;
    long_max      = 300;
    ready_percent = 40;
    power_up();

    if (seed % 2 == 1) begin
      // RING_SIZE 0 acts as 2, so the ring holds four descriptors
      ring_setup(2, 16'(65536 - 30), 0);
      first = model.moves.size();
      total = 72;
      engine_start(ring_start);
      while (model.moves.size() - first < total) begin
        int consumed;
        consumed = 0;
        for (int move = first; move < model.moves.size(); move++)
          if (track_received[move] > 0 && move - first + 1 > consumed)
            consumed = move - first + 1;
        if (model.moves.size() - first < consumed + 4) begin
          submit_mix(consumed + 4 - (model.moves.size() - first), 10, 60, 10);
          producer_write(ring_next);
        end else begin
          check_copies();
          eng_cycles(random_range(10, 200));
        end
      end
      last = model.moves.size() - 1;
      wait_received(first, last, 60000.0);
    end else begin
      // RING_SIZE above 16 acts as 16, so every slot of the 16-bit index is used
      ring_setup(16, 16'(random32()), random_range(17, 31));
      first = model.moves.size();
      submit_mix(100, 16, 60, 8);
      last = model.moves.size() - 1;
      producer_write(ring_next);
      engine_start(ring_start);
      repeat (2) begin
        logic [15:0] consumer;
        eng_cycles(random_range(1500, 3000));
        reg_write(REG_CTRL, 32'd0);
        wait_forwarded();
        wait_idle(60000.0);
        fab_cycles(40);
        reg_expect(REG_STATUS, 32'd0, 32'h1 << STATUS_RUNNING, "(RUNNING after ENABLE cleared)");
        // Nothing is fetched while the engine is stopped, though PRODUCER is ahead
        expect_quiet = 1'b1;
        eng_cycles(random_range(200, 800));
        reg_read(REG_CONSUMER, value);
        consumer = value[15:0];
        for (int move = first; move <= last; move++) begin
          bit earlier;
          earlier = 16'(model.indices[move] - ring_start) < 16'(consumer - ring_start);
          if (earlier && track_received[move] == 0)
            fail($sformatf("%s is before CONSUMER %0d but has no record", move_name(move), consumer));
          if (!earlier && track_read_lines[move] != '0)
            fail($sformatf("%s is at or after CONSUMER %0d but was started", move_name(move), consumer));
        end
        engine_start(consumer);
      end
      wait_received(first, last, 80000.0);
    end
    ready_percent = 100;
    finish_checks(first, last, last - first + 1);
  endtask

  // ========================================================================
  // Staging store
  // ========================================================================
  // The store holds 128 lines, one for each 7-bit slot number.
  localparam int STAGING_LINES = 128;

  function automatic logic [15:0] half_of_queues();
    logic [15:0] mask;
    mask = '0;
    while ($countones(mask) < 8)
      mask[random_range(0, 15)] = 1'b1;
    return mask;
  endfunction

  task automatic test_staging();
    int first;
    int last;
    int settled;
    int previous;
    int queue;
    int held;
    int free;
    watchdog_ns = 80000.0;
    fabric_fast();
    power_up();
    ring_setup(9, 16'(random32()));

    note("staging store fill");
    // No write credit comes back, so the engine stages lines until every
    // slot is taken and then issues no more reads
    wr_credit_stop = '1;
    first = model.moves.size();
    for (int index = 0; index < 20; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(index % 16)));
    producer_write(ring_next);
    engine_start(ring_start);
    settled  = 0;
    previous = -1;
    while (settled < 8) begin
      eng_cycles(100);
      settled  = staged_total == previous ? settled + 1 : 0;
      previous = staged_total;
    end
    if (staged_total != STAGING_LINES)
      fail($sformatf("%0d lines staged with every write credit held back, expected %0d", staged_total,
                     STAGING_LINES));

    note("staging store turnover");
    // Write credits return for half of the queues at a time, so lines that
    // wait for an exhausted queue stand beside slots that turn over. Enough
    // pages are pending to fill the descriptor store, which then refills a
    // few descriptors at a time.
    for (int index = 0; index < 300; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    for (int round = 0; round < 8; round++) begin
      wr_credit_stop = half_of_queues();
      eng_cycles(random_range(800, 1600));
    end
    wr_credit_stop = '0;
    wait_received(first, last, 40000.0);
    wait_idle();
    check_records(first, last);
    note($sformatf("at most %0d lines staged", staged_peak));

    note("window depth");
    // One page held by its destination queue, 22 pages that wait for it and
    // an independent page last: a window of at least 24 entries moves the
    // last page while the first is held
    queue = random_range(0, 15);
    first = model.moves.size();
    held  = submit(new_page(random_range(0, 15)), new_page(queue));
    for (int index = 0; index < 22; index++)
      void'(submit(model.moves[held].source, new_page((queue + random_range(1, 15)) % 16)));
    free = submit(new_page(random_range(0, 15)), new_page((queue + random_range(1, 15)) % 16));
    wr_credit_stop = 16'(1) << queue;
    producer_write(ring_next);
    wait_done(free, 8000.0);
    if (track_done[held])
      fail("window depth: the held page finished while its write credits were held back");
    wr_credit_stop = '0;
    wait_received(first, free, 40000.0);
    finish_checks(0, free, free + 1);

    note("D1 descriptor read behind a held credit");
    case_descriptor_credit_wait();
  endtask

  // ========================================================================
  // Registers
  // ========================================================================
  logic [79:0] register_map [0:15];

  task automatic check_settings(ref logic [31:0] shadow [16], input string what);
    for (int row = 0; row < 10; row++) begin
      if (register_map[row][7:0] == 8'd0) begin
        logic [7:0] address;
        address = register_map[row][79:72];
        reg_expect(address, shadow[address >> 2], '1, what);
      end
    end
  endtask

  // Register reset of at least 20 ns with the list of ahb_list run across its
  // release. With a lead of N the first address phase is sampled N edges
  // before the release, otherwise at the first edge after it. fab_rst_n
  // rises 1 ns after an edge.
  task automatic fab_release_run(int lead);
    realtime start_time;
    @(negedge fab_clk);
    start_time = $realtime;
    fab_rst_n = 1'b0;
    delay_until(start_time + 20.0);
    if (lead > 0) begin
      @(negedge fab_clk);
      fork
        ahb_run(1'b1);
        begin
          fab_cycles(lead);
          #1.0;
          fab_rst_n = 1'b1;
        end
      join
    end else begin
      @(posedge fab_clk);
      #1.0;
      fab_rst_n = 1'b1;
      ahb_run();
    end
  endtask

  task automatic test_regs();
    logic [31:0] shadow [16];
    logic [31:0] value;
    logic [15:0] base_index;
    int          first;
    int          last;
    int          cycles;
    watchdog_ns = 80000.0;
    fabric_fast();
    power_up();
    $readmemh("tests/cases/pme_regmap.hex", register_map);

    // Reset values; STATUS shows the engine reset that came with power-up
    for (int row = 0; row < 10; row++) begin
      logic [7:0] address;
      address = register_map[row][79:72];
      shadow[address >> 2] = register_map[row][39:8];
      reg_expect(address, register_map[row][39:8], '1, "(reset value)");
    end

    // ENG_RESET_SEEN is cleared by writing 1 only
    reg_write(REG_STATUS, 32'hFFFF_FFFD);
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'd0, 32'h1F, "(STATUS after W1C)");

    // Settings read back under their field masks; CTRL stays 0 here
    for (int row = 0; row < 10; row++) begin
      logic [7:0]  address;
      logic [31:0] data;
      address = register_map[row][79:72];
      data    = random32();
      if (address == REG_CTRL)
        data[0] = 1'b0;
      reg_write(address, data);
      if (register_map[row][7:0] == 8'd0)
        shadow[address >> 2] = data & register_map[row][71:40];
    end
    check_settings(shadow, "(settings after writes)");
    reg_expect(REG_CONSUMER, 32'd0, '1, "(CONSUMER ignores writes)");
    reg_expect(REG_COMMITTED, 32'd0, '1, "(COMMITTED ignores writes)");
    reg_expect(REG_LOST, 32'd0, '1, "(LOST ignores writes)");

    // Write followed at once by a read of the same setting returns the new value
    value = random32();
    ahb_clear();
    ahb_add(1'b1, REG_PRODUCER, value);
    ahb_add(1'b0, REG_PRODUCER, 32'd0);
    ahb_run();
    shadow[REG_PRODUCER >> 2] = {16'd0, value[15:0]};
    if (ahb_rdata[1] != {16'd0, value[15:0]})
      fail($sformatf("PRODUCER read right after its write gives %h, expected %h", ahb_rdata[1],
                     value[15:0]));

    // ERROR for bad size, alignment or address, and no register changes
    ahb_clear();
    foreach (register_map[row]) begin
      if (row < 10) begin
        for (int size = 0; size < 8; size++)
          if (size != 2)
            ahb_add(1'b1, register_map[row][79:72], random32(), 3'(size));
        for (int offset = 1; offset < 4; offset++)
          ahb_add(1'b1, register_map[row][79:72] + 8'(offset), random32());
      end
    end
    for (int address = 8'h28; address < 256; address += 4 * random_range(1, 6))
      ahb_add(chance(50), 8'(address), random32());
    ahb_add(1'b1, 8'hFC, random32());
    ahb_run();
    for (int index = 0; index < ahb_count; index++)
      if (!ahb_error[index])
        fail($sformatf("access to %h size %0d was not answered ERROR", ahb_list[index].address,
                       ahb_list[index].size));
    check_settings(shadow, "(after ERROR accesses)");

    // Transfers that are not for this slave, IDLE or BUSY change nothing
    other_waits = 3;
    ahb_clear();
    ahb_add(1'b1, REG_PRODUCER, random32(), 3'b010, HTRANS_IDLE);
    ahb_add(1'b1, REG_START, random32(), 3'b010, HTRANS_BUSY);
    ahb_add(1'b1, REG_PRODUCER, random32(), 3'b010, HTRANS_NONSEQ, 1'b0);
    value = random32();
    ahb_add(1'b1, REG_START, value);
    ahb_add(1'b1, REG_RING_SIZE, random32(), 3'b010, HTRANS_SEQ, 1'b0);
    ahb_add(1'b0, REG_START, 32'd0);
    ahb_run();
    other_waits = 0;
    shadow[REG_START >> 2] = {16'd0, value[15:0]};
    if (ahb_rdata[5] != shadow[REG_START >> 2])
      fail($sformatf("START after a write behind another slave's wait states reads %h, expected %h",
                     ahb_rdata[5], shadow[REG_START >> 2]));
    check_settings(shadow, "(after transfers for other slaves)");

    // FORWARD_PENDING: later reads see it pending until the setting is taken.
    // A status read in the write's data phase may show the state before or
    // after the write, so it is only noted.
    wait_forwarded();
    ahb_clear();
    ahb_add(1'b1, REG_PRODUCER, 32'h0000_1234);
    for (int index = 0; index < 24; index++)
      ahb_add(1'b0, REG_STATUS, 32'd0);
    ahb_run();
    shadow[REG_PRODUCER >> 2] = 32'h1234;
    if (ahb_rdata[1][3:0] != 4'd0)
      fail($sformatf("status read in the data phase of a setting write reads %h", ahb_rdata[1]));
    note($sformatf("status read in the data phase of a setting write shows FORWARD_PENDING %b",
                   ahb_rdata[1][STATUS_FORWARD_PENDING]));
    if (!ahb_rdata[2][STATUS_FORWARD_PENDING])
      fail("FORWARD_PENDING clear one cycle after a setting write");
    cycles = -1;
    for (int index = 2; index <= 24; index++)
      if (!ahb_rdata[index][STATUS_FORWARD_PENDING] && cycles < 0)
        cycles = int'((ahb_time[index] - ahb_time[0]) / FAB_PERIOD + 0.5);
    if (cycles < 0)
      fail("FORWARD_PENDING still set 24 fab_clk cycles after a setting write");
    else
      note($sformatf("FORWARD_PENDING cleared %0d fab_clk cycles after the write", cycles));

    // ENG_RESET_SEEN is set by an eng reset and cleared by writing 1; a status
    // read in the data phase of that write shows the value before or after it
    reg_write(REG_STATUS, 32'h2);
    reset_pulse(1'b1, 1'b0, 1'b0);
    fab_cycles(4);
    reg_expect(REG_STATUS, 32'h2, 32'h3, "(after eng reset)");
    reg_expect(REG_CTRL, 32'd0, '1, "(ENABLE cleared by eng reset)");
    shadow[REG_CTRL >> 2] = 32'd0;
    ahb_clear();
    ahb_add(1'b1, REG_STATUS, 32'h2);
    ahb_add(1'b0, REG_STATUS, 32'd0);
    ahb_add(1'b0, REG_STATUS, 32'd0);
    ahb_run();
    if ((ahb_rdata[1] & 32'hFFFF_FFED) != 32'd0)
      fail($sformatf("status read in the data phase of a W1C write reads %h", ahb_rdata[1]));
    note($sformatf("status read in the data phase of the W1C write shows ENG_RESET_SEEN %b",
                   ahb_rdata[1][STATUS_ENG_RESET_SEEN]));
    if (ahb_rdata[2][STATUS_ENG_RESET_SEEN])
      fail("ENG_RESET_SEEN not cleared by writing 1");
    check_settings(shadow, "(settings kept over an eng reset)");

    // A write during an eng reset is held and forwarded after it; W1C has no
    // effect while the reset lasts
    ring_setup(5, 16'(random32()));
    first = model.moves.size();
    submit_mix(6, 40, 0, 0);
    last = model.moves.size() - 1;
    fork
      reset_pulse(1'b1, 1'b0, 1'b0, 40.0);
      begin
        fab_cycles(4);
        ahb_clear();
        ahb_add(1'b1, REG_PRODUCER, {16'd0, ring_next});
        ahb_add(1'b1, REG_STATUS, 32'h2);
        ahb_add(1'b0, REG_STATUS, 32'd0);
        ahb_run();
        ring_producer = ring_next;
        if (ahb_rdata[2][1:0] != 2'b11)
          fail($sformatf("STATUS during an eng reset reads %h, expected ENG_IN_RESET and ENG_RESET_SEEN",
                         ahb_rdata[2]));
      end
    join
    expect_quiet = 1'b1;
    for (int move = first; move <= last; move++)
      track_start(move);
    wait_engine_out_of_reset();
    wait_forwarded();
    eng_cycles(100);
    engine_start(ring_start);
    wait_received(first, last, 20000.0, 100);
    wait_idle();
    check_counts(ring_next, last - first + 1, -1);

    // Several settings pending at once go in order of increasing offset: the
    // producer moves only after the new ring base is in place
    begin
      logic [51:0] old_base;
      logic [51:0] new_base;
      page_t       page;
      old_base = ring_base;
      page     = new_page(random_range(0, 15));
      new_base = {page, 12'd0};
      base_index = ring_next;
      for (int index = 0; index < 4; index++) begin
        descriptor_t poison;
        poison.source      = new_page(random_range(0, 15));
        poison.destination = new_page(random_range(0, 15));
        poison.batch       = 16'hDEAD;
        poison.tag         = 32'hDEAD_0000 + index;
        ring_write_descriptor(16'(base_index + index), poison);
      end
      ring_base = new_base;
      ring_lines_low.push_back(new_base[51:6]);
      ring_lines_high.push_back(new_base[51:6] + 46'(((1 << ring_log2) >> 2) - 1));
      first = model.moves.size();
      submit_mix(4, 40, 0, 0);
      last = model.moves.size() - 1;
      ahb_clear();
      ahb_add(1'b1, REG_START, 32'd0);
      ahb_add(1'b1, REG_PRODUCER, {16'd0, ring_next});
      ahb_add(1'b1, REG_RING_BASE_HI, {12'd0, new_base[51:32]});
      ahb_add(1'b1, REG_RING_BASE_LO, new_base[31:0]);
      ahb_run();
      ring_producer = ring_next;
      wait_received(first, last, 20000.0, 100);
    end

    // Two writes of PRODUCER while another setting is forwarded: only the
    // latest is forwarded, so the four poison descriptors after it never run
    begin
      first = model.moves.size();
      submit_mix(4, 40, 0, 0);
      last = model.moves.size() - 1;
      base_index = ring_next;
      for (int index = 0; index < 4; index++) begin
        descriptor_t poison;
        poison.source      = new_page(random_range(0, 15));
        poison.destination = new_page(random_range(0, 15));
        poison.batch       = 16'hBEEF;
        poison.tag         = 32'hBEEF_0000 + index;
        ring_write_descriptor(16'(base_index + index), poison);
      end
      ahb_clear();
      ahb_add(1'b1, REG_RING_BASE_LO, ring_base[31:0]);
      ahb_add(1'b1, REG_PRODUCER, {16'd0, 16'(base_index + 4)});
      ahb_add(1'b1, REG_PRODUCER, {16'd0, base_index});
      ahb_run();
      ring_producer = base_index;
      wait_received(first, last, 20000.0, 100);
      eng_cycles(400);
    end

    // A PRODUCER write while PRODUCER is forwarded goes after it
    begin
      first = model.moves.size();
      submit_mix(4, 40, 0, 0);
      ahb_clear();
      ahb_add(1'b1, REG_PRODUCER, {16'd0, ring_next});
      ahb_add_idle();
      first = first;
      ahb_run();
      submit_mix(4, 40, 0, 0);
      last = model.moves.size() - 1;
      reg_write(REG_PRODUCER, {16'd0, ring_next});
      ring_producer = ring_next;
      wait_received(first, last, 20000.0, 100);
    end

    // START written while running has no effect until the next enable
    begin
      logic [15:0] consumer;
      first = model.moves.size();
      reg_write(REG_START, {16'd0, 16'(ring_start)});
      submit_mix(6, 40, 0, 0);
      last = model.moves.size() - 1;
      producer_write(ring_next);
      wait_received(first, last, 20000.0, 100);
      fab_cycles(32);
      reg_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, "(RUNNING)");
      reg_write(REG_CTRL, 32'd0);
      wait_forwarded();
      wait_idle();
      fab_cycles(40);
      reg_expect(REG_STATUS, 32'd0, 32'h1 << STATUS_RUNNING, "(RUNNING after ENABLE cleared)");
      reg_read(REG_CONSUMER, value);
      consumer = value[15:0];
      if (consumer != ring_next)
        fail($sformatf("CONSUMER reads %0d after the batch, expected %0d", consumer, ring_next));
      first = model.moves.size();
      submit_mix(4, 40, 0, 0);
      last = model.moves.size() - 1;
      producer_write(ring_next);
      engine_start(consumer);
      wait_received(first, last, 20000.0, 100);
    end

    // An enable written ahead of START and PRODUCER still reaches the engine
    // last, so the engine starts at the new START and not at the old one
    begin
      reg_write(REG_CTRL, 32'd0);
      wait_forwarded();
      wait_idle();
      first = model.moves.size();
      submit_mix(4, 40, 0, 0);
      last = model.moves.size() - 1;
      ahb_clear();
      ahb_add(1'b1, REG_RING_BASE_LO, ring_base[31:0]);
      ahb_add(1'b1, REG_CTRL, 32'd1);
      ahb_add(1'b1, REG_START, {16'd0, model.indices[first]});
      ahb_add(1'b1, REG_PRODUCER, {16'd0, ring_next});
      ahb_run();
      ring_producer = ring_next;
      wait_received(first, last, 20000.0, 100);
    end

    // Accesses around the release of fab_rst_n. The engine keeps running
    // with its own settings, and the ring of this test has RING_SIZE 5.
    begin
      logic [31:0] committed;
      wait_idle();
      fab_cycles(40);
      reg_read(REG_COMMITTED, committed);

      // Nothing taken in the reset, up to its last edge
      ahb_clear();
      ahb_add(1'b1, REG_START, random32());
      ahb_add(1'b0, 8'h40, 32'd0);
      ahb_add(1'b1, REG_RING_SIZE, 32'd5);
      ahb_add_idle();
      fab_release_run(3);
      for (int index = 0; index < 3; index++)
        if (ahb_error[index] || ahb_waits[index] != 0)
          fail($sformatf("access to %h in a fab reset answered hresp %b after %0d wait states",
                         ahb_list[index].address, ahb_error[index], ahb_waits[index]));
      fab_cycles(4);
      reg_expect(REG_RING_SIZE, 32'd2, '1, "(written at the last edge of a fab reset)");
      reg_expect(REG_START, 32'd0, '1, "(written in a fab reset)");

      // ERROR at the first edge after the reset
      ahb_clear();
      ahb_add(1'b0, 8'h40, 32'd0);
      ahb_add(1'b0, REG_COMMITTED, 32'd0);
      fab_release_run(0);
      if (!ahb_error[0])
        fail("read of 40 in the first cycle after a fab reset not answered ERROR");
      if (ahb_error[1] || ahb_rdata[1] != committed)
        fail($sformatf("COMMITTED read behind it gives %h with hresp %b, expected %h", ahb_rdata[1],
                       ahb_error[1], committed));

      // ERROR at the second edge
      ahb_clear();
      ahb_add_idle();
      ahb_add(1'b0, 8'h40, 32'd0);
      ahb_add(1'b0, REG_RING_SIZE, 32'd0);
      fab_release_run(0);
      if (!ahb_error[1])
        fail("read of 40 in the second cycle after a fab reset not answered ERROR");
      if (ahb_error[2] || ahb_rdata[2] != 32'd2)
        fail($sformatf("RING_SIZE read behind it gives %h with hresp %b, expected 2", ahb_rdata[2],
                       ahb_error[2]));

      // Reads at the first and the second edge
      ahb_clear();
      ahb_add(1'b0, REG_COMMITTED, 32'd0);
      ahb_add(1'b0, REG_RING_SIZE, 32'd0);
      fab_release_run(0);
      if (ahb_error[0] || ahb_rdata[0] != committed || ahb_error[1] || ahb_rdata[1] != 32'd2)
        fail($sformatf("COMMITTED and RING_SIZE read from the first cycle after a fab reset give %h and %h with hresp %b%b, expected %h and 2",
                       ahb_rdata[0], ahb_rdata[1], ahb_error[0], ahb_error[1], committed));
      ahb_clear();
      ahb_add_idle();
      ahb_add(1'b0, REG_COMMITTED, 32'd0);
      fab_release_run(0);
      if (ahb_error[1] || ahb_rdata[1] != committed)
        fail($sformatf("COMMITTED read in the second cycle after a fab reset gives %h with hresp %b, expected %h",
                       ahb_rdata[1], ahb_error[1], committed));

      // Back-to-back writes from the first edge after the reset, both held
      // and performed in order
      first = model.moves.size();
      submit_mix(2, 40, 0, 0);
      last = model.moves.size() - 1;
      ahb_clear();
      ahb_add(1'b1, REG_RING_SIZE, 32'd5);
      ahb_add(1'b1, REG_PRODUCER, {16'd0, ring_next});
      fab_release_run(0);
      ring_producer = ring_next;
      if (ahb_waits[0] == 0)
        fail("write in the first cycle after a fab reset answered with no wait state");
      if (ahb_error[0] || ahb_error[1])
        fail($sformatf("writes of RING_SIZE and PRODUCER after a fab reset answered hresp %b%b",
                       ahb_error[0], ahb_error[1]));
      reg_expect(REG_RING_SIZE, 32'd5, '1, "(written in the first cycle after a fab reset)");
      reg_expect(REG_PRODUCER, {16'd0, ring_next}, '1, "(written right behind RING_SIZE)");
      wait_received(first, last, 20000.0, 100);
    end

    wait_idle();
    check_memory();
    check_records(0, model.moves.size() - 1);
  endtask

  // ========================================================================
  // Commit latency
  // ========================================================================
  // The commit latency, and the time from a PRODUCER write to the descriptor
  // read that it causes (16 fab_clk cycles to take effect and 10 eng_clk
  // cycles for the fetch request)
  task automatic test_latency();
    real worst;
    real latency;
    real limit;
    real forward;
    real forward_worst;
    real forward_limit;
    int  move;
    forward_worst = 0.0;
    forward_limit = 16.0 * FAB_PERIOD + 10.0 * eng_period;
    watchdog_ns = 40000.0;
    fabric_fast();
    power_up();
    ring_setup(4, 16'(random32()));
    engine_start(ring_start);
    worst = 0.0;
    limit = 6.0 * eng_period + 5.0 * CXL_PERIOD;
    for (int trial = 0; trial < 12; trial++) begin
      #(real'(random_range(0, 2000)) / 1000.0);
      move = submit(new_page(random_range(0, 15)), new_page(random_range(0, 15)));
      descriptor_read_time = -1.0;
      producer_write(ring_next);
      if (descriptor_read_time < 0.0)
        wait (descriptor_read_time >= 0.0);
      forward = descriptor_read_time - ahb_time[0];
      if (forward > forward_worst)
        forward_worst = forward;
      if (forward > forward_limit)
        fail($sformatf("descriptor read %0.3f ns after the PRODUCER write, above %0.3f ns", forward,
                       forward_limit));
      wait_done(move, 20000.0);
      while (track_received[move] == 0 && $realtime < track_done_time[move] + 200.0)
        cxl_cycles(1);
      if (track_received[move] == 0) begin
        fail($sformatf("no record for %s within 200 ns of its last acknowledgement", move_name(move)));
        break;
      end
      // The record is first sampled one cxl_clk edge after the edge that launched it
      latency = present_time - CXL_PERIOD - track_done_time[move];
      if (latency > worst)
        worst = latency;
      if (latency > limit)
        fail($sformatf("commit latency %0.3f ns for %s, above %0.3f ns", latency, move_name(move), limit));
    end
    if (errors == 0) begin
      $display("FIGURE commit_latency_ps %0d", $rtoi(worst * 1000.0 + 0.5));
      $display("FIGURE forward_ns %0.1f", forward_worst);
    end
    finish_checks(0, model.moves.size() - 1, model.moves.size());
  endtask

  // ========================================================================
  // Resets
  // ========================================================================
  task automatic do_read_counts(output int committed, output int lost);
    logic [31:0] value;
    reg_read(REG_COMMITTED, value);
    committed = value;
    reg_read(REG_LOST, value);
    lost = value[15:0];
  endtask

  // Each reset alone in mid-traffic at its minimum length, all together, and
  // the cases of finished pages and an idle engine with PRODUCER ahead
  task automatic test_resets_alone();
    int          first;
    int          last;
    int          committed_before;
    int          lost_before;
    int          committed_after;
    int          lost_after;
    longint      received_before;
    watchdog_ns = 150000.0;
    fabric_fast();
    rd_beat_max   = 30;
    wr_ack_max    = 30;
    ready_percent = 70;
    copy_checks   = 1'b0;
    power_up();

    note("eng reset in mid-traffic");
    // Engine reset in mid-traffic; START is written during the reset and is
    // forwarded after it, and nothing moves before ENABLE
    ring_setup(6, 16'(random32()));
    first = model.moves.size();
    for (int index = 0; index < 24; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    engine_start(ring_start);
    wait (records_received >= 6);
    #(real'(random_range(0, 1000)) / 1000.0);
    begin
      int restart;
      fork
        reset_pulse(1'b1, 1'b0, 1'b0);
        begin
          fab_cycles(2);
          restart = first_without_record(first, last);
          reg_write(REG_START, {16'd0, model.indices[restart]});
        end
      join
      expect_quiet = 1'b1;
      ahb_clear();
      ahb_add(1'b1, REG_STATUS, 32'h2);
      ahb_run(1'b1);
      fab_cycles(40);
      reg_expect(REG_COMMITTED, 32'd0, '1, "(COMMITTED after eng reset)");
      reg_expect(REG_CONSUMER, 32'd0, '1, "(CONSUMER after eng reset)");
      restart_engine(first, last, restart);
    end
    wait_received(first, last, 40000.0, 0);
    wait_idle();
    check_records(first, last);
    check_memory();

    note("cxl reset in mid-traffic");
    // Commit channel reset in mid-traffic; cmt_ready is high in the first
    // cycle after it
    fab_cycles(40);
    read_counts(committed_before, lost_before);
    received_before = records_received;
    first = model.moves.size();
    for (int index = 0; index < 24; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    wait (records_received >= received_before + 6);
    #(real'(random_range(0, 1000)) / 1000.0);
    ready_force_high = 1'b1;
    reset_pulse(1'b0, 1'b1, 1'b0);
    cxl_cycles(2);
    ready_force_high = 1'b0;
    wait_engine_idle_with_records(first, last);
    read_counts(committed_after, lost_after);
    check_channel_reset(first, last, committed_after - committed_before,
                        16'(lost_after - lost_before), records_received - received_before);

    note("fab reset in mid-traffic");
    // Register reset in mid-traffic: AHB writes during it are not taken, the
    // engine keeps its settings, and an access follows in the first cycle
    fab_cycles(40);
    first = model.moves.size();
    for (int index = 0; index < 24; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    received_before = records_received;
    producer_write(16'(ring_next - 8));
    for (int index = 0; index < 4; index++) begin
      descriptor_t poison;
      poison.source      = new_page(random_range(0, 15));
      poison.destination = new_page(random_range(0, 15));
      poison.batch       = 16'hFAB0;
      poison.tag         = 32'hFAB0_0000 + index;
      ring_write_descriptor(16'(ring_next + index), poison);
    end
    wait (records_received >= received_before + 6);
    begin
      realtime start_time;
      start_time = $realtime;
      fab_rst_n = 1'b0;
      ahb_clear();
      ahb_add(1'b1, REG_PRODUCER, {16'd0, 16'(ring_next + 4)});
      ahb_add(1'b1, REG_CTRL, 32'd0);
      ahb_add(1'b1, REG_START, 32'd0);
      ahb_run();
      delay_until(start_time + 20.0);
      @(posedge fab_clk);
      #0.2;
      fab_rst_n = 1'b1;
      ahb_clear();
      ahb_add(1'b1, REG_PRODUCER, {16'd0, ring_next});
      ahb_add(1'b0, REG_RING_SIZE, 32'd0);
      ahb_add(1'b0, REG_PRODUCER, 32'd0);
      ahb_run(1'b1);
      ring_producer = ring_next;
      if (ahb_rdata[1] != 32'd2 || ahb_rdata[2] != {16'd0, ring_next})
        fail($sformatf("after a PRODUCER write of %h in the first cycle after fab reset, RING_SIZE and PRODUCER read %h and %h",
                       ring_next, ahb_rdata[1], ahb_rdata[2]));
    end
    fab_cycles(40);
    reg_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, "(RUNNING after fab reset)");
    reg_expect(REG_CTRL, 32'd0, '1, "(CTRL after fab reset)");
    reg_write(REG_CTRL, 32'd1);
    wait_received(first, last, 40000.0, 0);
    wait_idle();
    check_records(first, last);
    rewrite_settings();

    note("cxl reset with finished pages held");
    // Commit channel reset while the engine holds finished pages
    fab_cycles(40);
    read_counts(committed_before, lost_before);
    received_before = records_received;
    ready_hold_low = 1'b1;
    first = model.moves.size();
    for (int index = 0; index < 20; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    for (int move = first; move <= last; move++)
      wait_done(move, 20000.0);
    eng_cycles(100);
    reset_pulse(1'b0, 1'b1, 1'b0);
    ready_hold_low = 1'b0;
    wait_engine_idle_with_records(first, last);
    read_counts(committed_after, lost_after);
    check_channel_reset(first, last, committed_after - committed_before,
                        16'(lost_after - lost_before), records_received - received_before);
    if (records_received - received_before < 10)
      fail($sformatf("only %0d of 20 finished pages were sent after the channel reset",
                     records_received - received_before));

    note("eng and cxl resets together");
    // LOST is first brought to a count whose Gray code has two or more bits
    // set, so that clearing it in one step would move several bus bits
    fab_cycles(40);
    read_counts(committed_before, lost_before);
    for (int round = 0; round < 4 && $countones(16'(lost_before) ^ (16'(lost_before) >> 1)) < 2; round++)
      withdraw_record(lost_before);
    if ($countones(16'(lost_before) ^ (16'(lost_before) >> 1)) < 2)
      fail($sformatf("LOST reads %0d before the eng and cxl resets, whose Gray code has one bit set",
                     lost_before));
    note($sformatf("LOST reads %0d before the eng and cxl resets", lost_before));
    reset_pulse(1'b1, 1'b1, 1'b0);
    expect_quiet = 1'b1;
    restart_engine(model.moves.size(), model.moves.size() - 1);

    note("cxl reset as cmt_ready rises");
    // A record waits with cmt_ready low. Between two cxl_clk edges cxl_rst_n
    // falls and cmt_ready rises, so the record must neither transfer at the
    // next edge nor count as both sent and lost.
    fab_cycles(40);
    read_counts(committed_before, lost_before);
    received_before = records_received;
    ready_hold_low = 1'b1;
    first = model.moves.size();
    for (int index = 0; index < 3; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    for (int move = first; move <= last; move++)
      wait_done(move, 20000.0);
    cxl_cycles(20);
    if (!cmt_valid)
      fail("no commit record presented while cmt_ready is held low");
    begin
      realtime start_time;
      @(posedge cxl_clk);
      #(real'(random_range(100, 400)) / 1000.0);
      start_time = $realtime;
      cxl_rst_n = 1'b0;
      #(real'(random_range(50, 400)) / 1000.0);
      ready_in_reset = 1'b1;
      delay_until(start_time + 20.0);
      ready_in_reset = 1'b0;
      cxl_rst_n = 1'b1;
    end
    ready_hold_low = 1'b0;
    wait_engine_idle_with_records(first, last);
    read_counts(committed_after, lost_after);
    check_channel_reset(first, last, committed_after - committed_before,
                        16'(lost_after - lost_before), records_received - received_before);

    note("eng resets at random points of traffic");
    // Rounds 0 and 2 drop eng_rst_n between a write request and its first data beat
    fab_cycles(40);
    first = model.moves.size();
    for (int index = 0; index < 40; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    for (int round = 0; round < 4; round++) begin
      eng_cycles(random_range(200, 800));
      if (round % 2 == 0) begin
        realtime seen;
        longint  limit;
        seen  = write_request_time;
        limit = eng_cycle + 2000;
        wait (write_request_time != seen || eng_cycle >= limit);
        if (write_request_time == seen)
          fail("no write request within 2000 cycles to place an eng reset behind");
        #(real'(random_range(20, 860)) / 1000.0);
      end else begin
        #(real'(random_range(0, 888)) / 1000.0);
      end
      reset_pulse(1'b1, 1'b0, 1'b0);
      expect_quiet = 1'b1;
      restart_engine(first, last);
    end
    wait_received(first, last, 40000.0, 0);
    wait_idle();
    check_records(first, last);
    check_memory();

    note("eng reset while idle");
    // Engine reset while idle with PRODUCER ahead of the restart index: the old
    // descriptors must not run again
    fab_cycles(40);
    first = model.moves.size();
    for (int index = 0; index < 8; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    wait_received(first, last, 20000.0, 0);
    wait_idle();
    reset_pulse(1'b1, 1'b0, 1'b0);
    expect_quiet = 1'b1;
    wait_engine_out_of_reset();
    fab_cycles(40);
    reg_expect(REG_CONSUMER, 32'd0, '1, "(CONSUMER after eng reset)");
    eng_cycles(3000);
    reg_write(REG_START, {16'd0, ring_next});
    wait_forwarded();
    reg_write(REG_CTRL, 32'd1);
    wait_forwarded();
    eng_cycles(1000);
    expect_quiet = 1'b0;
    first = model.moves.size();
    for (int index = 0; index < 6; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    wait_received(first, last, 20000.0, 0);
    wait_idle();
    check_counts(ring_next, 6, -1);

    note("all resets together");
    // All three resets together in mid-traffic, then a fresh start
    first = model.moves.size();
    for (int index = 0; index < 24; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    received_before = records_received;
    wait (records_received >= received_before + 4);
    #(real'(random_range(0, 3000)) / 1000.0);
    reset_pulse(1'b1, 1'b1, 1'b1);
    fab_cycles(40);
    reg_expect(REG_COMMITTED, 32'd0, '1, "(COMMITTED after all resets)");
    reg_expect(REG_CTRL, 32'd0, '1, "(CTRL after all resets)");
    ring_setup(6, 16'(random32()));
    for (int move = first; move <= last; move++)
      if (track_received_total[move] == 0)
        void'(submit(model.moves[move].source, model.moves[move].destination));
    first = last + 1;
    last  = model.moves.size() - 1;
    producer_write(ring_next);
    engine_start(ring_start);
    wait_received(first, last, 40000.0, 0);
    wait_idle();
    check_records(first, last);
    check_memory();
  endtask

  // Waits until every page of the range has finished and the channel is quiet
  task automatic do_wait_engine_idle_with_records(int first, int last);
    realtime deadline;
    deadline = $realtime + 40000.0;
    for (int move = first; move <= last; move++) begin
      while (!track_done[move] && $realtime < deadline)
        eng_cycles(16);
      if (!track_done[move])
        fail($sformatf("%s did not finish", move_name(move)));
    end
    do_wait_idle(20000.0);
    fab_cycles(64);
  endtask

  // One presented record withdrawn by a cxl reset; returns LOST after it
  task automatic withdraw_record(output int lost);
    int move;
    int committed;
    ready_hold_low = 1'b1;
    move = submit(new_page(random_range(0, 15)), new_page(random_range(0, 15)));
    producer_write(ring_next);
    wait_done(move, 20000.0);
    cxl_cycles(20);
    reset_pulse(1'b0, 1'b1, 1'b0);
    ready_hold_low = 1'b0;
    wait_engine_idle_with_records(move, move);
    read_counts(committed, lost);
  endtask

  // Every page has one fate: sent once, or discarded and counted in LOST
  function automatic void check_channel_reset(int first, int last, int committed, int lost,
                                              longint received);
    int missing;
    missing = 0;
    for (int move = first; move <= last; move++) begin
      if (track_received_total[move] > 1)
        fail($sformatf("%s sent %0d times across the channel reset", move_name(move),
                       track_received_total[move]));
      if (track_received_total[move] == 0)
        missing++;
    end
    if (committed != last - first + 1)
      fail($sformatf("COMMITTED grew by %0d over %0d pages", committed, last - first + 1));
    if (lost != missing)
      fail($sformatf("LOST grew by %0d, while %0d records were not sent", lost, missing));
    if (received != committed - lost)
      fail($sformatf("%0d records sent, but COMMITTED - LOST grew by %0d", received, committed - lost));
    if (lost == 0)
      note("the channel reset discarded no record");
  endfunction

  // A reset in each cycle of a transfer between clocks: a register forwarding
  // and a commit crossing
  task automatic test_resets_sweep();
    int          move;
    int          committed_before;
    int          lost_before;
    int          committed_after;
    int          lost_after;
    longint      received_before;
    watchdog_ns = 200000.0;
    fabric_fast();
    copy_checks = 1'b0;
    power_up();
    ring_setup(6, 16'(random32()));
    engine_start(ring_start);

    note("sweep over a register forwarding");
    // Forwarding of PRODUCER, hit by fab_rst_n or eng_rst_n
    for (int which = 0; which < 2; which++) begin
      for (int step = 0; step < 40; step++) begin
        int      first;
        int      last;
        realtime written;
        first = model.moves.size();
        void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
        void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
        last = model.moves.size() - 1;
        ahb_clear();
        ahb_add(1'b1, REG_PRODUCER, {16'd0, ring_next});
        ahb_run();
        ring_producer = ring_next;
        written = ahb_time[0];
        delay_until(written + 0.8 * step);
        if (which == 0) begin
          reset_pulse(1'b0, 1'b0, 1'b1);
          fab_cycles(2);
          if (chance(50))
            reg_write(REG_CTRL, 32'd1);
          reg_write(REG_PRODUCER, {16'd0, ring_next});
        end else begin
          reset_pulse(1'b1, 1'b0, 1'b0);
          expect_quiet = 1'b1;
          restart_engine(first, last);
        end
        wait_received(first, last, 20000.0, 0);
      end
      if (which == 0)
        rewrite_settings();
    end

    note("sweep over a commit crossing");
    // Commit crossing, hit by cxl_rst_n or eng_rst_n after the last acknowledgement
    ready_percent = 100;
    for (int which = 0; which < 2; which++) begin
      for (int step = 0; step < 24; step++) begin
        wait_idle();
        fab_cycles(40);
        read_counts(committed_before, lost_before);
        received_before = records_received;
        move = submit(new_page(random_range(0, 15)), new_page(random_range(0, 15)));
        producer_write(ring_next);
        wait_done(move, 20000.0);
        #(0.5 * step);
        if (which == 0) begin
          reset_pulse(1'b0, 1'b1, 1'b0);
          wait_idle();
          fab_cycles(64);
          read_counts(committed_after, lost_after);
          check_channel_reset(move, move, committed_after - committed_before,
                              16'(lost_after - lost_before), records_received - received_before);
        end else begin
          reset_pulse(1'b1, 1'b0, 1'b0);
          expect_quiet = 1'b1;
          restart_engine(move, move);
          wait_received(move, move, 20000.0, 0);
        end
      end
    end
    wait_idle();
    check_memory();
  endtask

  // ========================================================================
  // Dispatch
  // ========================================================================
  task automatic run_test();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "alone";
    case (test_name)
      "workload": test_workload();
      "tierswap": test_tierswap();
      "chain":    test_chain();
      "hotdest":  test_hotdest();
      "collide":  test_collide();
      "staging":  test_staging();
      "stress":   test_stress();
      "regs":     test_regs();
      "latency":  test_latency();
      "resets":   if (part == "sweep") test_resets_sweep(); else test_resets_alone();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ========================================================================
  // Operations
  // ========================================================================
  // The longer software steps run in one process, so that each is compiled
  // once rather than at every call.
  localparam int OP_EXPECT       = 1;
  localparam int OP_RING_SETUP   = 2;
  localparam int OP_FORWARDED    = 3;
  localparam int OP_OUT_OF_RESET = 4;
  localparam int OP_START        = 5;
  localparam int OP_REWRITE      = 6;
  localparam int OP_COPIES       = 7;
  localparam int OP_RECEIVED     = 8;
  localparam int OP_IDLE         = 9;
  localparam int OP_COUNTS       = 10;
  localparam int OP_FINISH       = 11;
  localparam int OP_RESTART      = 12;
  localparam int OP_READ_COUNTS  = 13;
  localparam int OP_IDLE_RECORDS = 14;

  int          op_code = 0;
  int          op_int [4];
  real         op_real;
  logic [31:0] op_word [3];
  string       op_text;

  task automatic op_call(int code);
    op_code = code;
    wait (op_code == 0);
  endtask

  initial begin
    forever begin
      wait (op_code != 0);
      case (op_code)
        OP_EXPECT:       do_reg_expect(op_word[0][7:0], op_word[1], op_word[2], op_text);
        OP_RING_SETUP:   do_ring_setup(op_int[0], op_word[0][15:0], op_int[1], op_int[2]);
        OP_FORWARDED:    do_wait_forwarded(op_int[0]);
        OP_OUT_OF_RESET: do_wait_engine_out_of_reset();
        OP_START:        do_engine_start(op_word[0][15:0]);
        OP_REWRITE:      do_rewrite_settings();
        OP_COPIES:       do_check_copies();
        OP_RECEIVED:     do_wait_received(op_int[0], op_int[1], op_real, op_int[2]);
        OP_IDLE:         do_wait_idle(op_real);
        OP_COUNTS:       do_check_counts(op_word[0][15:0], op_int[0], op_int[1]);
        OP_FINISH:       do_finish_checks(op_int[0], op_int[1], op_int[2]);
        OP_RESTART:      do_restart_engine(op_int[0], op_int[1], op_int[2]);
        OP_READ_COUNTS:  do_read_counts(op_int[0], op_int[1]);
        OP_IDLE_RECORDS: do_wait_engine_idle_with_records(op_int[0], op_int[1]);
        default:         fail($sformatf("unknown operation %0d", op_code));
      endcase
      op_code = 0;
    end
  end

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            string what = "");
    op_word[0] = {24'd0, address};
    op_word[1] = expected;
    op_word[2] = mask;
    op_text    = what;
    op_call(OP_EXPECT);
  endtask

  task automatic ring_setup(int log2_size, logic [15:0] start, int written_size = -1,
                            int queue = -1);
    op_int[0]  = log2_size;
    op_int[1]  = written_size;
    op_int[2]  = queue;
    op_word[0] = {16'd0, start};
    op_call(OP_RING_SETUP);
  endtask

  task automatic wait_forwarded(int limit_cycles = 400);
    op_int[0] = limit_cycles;
    op_call(OP_FORWARDED);
  endtask

  task automatic wait_engine_out_of_reset();
    op_call(OP_OUT_OF_RESET);
  endtask

  task automatic engine_start(logic [15:0] start);
    op_word[0] = {16'd0, start};
    op_call(OP_START);
  endtask

  task automatic rewrite_settings();
    op_call(OP_REWRITE);
  endtask

  task automatic check_copies();
    op_call(OP_COPIES);
  endtask

  task automatic wait_received(int first, int last, real limit_ns, int poll_ns = 400);
    op_int[0] = first;
    op_int[1] = last;
    op_int[2] = poll_ns;
    op_real   = limit_ns;
    op_call(OP_RECEIVED);
  endtask

  task automatic wait_idle(real limit_ns = 4000.0);
    op_real = limit_ns;
    op_call(OP_IDLE);
  endtask

  task automatic check_counts(logic [15:0] consumer_expected, int committed_expected,
                              int lost_expected = -1);
    op_word[0] = {16'd0, consumer_expected};
    op_int[0]  = committed_expected;
    op_int[1]  = lost_expected;
    op_call(OP_COUNTS);
  endtask

  task automatic finish_checks(int first, int last, int committed);
    op_int[0] = first;
    op_int[1] = last;
    op_int[2] = committed;
    op_call(OP_FINISH);
  endtask

  task automatic restart_engine(int first, int last, int restart = -1);
    op_int[0] = first;
    op_int[1] = last;
    op_int[2] = restart;
    op_call(OP_RESTART);
  endtask

  task automatic read_counts(output int committed, output int lost);
    op_call(OP_READ_COUNTS);
    committed = op_int[0];
    lost      = op_int[1];
  endtask

  task automatic wait_engine_idle_with_records(int first, int last);
    op_int[0] = first;
    op_int[1] = last;
    op_call(OP_IDLE_RECORDS);
  endtask
