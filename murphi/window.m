-- ==========================================================================
-- window.m   Reorder window and completion, cycle by cycle
-- ==========================================================================

-- Sizes. Four descriptors fill the three entries, and both pages share one
-- bank queue so that independent pages meet on its credits.
const
  DESCRIPTORS:         4;
  PAGES:               2;
  LINES:               2;
  QUEUES:              1;
  ENTRIES:             3;
  SLOTS:               2;
  READ_CREDITS:        2;
  COMMIT_DEPTH:        2;

  -- Slots per destination queue. It does not bind at this size.
  DEST_SLOTS:          2;

  NO_EVENT:            0;
  READ_SIDE_EVENTS:    PAGES*PAGES + 2*SLOTS;
  WRITE_SIDE_EVENTS:   ENTRIES*LINES + 1;

type
  index_t:    0..DESCRIPTORS-1;
  count_t:    0..DESCRIPTORS;
  page_t:     0..PAGES-1;
  line_t:     0..LINES-1;
  issued_t:   0..LINES;
  queue_t:    0..QUEUES-1;
  entry_t:    0..ENTRIES-1;
  slot_t:     0..SLOTS-1;
  depth_t:    0..COMMIT_DEPTH;
  credit_t:   0..READ_CREDITS;
  dest_t:     0..DEST_SLOTS;

  -- A line holds the number of the page whose starting contents it carries.
  version_t:  0..PAGES-1;

  descriptor_t: record
    source:      page_t;
    destination: page_t;
  end;

  entry_r: record
    valid:       boolean;
    index:       index_t;
    source:      page_t;
    destination: page_t;
    waits:       array [entry_t] of boolean;
    issued:      issued_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_READING, SLOT_FULL };

  slot_r: record
    state: slot_state_t;
    entry: entry_t;
    line:  line_t;
    data:  version_t;
  end;

  read_r: record
    queued: boolean;
    page:   page_t;
    line:   line_t;
  end;

  write_r: record
    queued: boolean;
    page:   page_t;
    data:   version_t;
  end;

  track_r: record
    valid: boolean;
    index: index_t;
    stale: boolean;
  end;

  queue_reg_t: record
    valid: boolean;
    queue: queue_t;
  end;

  ack_reg_t: record
    valid: boolean;
    entry: entry_t;
    line:  line_t;
  end;

  entry_reg_t: record
    valid: boolean;
    entry: entry_t;
  end;

  row_reg_t: record
    valid: boolean;
    entry: entry_t;
    bits:  array [line_t] of boolean;
  end;

var
  -- Fetch
  descriptor:    array [index_t] of descriptor_t;
  admitted:      count_t;
  cand_valid:    boolean;

  -- Window
  window:        array [entry_t] of entry_r;
  read_credit:   array [queue_t] of credit_t;
  credit_reg:    queue_reg_t;
  dest_count:    array [queue_t] of dest_t;
  release_reg:   queue_reg_t;

  -- Staging
  slot:          array [slot_t] of slot_r;

  -- Completion
  track:         array [entry_t] of track_r;
  score:         array [entry_t] of array [line_t] of boolean;
  done:          array [entry_t] of boolean;
  ack_reg:       ack_reg_t;
  read_reg:      entry_reg_t;
  row_reg:       row_reg_t;
  retire_reg:    entry_reg_t;

  -- Commit queue
  commit_queue:  array [0..COMMIT_DEPTH-1] of index_t;
  commit_count:  depth_t;
  pushed:        array [index_t] of boolean;
  sent:          array [index_t] of boolean;

  -- Memory fabric
  fabric_read:   array [slot_t] of read_r;
  fabric_write:  array [entry_t] of array [line_t] of write_r;
  memory:        array [page_t] of array [line_t] of version_t;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function queue_of(page: page_t): queue_t;
begin
  return page % QUEUES;
end;

function overlaps(a: descriptor_t; b: descriptor_t): boolean;
begin
  return a.source = b.source | a.source = b.destination
       | a.destination = b.source | a.destination = b.destination;
