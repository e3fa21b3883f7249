// ==========================================================================
// pme_tb_directed.svh   Directed cases from the protocol models
// ==========================================================================

  // ========================================================================
  // Limits
  // ========================================================================
  // An active page on an idle engine issues its first line read within this
  // many cycles of the last beat of its descriptor line.
  localparam int ADMIT_READ_LIMIT = 16;

  // Delays of the held descriptor beat, in cycles after the first page's
  // last acknowledgement
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST  = 12;

  // ========================================================================
  // Common steps
  // ========================================================================
  // Pages A and C share a bank queue, and B is on another
  page_t case_a;
  page_t case_b;
  page_t case_c;

  function automatic void case_pages();
    int queue;
    queue  = random_range(0, 15);
    case_a = new_page(queue);
    case_b = new_page((queue + random_range(1, 15)) % 16);
    case_c = new_page(queue);
  endfunction

  function automatic line_address_t ring_line(logic [15:0] index);
    return ring_base[51:6] + 46'((int'(index) & (ring_size() - 1)) >> 2);
  endfunction

  task automatic wait_fabric(int move, int acks, bit descriptor, string what);
    int cycles;
    cycles = 0;
    while (acks_held(move) < acks || (descriptor && descriptor_beats_held() == 0)) begin
      if (cycles > 8000) begin
        fail($sformatf("%s: %0d acknowledgements of %s held, descriptor line %s", what,
                       acks_held(move), move_name(move),
                       descriptor_beats_held() > 0 ? "held" : "not read"));
        return;
      end
      eng_cycles(1);
      cycles++;
    end
  endtask

  task automatic wait_first_read(int move, string what);
    int cycles;
    cycles = 0;
    while (track_first_read[move] < 0) begin
      if (cycles > 4000) begin
        fail($sformatf("%s: %s issued no read", what, move_name(move)));
        return;
      end
      eng_cycles(1);
      cycles++;
    end
  endtask

  // Three descriptors are admitted together. The acknowledgements of the
  // first page are held until all its lines are written, and then leave
  // back to back.
  task automatic case_list(string what, page_t source0, page_t destination0, page_t source1,
                           page_t destination1, page_t source2, page_t destination2);
    int first;
    ack_hold_until = HOLD_ALWAYS;
    first = submit(source0, destination0);
    void'(submit(source1, destination1));
    void'(submit(source2, destination2));
    producer_write(ring_next);
    wait_fabric(first, 64, 1'b0, what);
    eng_cycles(50);
    ack_hold_until = 0;
    wait_received(first, first + 2, 20000.0, 0);
    check_records(first, first + 2);
  endtask

  // ========================================================================
  // Admission into an idle engine
  // ========================================================================
  task automatic check_first_read(int move, string what);
    longint cycles;
    cycles = track_first_read[move] - descriptor_done_cycle;
    if (track_first_read[move] < 0)
      fail($sformatf("%s: %s issued no read", what, move_name(move)));
    else if (cycles > ADMIT_READ_LIMIT)
      fail($sformatf("%s: first read of %s %0d cycles after its descriptor line, limit %0d", what,
                     move_name(move), cycles, ADMIT_READ_LIMIT));
    else
      note($sformatf("%s: first read of %s %0d cycles after its descriptor line", what,
                     move_name(move), cycles));
  endtask

  task automatic case_idle_admission();
    int first;
    int second;
    case_pages();
    first = submit(case_a, case_a);
    producer_write(ring_next);
    wait_received(first, first, 10000.0, 0);
    check_first_read(first, "C1 A to A");
    second = submit(case_a, case_b);
    producer_write(ring_next);
    wait_received(second, second, 10000.0, 0);
    check_first_read(second, "C1 A to B");
    check_records(first, second);
  endtask

  // ========================================================================
  // Admission around a retirement
  // ========================================================================
  // The first page is A to A. The later pages' descriptor line is held and
  // released a swept number of cycles after the first page's last
  // acknowledgement, so their admission meets its retirement.
  task automatic case_retire_sweep(string what, int followers, bit same_page);
    int gap_low;
    int gap_high;
    gap_low  = 1 << 30;
    gap_high = -(1 << 30);
    for (int delay = SWEEP_FIRST; delay <= SWEEP_LAST; delay++) begin
      int     first;
      int     last;
      int     gap;
      longint release_cycle;
      case_pages();
      ack_hold_until = HOLD_ALWAYS;
      first = submit(case_a, case_a);
      producer_write(ring_next);
      wait_first_read(first, what);

      descriptor_hold_until = HOLD_ALWAYS;
      for (int index = 0; index < followers; index++)
        void'(submit(case_a, same_page ? case_a : case_b));
      last = model.moves.size() - 1;
      producer_write(ring_next);
      wait_fabric(first, 64, 1'b1, what);

      // The beat that carries D1 leaves first, at the swept cycle
      release_cycle = eng_cycle + 2;
      ack_hold_until = release_cycle;
      release_descriptor_beats(release_cycle + 63 + delay, ring_line(model.indices[first + 1]),
                               model.indices[first + 1][1]);
      wait_received(first, last, 20000.0, 0);
      check_records(first, last);
      gap = int'(track_first_read[first + 1] - track_done_cycle[first]);
      gap_low  = gap < gap_low ? gap : gap_low;
      gap_high = gap > gap_high ? gap : gap_high;
    end
    note($sformatf("%s: next page's first read %0d to %0d cycles after the last acknowledgement", what,
                   gap_low, gap_high));
  endtask

  // ========================================================================
  // Hazard comparisons in every window entry
  // ========================================================================
  // Each later page shares one page number with one held page, through one
  // of the four comparisons: 0 source with source, 1 its source with the
  // held destination, 2 its destination with the held source, 3 destination
  // with destination. Every entry and comparison sees a random page number
  // and its complement, so a stuck bit of any comparison fails one of them.
  localparam int HOLDERS = 12;

  page_t comparison_pages [2][4][HOLDERS];

  function automatic page_t complement_page(page_t page);
    used_pages[~page] = 1'b1;
    return ~page;
  endfunction

  task automatic wait_all_written(int first, int last, string what);
    int cycles;
    for (int move = first; move <= last; move++) begin
      cycles = 0;
      while (acks_held(move) < 64) begin
        if (cycles > 20000) begin
          fail($sformatf("%s: %0d acknowledgements of %s held", what, acks_held(move), move_name(move)));
          return;
        end
        eng_cycles(1);
        cycles++;
      end
    end
  endtask

  // The held pages fill entries 0 to 11, or 12 to 23 behind twelve
  // independent pages that commit before the later pages are admitted
  task automatic case_comparison_batch(int comparison, bit complement, bit upper);
    int    first;
    int    holders;
    int    last;
    page_t shared [HOLDERS];
    string what;
    what  = $sformatf("H%0d%s entries %0d up", comparison, complement ? " complement" : "",
                      upper ? HOLDERS : 0);
    first = model.moves.size();
    ack_hold_move = first;
    if (upper)
      for (int index = 0; index < HOLDERS; index++)
        void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));

    holders = model.moves.size();
    for (int index = 0; index < HOLDERS; index++) begin
      if (complement) begin
        shared[index] = complement_page(comparison_pages[upper][comparison][index]);
      end else begin
        shared[index] = new_page(random_range(0, 15));
        comparison_pages[upper][comparison][index] = shared[index];
      end
      if (comparison == 0 || comparison == 2)
        void'(submit(shared[index], new_page(random_range(0, 15))));
      else
        void'(submit(new_page(random_range(0, 15)), shared[index]));
    end
    for (int index = 0; index < HOLDERS; index++) begin
      if (comparison < 2)
        void'(submit(shared[index], new_page(random_range(0, 15))));
      else
        void'(submit(new_page(random_range(0, 15)), shared[index]));
    end
    last = model.moves.size() - 1;
    producer_write(ring_next);

    if (upper) begin
      wait_all_written(first, holders - 1, what);
      wait_first_read(holders + HOLDERS - 1, what);
      ack_hold_move = holders;
      wait_received(first, holders - 1, 20000.0, 0);
      eng_cycles(100);
    end
    wait_all_written(holders, holders + HOLDERS - 1, what);
    ack_hold_move = HOLD_NONE;
    wait_received(first, last, 40000.0, 0);
    check_records(first, last);
  endtask

  task automatic case_comparisons();
    for (int upper = 0; upper < 2; upper++)
      for (int complement = 0; complement < 2; complement++)
        for (int comparison = 0; comparison < 4; comparison++)
          case_comparison_batch(comparison, complement[0], upper[0]);
  endtask

  // ========================================================================
  // Acknowledgement spacing
  // ========================================================================
  task automatic case_ack_spacing(int gap);
    int move;
    case_pages();
    ack_hold_until = HOLD_ALWAYS;
    move = submit(case_a, case_b);
    producer_write(ring_next);
    wait_fabric(move, 64, 1'b0, "F4");
    spread_acks(gap);
    wait_received(move, move, 10000.0, 0);
    check_records(move, move);
  endtask

  // ========================================================================
  // BUSY while records wait and credits are out
  // ========================================================================
  // Records wait for cmt_ready on an otherwise idle engine. STATUS.BUSY
  // must read 1 until every record is sent and every credit is back.
  task automatic check_busy_set(string why);
    logic [31:0] status;
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        fail($sformatf("STATUS.BUSY reads 0 while %s", why));
        return;
      end
    end
  endtask

  function automatic bit credits_out();
    for (int queue = 0; queue < 16; queue++)
      if (rd_unmatched[queue] != 0 || wr_unmatched[queue] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // One credit of one queue and one kind is held until the engine is
  // otherwise idle
  task automatic case_late_credit(int queue, bit write);
    int    move;
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    credit_hold_queue = queue;
    rd_credit_release = write;
    wr_credit_release = !write;
    if (write)
      move = submit(new_page((queue + random_range(1, 15)) % 16), new_page(queue));
    else
      move = submit(new_page(queue), new_page((queue + random_range(1, 15)) % 16));
    producer_write(ring_next);
    wait_received(move, move, 20000.0, 0);
    if (write ? !wr_credit_held : !rd_credit_held)
      fail($sformatf("no %s credit of queue %0d was held back", kind, queue));
    eng_cycles(20);
    fab_cycles(40);
    check_busy_set($sformatf("a %s credit of queue %0d has not returned", kind, queue));
    rd_credit_release = 1'b1;
    wr_credit_release = 1'b1;
    eng_cycles(4);
    credit_hold_queue = -1;
    rd_credit_release = 1'b0;
    wr_credit_release = 1'b0;
    wait_idle();
  endtask

  task automatic case_busy_records(int pages);
    int          first;
    int          last;
    int          cycles;
    longint      received;
    logic [31:0] status;
    wait_idle();
    ready_hold_low = 1'b1;
    received = records_received;
    first = model.moves.size();
    for (int index = 0; index < pages; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    for (int move = first; move <= last; move++)
      wait_done(move, 10000.0);
    cycles = 0;
    while (credits_out() && cycles < 4000) begin
      eng_cycles(1);
      cycles++;
    end
    fab_cycles(40);

    for (int poll = 0; poll < 3; poll++) begin
      check_busy_set($sformatf("%0d records wait for cmt_ready", pages));
      fab_cycles(20);
    end
    if (records_received != received)
      fail("a record was taken while cmt_ready was low");

    ready_hold_low = 1'b0;
    cycles = 0;
    do begin
      reg_read(REG_STATUS, status);
      cycles++;
      if (!status[STATUS_BUSY] && (records_received - received != pages || credits_out()))
        fail($sformatf("STATUS.BUSY reads 0 with %0d of %0d records sent", records_received - received,
                       pages));
    end while (status[STATUS_BUSY] && cycles < 200);
    if (status[STATUS_BUSY])
      fail("STATUS.BUSY stays set after every record was sent");
    check_records(first, last);
  endtask

  // ========================================================================
  // Descriptor read behind a held credit
  // ========================================================================
  // The ring lies in one queue whose read credits the fabric keeps. Three
  // descriptor lines use three of its credits and the next descriptor read
  // waits. The pages already fetched use only other queues, so each must
  // commit while the credits are held.
  //
  // Sixteen fetched pages need at least 2048 cycles at one line write every
  // second cycle, and the limit allows about three times that.
  localparam int CREDIT_WAIT_LIMIT = 6000;

  task automatic case_descriptor_credit_wait();
    int          queue;
    int          first;
    int          last;
    int          fetched;
    int          lines_read;
    int          cycles;
    logic [15:0] start;

    reg_write(REG_CTRL, 32'd0);
    wait_forwarded();
    wait_idle();

    // Ring of 32 in a queue above the pages' queues, started on a line
    queue = random_range(8, 15);
    start = 16'(random32()) & 16'hFFFC;
    ring_setup(5, start, -1, queue);
    first = model.moves.size();
    for (int index = 0; index < 20; index++)
      void'(submit(new_page(index % 8), new_page((index + 3) % 8)));
    last = model.moves.size() - 1;

    rd_credit_stop   = 16'(1) << queue;
    descriptor_reads = 0;
    engine_start(ring_start);
    producer_write(ring_next);

    cycles = 0;
    while (descriptor_reads < 3 && cycles < 4000) begin
      eng_cycles(1);
      cycles++;
    end
    if (descriptor_reads < 3)
      fail($sformatf("D1: %0d descriptor reads after %0d cycles, expected 3", descriptor_reads, cycles));

    // Each descriptor line read holds four pages, since the ring starts on a line
    cycles = 0;
    do begin
      fetched = 4 * descriptor_reads < 20 ? 4 * descriptor_reads : 20;
      if (received_of(first, first + fetched - 1) == fetched)
        break;
      eng_cycles(8);
      cycles += 8;
    end while (cycles < CREDIT_WAIT_LIMIT);

    lines_read = 0;
    for (int move = first; move < first + fetched; move++)
      lines_read += $countones(track_read_lines[move]);
    for (int move = first; move < first + fetched; move++) begin
      if (track_received[move] == 0) begin
        fail($sformatf("D1: %s has no commit record %0d cycles after the third descriptor read, with the read credits of queue %0d held (%0d of 64 lines read, %0d of %0d over the fetched pages)",
                       move_name(move), cycles, queue, $countones(track_read_lines[move]),
                       lines_read, 64 * fetched));
        break;
      end
    end
    note($sformatf("D1: %0d pages fetched by %0d descriptor reads, %0d of their lines read in %0d cycles with the read credits of queue %0d held",
                   fetched, descriptor_reads, lines_read, cycles, queue));

    rd_credit_stop = '0;
    wait_received(first, last, 20000.0);
    finish_checks(first, last, last + 1);
  endtask

  // ========================================================================
  // Cases
  // ========================================================================
  task automatic directed_cases();
    int first;
    int last;

    note("C1 admission into an idle engine");
    case_idle_admission();

    note("C2 admission at a retirement, A to A then A to B");
    case_retire_sweep("C2", 1, 1'b0);

    note("F1 no wait-mask clear at retirement");
    case_pages();
    case_list("F1 list 1", case_a, case_a, case_a, case_a, case_a, case_a);
    case_pages();
    case_list("F1 list 2", case_a, case_c, case_b, case_b, case_b, case_a);

    note("F2 comparison against active entries only");
    case_pages();
    case_list("F2 list 1", case_a, case_a, case_a, case_b, case_b, case_b);
    case_pages();
    case_list("F2 list 2", case_b, case_b, case_b, case_c, case_c, case_b);

    note("F3 retiring entry counted as a match");
    case_retire_sweep("F3", 3, 1'b1);

    note("F4 read-back drop");
    case_ack_spacing(3);
    case_ack_spacing(6);

    note("H hazard comparisons in every window entry");
    case_comparisons();

    note("F5 stale scoreboard rows");
    // More pages than window entries, back to back, so entries are reused
    first = model.moves.size();
    for (int index = 0; index < 40; index++)
      void'(submit(new_page(random_range(0, 15)), new_page(random_range(0, 15))));
    last = model.moves.size() - 1;
    producer_write(ring_next);
    wait_received(first, last, 40000.0, 0);
    check_records(first, last);

    note("B1 BUSY while records wait for cmt_ready");
    case_busy_records(3);

    note("B2 BUSY while one credit is out");
    for (int held = 0; held < 32; held++)
      case_late_credit(held % 16, held >= 16);
    wait_idle();
  endtask