end;

function depends(earlier: index_t; later: index_t): boolean;
begin
  return earlier < later & overlaps(descriptor[earlier], descriptor[later]);
end;

-- Page contents after a one-at-a-time execution of the first count moves
function expected(count: count_t; page: page_t): version_t;
var image: array [page_t] of version_t;
begin
  for p: page_t do
    image[p] := p;
  end;
  for i: index_t do
    if i < count then
      image[descriptor[i].destination] := image[descriptor[i].source];
    end;
  end;
  return image[page];
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !window[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if slot[s].state = SLOT_FREE then
      return s;
    end;
  end;
  return SLOTS;
end;

function active(e: entry_t): boolean;
begin
  return window[e].valid & forall f: entry_t do !window[e].waits[f] end;
end;

function can_issue(e: entry_t): boolean;
begin
  return active(e)
       & window[e].issued < LINES
       & read_credit[queue_of(window[e].source)] > 0
       & dest_count[queue_of(window[e].destination)] < DEST_SLOTS;
end;

-- Oldest entry that may issue a line read this cycle
function issue_pick(): 0..ENTRIES;
var pick: 0..ENTRIES;
begin
  pick := ENTRIES;
  if free_slot() < SLOTS then
    for e: entry_t do
      if can_issue(e) then
        if pick = ENTRIES then
          pick := e;
        elsif window[e].index < window[pick].index then
          pick := e;
        end;
      end;
    end;
  end;
  return pick;
end;

function finished(): boolean;
begin
  return admitted = DESCRIPTORS & forall i: index_t do sent[i] end;
end;

function quiet(): boolean;
begin
  return !cand_valid
       & forall e: entry_t do !window[e].valid & !track[e].valid & !done[e] end
       & forall s: slot_t do slot[s].state = SLOT_FREE end
       & forall s: slot_t do !fabric_read[s].queued end
       & forall e: entry_t do forall l: line_t do !fabric_write[e][l].queued end end
       & forall q: queue_t do read_credit[q] = READ_CREDITS & dest_count[q] = 0 end
       & !credit_reg.valid & !release_reg.valid
       & !ack_reg.valid & !read_reg.valid & !row_reg.valid & !retire_reg.valid
       & commit_count = 0;
end;

-- Progress of the whole engine. Every cycle that changes the state raises
-- it, so the state graph has no cycle other than the restart.
function progress(): -8..127;
var total: -8..127;
    value: -8..127;
    found: boolean;
begin
  total := 2 * admitted + (cand_valid ? 1 : 0);

  for i: index_t do
    if i < admitted & pushed[i] then
      total := total + 9 * LINES + 2;
      found := false;
      for e: entry_t do
        if window[e].valid then
          if window[e].index = i then
            found := true;
          end;
        end;
      end;
      if !found then
        total := total + 1;
      end;
      if sent[i] then
        total := total + 1;
      end;
    end;
  end;

  for e: entry_t do
    if track[e].valid then
      value := 9 * window[e].issued;
      for s: slot_t do
        if slot[s].state != SLOT_FREE & slot[s].entry = e then
          value := value - (slot[s].state = SLOT_READING ? 8 : 6);
        end;
      end;
      for l: line_t do
        if fabric_write[e][l].queued then
          value := value - 4;
        end;
      end;
      if done[e] then
        value := value + 1;
      end;
      total := total + value;
    end;
  end;

  if credit_reg.valid then total := total - 1; end;
  if release_reg.valid then total := total - 1; end;
  if ack_reg.valid then total := total - 3; end;
  if read_reg.valid then total := total - 2; end;
  if row_reg.valid then total := total - 1; end;
  return total;
end;

-- Decoding of the environment's choices
function candidate_of(read_side: 0..READ_SIDE_EVENTS): 0..PAGES*PAGES;
begin
  return read_side <= PAGES*PAGES ? read_side : NO_EVENT;
end;

function beat_of(read_side: 0..READ_SIDE_EVENTS): 0..SLOTS;
begin
  return (read_side > PAGES*PAGES & read_side <= PAGES*PAGES + SLOTS)
         ? read_side - PAGES*PAGES : NO_EVENT;
end;

function drain_of(read_side: 0..READ_SIDE_EVENTS): 0..SLOTS;
begin
  return read_side > PAGES*PAGES + SLOTS ? read_side - PAGES*PAGES - SLOTS : NO_EVENT;
end;

function ack_of(write_side: 0..WRITE_SIDE_EVENTS): 0..ENTRIES*LINES;
begin
  return write_side < WRITE_SIDE_EVENTS ? write_side : NO_EVENT;
end;

-- Environment inputs that are possible in the present state
function inputs_possible(present: 0..PAGES*PAGES; beat: 0..SLOTS; drain: 0..SLOTS;
                         ack: 0..ENTRIES*LINES; pop: boolean): boolean;
var taken: boolean;
begin
  if pop then
    if commit_count = 0 then return false; end;
  end;
  if ack != NO_EVENT then
    if !fabric_write[(ack - 1) / LINES][(ack - 1) % LINES].queued then return false; end;
  end;
  if beat != NO_EVENT then
    if !fabric_read[beat - 1].queued then return false; end;
  end;
  if drain != NO_EVENT then
    if slot[drain - 1].state != SLOT_FULL then return false; end;
  end;
  if present != NO_EVENT then
    taken := cand_valid & free_entry() < ENTRIES;
    if cand_valid & !taken then return false; end;
    if admitted + (taken ? 1 : 0) >= DESCRIPTORS then return false; end;
  end;
  return true;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

procedure reset();
begin
  undefine descriptor;
  admitted := 0;
  cand_valid := false;

  for e: entry_t do
    undefine window[e];
    window[e].valid := false;
    undefine track[e];
    track[e].valid := false;
    done[e] := false;
    for l: line_t do
      undefine fabric_write[e][l];
      fabric_write[e][l].queued := false;
    end;
  end;

  -- The scoreboard is never swept, so its rows start unknown.
  undefine score;

  for q: queue_t do
    read_credit[q] := READ_CREDITS;
    dest_count[q] := 0;
  end;
  undefine credit_reg;
  credit_reg.valid := false;
  undefine release_reg;
  release_reg.valid := false;

  for s: slot_t do
    undefine slot[s];
    slot[s].state := SLOT_FREE;
    undefine fabric_read[s];
    fabric_read[s].queued := false;
  end;

  undefine ack_reg;
  ack_reg.valid := false;
  undefine read_reg;
  read_reg.valid := false;
  undefine row_reg;
  row_reg.valid := false;
  undefine retire_reg;
  retire_reg.valid := false;

  undefine commit_queue;
  commit_count := 0;
  for i: index_t do
    pushed[i] := false;
    sent[i] := false;
  end;

  for p: page_t do
    for l: line_t do
      memory[p][l] := p;
    end;
  end;
end;

startstate "reset"
begin
  reset();
end;

-- ==========================================================================
-- One eng_clk cycle
-- ==========================================================================

-- Every register is computed from the state at the start of the cycle and
-- the inputs of the cycle, and all of them load at its end. Each input is
-- a choice of the environment: a new candidate (source and destination), a
-- read return with its credit, a staging drain, a write acknowledgement and
-- a commit taken by the channel.
procedure cycle(present: 0..PAGES*PAGES; beat: 0..SLOTS; drain: 0..SLOTS;
                ack: 0..ENTRIES*LINES; pop: boolean);
var
  take:          boolean;
  admit_entry:   0..ENTRIES;
  admit_waits:   array [entry_t] of boolean;
  candidate:     descriptor_t;
  issue_entry:   0..ENTRIES;
  issue_slot:    0..SLOTS;
  issue_line:    line_t;
  issue_queue:   queue_t;
  credit_next:   queue_reg_t;
  release_next:  queue_reg_t;
  ack_next:      ack_reg_t;
  read_next:     entry_reg_t;
  row_next:      row_reg_t;
  retire_next:   entry_reg_t;
  read_enable:   boolean;
  finish_entry:  0..ENTRIES;
  push_entry:    0..ENTRIES;
  idle:          boolean;
  before:        -8..127;
  e:             entry_t;
  l:             line_t;
  s:             slot_t;
  q:             queue_t;
  i:             index_t;
  page:          page_t;
begin
  before := progress();

  undefine credit_next;
  credit_next.valid := false;
  undefine release_next;
  release_next.valid := false;
  undefine ack_next;
  ack_next.valid := false;
  undefine read_next;
  read_next.valid := false;
  undefine row_next;
  row_next.valid := false;
  undefine retire_next;
  retire_next.valid := false;

  -- Hazard check and admission
  take := false;
  admit_entry := ENTRIES;
  if cand_valid then
    candidate := descriptor[admitted];
    admit_entry := free_entry();
    take := admit_entry < ENTRIES;
    for f: entry_t do
      admit_waits[f] := window[f].valid
        & !(retire_reg.valid & retire_reg.entry = f)
        & (window[f].source = candidate.source
         | window[f].source = candidate.destination
         | window[f].destination = candidate.source
         | window[f].destination = candidate.destination);
    end;
  end;

  -- Line read issue
  issue_entry := issue_pick();
  issue_slot := free_slot();
  if issue_entry < ENTRIES then
    issue_line := window[issue_entry].issued;
    issue_queue := queue_of(window[issue_entry].source);
  end;

  -- Staging drain, with the destination looked up in the window
  if drain != NO_EVENT then
    s := drain - 1;
    e := slot[s].entry;
    l := slot[s].line;
    assert window[e].valid "destination lookup of a free entry";
    page := window[e].destination;
    assert !fabric_write[e][l].queued "write tag reused while outstanding";
    fabric_write[e][l].queued := true;
    fabric_write[e][l].page := page;
    fabric_write[e][l].data := slot[s].data;
    release_next.valid := true;
    release_next.queue := queue_of(page);
    undefine slot[s];
    slot[s].state := SLOT_FREE;
  end;

  -- Read return into its slot, with the credit of its queue
  if beat != NO_EVENT then
    s := beat - 1;
    assert slot[s].state = SLOT_READING "read data for a slot that is not reading";
    slot[s].state := SLOT_FULL;
    slot[s].data := memory[fabric_read[s].page][fabric_read[s].line];
    credit_next.valid := true;
    credit_next.queue := queue_of(fabric_read[s].page);
    undefine fabric_read[s];
    fabric_read[s].queued := false;
  end;

  -- Fabric performs a write and acknowledges it
  if ack != NO_EVENT then
    e := (ack - 1) / LINES;
    l := (ack - 1) % LINES;
    memory[fabric_write[e][l].page][l] := fabric_write[e][l].data;
    undefine fabric_write[e][l];
    fabric_write[e][l].queued := false;
    ack_next.valid := true;
    ack_next.entry := e;
    ack_next.line := l;
  end;

  -- Scoreboard read-back. Of two back-to-back acknowledgements of one row,
  -- the earlier read-back is dropped and the later one judges the row.
  read_enable := read_reg.valid & !(ack_reg.valid & ack_reg.entry = read_reg.entry);

  -- Scoreboard SRAM read port, unknown for a row written on the same edge
  if read_enable then
    row_next.valid := true;
    row_next.entry := read_reg.entry;
    if ack_reg.valid & ack_reg.entry = read_reg.entry then
      undefine row_next.bits;
    else
      row_next.bits := score[read_reg.entry];
    end;
  end;

  -- Scoreboard row write from the acknowledgement register
  if ack_reg.valid then
    e := ack_reg.entry;
    assert track[e].valid "acknowledgement for an entry with no open page";
    if track[e].stale then
      for k: line_t do
        score[e][k] := (k = ack_reg.line);
      end;
      track[e].stale := false;
    else
      assert !score[e][ack_reg.line] "second acknowledgement of one line";
      score[e][ack_reg.line] := true;
    end;
    read_next.valid := true;
    read_next.entry := e;
  end;

  -- Done detection
  finish_entry := ENTRIES;
  if row_reg.valid then
    if forall k: line_t do row_reg.bits[k] end then
      finish_entry := row_reg.entry;
      assert !done[row_reg.entry] "page found finished twice";
    end;
  end;

  -- Commit queue push, lowest finished entry first
  push_entry := ENTRIES;
  if commit_count < COMMIT_DEPTH then
    for f: entry_t do
      if push_entry = ENTRIES & (done[f] | finish_entry = f) then
        push_entry := f;
      end;
    end;
  end;
  if finish_entry < ENTRIES & finish_entry != push_entry then
    done[finish_entry] := true;
  end;

  idle := present = NO_EVENT & beat = NO_EVENT & drain = NO_EVENT
        & ack = NO_EVENT & !pop & !take
        & issue_entry = ENTRIES & push_entry = ENTRIES
        & !credit_reg.valid & !release_reg.valid & !ack_reg.valid
        & !read_reg.valid & !row_reg.valid & !retire_reg.valid;

  -- Collisions that the sizes must reach
  cover take & retire_reg.valid
      & (window[retire_reg.entry].source = candidate.source
       | window[retire_reg.entry].source = candidate.destination
       | window[retire_reg.entry].destination = candidate.source
       | window[retire_reg.entry].destination = candidate.destination)
    "candidate matches an entry that retires in its cycle";
  cover cand_valid & !take & retire_reg.valid
    "full window holds the candidate in the cycle of a retirement";
  cover take & exists f: entry_t do admit_waits[f] & !active(f) end
    "page admitted behind a waiting page";
  cover take & exists f: entry_t do exists g: entry_t do
          f != g & admit_waits[f] & admit_waits[g] end end
    "page admitted waiting on two entries";
  cover take & forall f: entry_t do !admit_waits[f] end
      & exists f: entry_t do window[f].valid & !active(f) end
    "independent page admitted past a waiting page";
  cover read_reg.valid & ack_reg.valid & read_reg.entry = ack_reg.entry
    "two acknowledgements of one row back to back";
  cover credit_reg.valid & issue_entry < ENTRIES & credit_reg.queue = issue_queue
    "read credit and line read of one queue in one cycle";
  cover finish_entry < ENTRIES & finish_entry != push_entry
    "finished page waits for room in the commit queue";

  -- Commit channel takes the head record
  if pop then
    i := commit_queue[0];
    assert !sent[i] "commit record sent twice";
    for j: index_t do
      if depends(j, i) then
        assert sent[j] "record sent before a page that it depends on";
      end;
    end;
    sent[i] := true;
    for k: 0..COMMIT_DEPTH-2 do
      if k + 1 < commit_count then
        commit_queue[k] := commit_queue[k + 1];
      end;
    end;
    commit_count := commit_count - 1;
    undefine commit_queue[commit_count];
  end;

  if push_entry < ENTRIES then
    e := push_entry;
    i := track[e].index;
    assert !pushed[i] "page committed twice";
    for j: index_t do
      if depends(j, i) then
        assert pushed[j] "page committed before a page that it depends on";
      end;
    end;
    for k: line_t do
      assert memory[descriptor[i].destination][k] = expected(i + 1, descriptor[i].destination)
        "destination differs from one-at-a-time execution at commit";
    end;
    cover descriptor[i].source = descriptor[i].destination "page copied onto itself commits";
    pushed[i] := true;
    commit_queue[commit_count] := i;
    commit_count := commit_count + 1;
    done[e] := false;
    undefine track[e];
    track[e].valid := false;
    undefine score[e];
    retire_next.valid := true;
    retire_next.entry := e;
  end;

  -- Retirement clears the entry and its bit in every wait mask
  if retire_reg.valid then
    e := retire_reg.entry;
    assert window[e].valid "retirement of a free entry";
    assert window[e].issued = LINES "retirement before every line was read";
    for f: entry_t do
      if window[f].valid then
        window[f].waits[e] := false;
      end;
    end;
    undefine window[e];
    window[e].valid := false;
  end;

  -- Line read issue takes the offered slot and a credit
  if issue_entry < ENTRIES then
    e := issue_entry;
    s := issue_slot;
    slot[s].state := SLOT_READING;
    slot[s].entry := e;
    slot[s].line := issue_line;
    fabric_read[s].queued := true;
    fabric_read[s].page := window[e].source;
    fabric_read[s].line := issue_line;
    read_credit[issue_queue] := read_credit[issue_queue] - 1;
    q := queue_of(window[e].destination);
    dest_count[q] := dest_count[q] + 1;
    window[e].issued := window[e].issued + 1;
  end;

  -- Credit and slot release registers
  if credit_reg.valid then
    q := credit_reg.queue;
    assert read_credit[q] < READ_CREDITS "read credit beyond the queue's count";
    read_credit[q] := read_credit[q] + 1;
  end;
  if release_reg.valid then
    q := release_reg.queue;
    assert dest_count[q] > 0 "slot release without an issued slot";
    dest_count[q] := dest_count[q] - 1;
  end;

  -- Admission writes the entry and the completion copy
  if take then
    e := admit_entry;
    window[e].valid := true;
    window[e].index := admitted;
    window[e].source := candidate.source;
    window[e].destination := candidate.destination;
    window[e].waits := admit_waits;
    window[e].issued := 0;
    assert !track[e].valid "completion copy of a free entry still held";
    track[e].valid := true;
    track[e].index := admitted;
    track[e].stale := true;
    admitted := admitted + 1;
  end;

  -- Fetch presents the next candidate
  if take | !cand_valid then
    cand_valid := false;
    if present != NO_EVENT then
      descriptor[admitted].source := (present - 1) / PAGES;
      descriptor[admitted].destination := (present - 1) % PAGES;
      cand_valid := true;
    end;
  end;

  credit_reg := credit_next;
  release_reg := release_next;
  ack_reg := ack_next;
  read_reg := read_next;
  row_reg := row_next;
  retire_reg := retire_next;

  if idle then
    assert progress() = before "idle cycle changed the progress measure";
  else
    assert progress() > before "cycle with activity made no progress";
  end;
end;

-- Inputs of one cycle. The read side carries at most one of a new candidate,
-- a read return and a staging drain. The write side carries at most one of a
-- write acknowledgement and a commit taken by the channel.
ruleset read_side: 0..READ_SIDE_EVENTS; write_side: 0..WRITE_SIDE_EVENTS do
  rule "cycle"
    inputs_possible(candidate_of(read_side), beat_of(read_side), drain_of(read_side),
                    ack_of(write_side), write_side = WRITE_SIDE_EVENTS)
  ==>
  begin
    cycle(candidate_of(read_side), beat_of(read_side), drain_of(read_side),
          ack_of(write_side), write_side = WRITE_SIDE_EVENTS);
  end;
end;

rule "restart after the last commit"
  finished() & quiet()
==>
begin
  reset();
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "two active pages never share a page number"
  forall e: entry_t do forall f: entry_t do
    (e != f & active(e) & active(f))
    ->
    !(window[e].source = window[f].source | window[e].source = window[f].destination
    | window[e].destination = window[f].source | window[e].destination = window[f].destination)
  end end;

invariant "a line is never read and written, or written twice, at once"
  forall s: slot_t do forall e: entry_t do forall l: line_t do
    (fabric_read[s].queued & fabric_write[e][l].queued
     & fabric_read[s].line = l)
    -> fabric_read[s].page != fabric_write[e][l].page
  end end end
  & forall e: entry_t do forall f: entry_t do forall l: line_t do
    (e != f & fabric_write[e][l].queued & fabric_write[f][l].queued)
    -> fabric_write[e][l].page != fabric_write[f][l].page
  end end end;

invariant "memory equals one-at-a-time execution once every page is sent"
  finished() ->
  forall p: page_t do forall l: line_t do memory[p][l] = expected(DESCRIPTORS, p) end end;
