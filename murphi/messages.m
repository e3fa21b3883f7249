-- ==========================================================================
-- messages.m   Page move protocol at the message level
-- ==========================================================================

-- Sizes
const
  DESCRIPTORS:         3;
  PAGES:               3;
  LINES:               2;
  QUEUES:              2;
  ENTRIES:             3;
  SLOTS:               2;
  READ_CREDITS:        1;
  WRITE_CREDITS:       2;
  COMMIT_DEPTH:        2;

  -- Slots per destination queue, scaled from 16 of 128 so that it binds
  DEST_SLOTS:          1;

  DESC_TAG:            SLOTS;
  DESC_QUEUE:          0;

type
  index_t:    0..DESCRIPTORS-1;
  count_t:    0..DESCRIPTORS;
  page_t:     0..PAGES-1;
  line_t:     0..LINES-1;
  issued_t:   0..LINES;
  queue_t:    0..QUEUES-1;
  entry_t:    0..ENTRIES-1;
  slot_t:     0..SLOTS-1;
  tag_t:      0..SLOTS;
  depth_t:    0..COMMIT_DEPTH;
  rd_count_t: 0..READ_CREDITS;
  wr_count_t: 0..WRITE_CREDITS;
  dest_t:     0..DEST_SLOTS;

  -- A line holds the number of the page whose starting contents it carries.
  version_t:  0..PAGES-1;

  descriptor_t: record
    source:      page_t;
    destination: page_t;
  end;

  fetch_state_t: enum { FETCH_IDLE, FETCH_READING, FETCH_READY };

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

  track_r: record
    valid: boolean;
    index: index_t;
    stale: boolean;
    row:   array [line_t] of boolean;
    done:  boolean;
  end;

  request_state_t: enum { REQUEST_FREE, REQUEST_QUEUED, REQUEST_STARTED };

  read_r: record
    state: request_state_t;
    page:  page_t;
    line:  line_t;
    data:  version_t;
  end;

  write_r: record
    state: request_state_t;
    page:  page_t;
    data:  version_t;
  end;

var
  -- Ring and fetch
  descriptor:     array [index_t] of descriptor_t;
  fetch_state:    fetch_state_t;
  admitted:       count_t;

  -- Window
  window:         array [entry_t] of entry_r;
  read_credit:    array [queue_t] of rd_count_t;
  dest_count:     array [queue_t] of dest_t;

  -- Staging
  slot:           array [slot_t] of slot_r;
  write_credit:   array [queue_t] of wr_count_t;

  -- Completion and commit queue
  track:          array [entry_t] of track_r;
  commit_queue:   array [0..COMMIT_DEPTH-1] of index_t;
  commit_count:   depth_t;
  pushed:         array [index_t] of boolean;
  sent:           array [index_t] of boolean;

  -- Messages in flight
  retire_flight:  array [entry_t] of boolean;

  -- Memory fabric
  fabric_read:    array [tag_t] of read_r;
  fabric_write:   array [entry_t] of array [line_t] of write_r;
  memory:         array [page_t] of array [line_t] of version_t;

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

function reads_queued(queue: queue_t): 0..SLOTS+1;
var count: 0..SLOTS+1;
begin
  count := 0;
  for t: tag_t do
    if fabric_read[t].state = REQUEST_QUEUED then
      if t = DESC_TAG then
        if queue = DESC_QUEUE then
          count := count + 1;
        end;
      elsif queue_of(fabric_read[t].page) = queue then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function writes_queued(queue: queue_t): 0..ENTRIES*LINES;
var count: 0..ENTRIES*LINES;
begin
  count := 0;
  for e: entry_t do
    for l: line_t do
      if fabric_write[e][l].state = REQUEST_QUEUED
       & queue_of(fabric_write[e][l].page) = queue then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function reading_line(page: page_t; line: line_t): boolean;
begin
  for s: slot_t do
    if fabric_read[s].state != REQUEST_FREE
     & fabric_read[s].page = page & fabric_read[s].line = line then
      return true;
    end;
  end;
  return false;
end;

function writing_line(page: page_t; line: line_t): boolean;
begin
  for e: entry_t do
    if fabric_write[e][line].state != REQUEST_FREE
     & fabric_write[e][line].page = page then
      return true;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return fetch_state = FETCH_READY
       & forall e: entry_t do !window[e].valid & !track[e].valid & !retire_flight[e] end
       & forall s: slot_t do slot[s].state = SLOT_FREE end
       & forall t: tag_t do fabric_read[t].state = REQUEST_FREE end
       & forall e: entry_t do forall l: line_t do
           fabric_write[e][l].state = REQUEST_FREE end end
       & forall q: queue_t do
           read_credit[q] = READ_CREDITS & write_credit[q] = WRITE_CREDITS
         & dest_count[q] = 0 end
       & commit_count = 0;
end;

function finished(): boolean;
begin
  return admitted = DESCRIPTORS & forall i: index_t do sent[i] end;
end;

-- Fabric side of a read request
procedure fabric_take_read(tag: tag_t; queue: queue_t);
begin
  assert fabric_read[tag].state = REQUEST_FREE "read tag reused while outstanding";
  assert reads_queued(queue) < READ_CREDITS "read beyond the queue's credits";
  fabric_read[tag].state := REQUEST_QUEUED;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

procedure reset();
begin
  undefine descriptor;
  fetch_state := FETCH_IDLE;
  admitted := 0;

  for e: entry_t do
    undefine window[e];
    window[e].valid := false;
    undefine track[e];
    track[e].valid := false;
    retire_flight[e] := false;
    for l: line_t do
      undefine fabric_write[e][l];
      fabric_write[e][l].state := REQUEST_FREE;
    end;
  end;

  for s: slot_t do
    undefine slot[s];
    slot[s].state := SLOT_FREE;
  end;

  for t: tag_t do
    undefine fabric_read[t];
    fabric_read[t].state := REQUEST_FREE;
  end;

  for q: queue_t do
    read_credit[q] := READ_CREDITS;
    write_credit[q] := WRITE_CREDITS;
    dest_count[q] := 0;
  end;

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
-- Fetch
-- ==========================================================================

rule "fetch reads the descriptor line"
  fetch_state = FETCH_IDLE & read_credit[DESC_QUEUE] > 0
==>
begin
  read_credit[DESC_QUEUE] := read_credit[DESC_QUEUE] - 1;
  fabric_take_read(DESC_TAG, DESC_QUEUE);
  fetch_state := FETCH_READING;
end;

-- ==========================================================================
-- Window admission
-- ==========================================================================

-- Descriptor contents are chosen when the candidate is first presented.
ruleset source: page_t; destination: page_t do
  rule "window admits the candidate"
    fetch_state = FETCH_READY & admitted < DESCRIPTORS & free_entry() < ENTRIES
  ==>
  var e: entry_t;
      candidate: descriptor_t;
  begin
    e := free_entry();
    candidate.source := source;
    candidate.destination := destination;
    descriptor[admitted] := candidate;

    for f: entry_t do
      window[e].waits[f] := window[f].valid
        & (window[f].source = source | window[f].source = destination
         | window[f].destination = source | window[f].destination = destination);
    end;
    window[e].valid := true;
    window[e].index := admitted;
    window[e].source := source;
    window[e].destination := destination;
    window[e].issued := 0;

    assert !track[e].valid "completion copy of a free entry still held";
    track[e].valid := true;
    track[e].index := admitted;
    track[e].stale := true;
    track[e].done := false;
    undefine track[e].row;

    cover exists f: entry_t do
            window[e].waits[f] & exists g: entry_t do window[f].waits[g] end
          end
      "page admitted behind a waiting page";
    cover exists f: entry_t do exists g: entry_t do
            f != g & window[e].waits[f] & window[e].waits[g] end end
      "page admitted waiting on two entries";
    cover forall f: entry_t do !window[e].waits[f] end
        & exists f: entry_t do
            window[f].valid & f != e & exists g: entry_t do window[f].waits[g] end
          end
      "independent page admitted past a waiting page";
    cover exists f: entry_t do window[e].waits[f] & retire_flight[f] end
      "page waits on an entry whose retirement is in flight";

    admitted := admitted + 1;
  end;
end;

-- ==========================================================================
-- Line read issue
-- ==========================================================================

ruleset e: entry_t do
  rule "window issues a line read"
    window[e].valid
    & forall f: entry_t do !window[e].waits[f] end
    & window[e].issued < LINES
    & read_credit[queue_of(window[e].source)] > 0
    & dest_count[queue_of(window[e].destination)] < DEST_SLOTS
    & free_slot() < SLOTS
  ==>
  var s: slot_t;
      q: queue_t;
      d: queue_t;
      line: line_t;
  begin
    s := free_slot();
    q := queue_of(window[e].source);
    d := queue_of(window[e].destination);
    line := window[e].issued;

    slot[s].state := SLOT_READING;
    slot[s].entry := e;
    slot[s].line := line;

    read_credit[q] := read_credit[q] - 1;
    dest_count[d] := dest_count[d] + 1;
    window[e].issued := window[e].issued + 1;

    fabric_take_read(s, q);
    assert !writing_line(window[e].source, line) "read of a line with a write outstanding";
    fabric_read[s].page := window[e].source;
    fabric_read[s].line := line;
  end;
end;

-- ==========================================================================
-- Fabric reads
-- ==========================================================================

ruleset t: tag_t do
  rule "fabric starts a read"
    fabric_read[t].state = REQUEST_QUEUED
  ==>
  var q: queue_t;
  begin
    if t = DESC_TAG then
      q := DESC_QUEUE;
    else
      q := queue_of(fabric_read[t].page);
      fabric_read[t].data := memory[fabric_read[t].page][fabric_read[t].line];
    end;
    fabric_read[t].state := REQUEST_STARTED;

    assert read_credit[q] < READ_CREDITS "read credit beyond the queue's count";
    read_credit[q] := read_credit[q] + 1;
  end;

  rule "read data returns"
    fabric_read[t].state = REQUEST_STARTED
  ==>
  begin
    if t = DESC_TAG then
      assert fetch_state = FETCH_READING "descriptor data that fetch did not ask for";
      fetch_state := FETCH_READY;
    else
      assert slot[t].state = SLOT_READING "line data for a slot that is not reading";
      slot[t].state := SLOT_FULL;
      slot[t].data := fabric_read[t].data;
    end;
    undefine fabric_read[t];
    fabric_read[t].state := REQUEST_FREE;
  end;
end;

-- ==========================================================================
-- Staging drain
-- ==========================================================================

ruleset s: slot_t do
  rule "staging drains a line"
    slot[s].state = SLOT_FULL
    & write_credit[queue_of(window[slot[s].entry].destination)] > 0
  ==>
  var e: entry_t;
      line: line_t;
      page: page_t;
      q: queue_t;
  begin
    e := slot[s].entry;
    line := slot[s].line;
    assert window[e].valid "destination lookup of a free entry";
    page := window[e].destination;
    q := queue_of(page);

    assert fabric_write[e][line].state = REQUEST_FREE "write tag reused while outstanding";
    assert writes_queued(q) < WRITE_CREDITS "write beyond the queue's credits";
    assert !reading_line(page, line) "write of a line with a read outstanding";
    assert !writing_line(page, line) "two writes of one line outstanding";
    fabric_write[e][line].state := REQUEST_QUEUED;
    fabric_write[e][line].page := page;
    fabric_write[e][line].data := slot[s].data;
    write_credit[q] := write_credit[q] - 1;

    assert dest_count[q] > 0 "slot release without an issued slot";
    dest_count[q] := dest_count[q] - 1;
    undefine slot[s];
    slot[s].state := SLOT_FREE;
  end;
end;

-- ==========================================================================
-- Fabric writes
-- ==========================================================================

ruleset e: entry_t; l: line_t do
  rule "fabric performs a write"
    fabric_write[e][l].state = REQUEST_QUEUED
  ==>
  var q: queue_t;
  begin
    q := queue_of(fabric_write[e][l].page);
    memory[fabric_write[e][l].page][l] := fabric_write[e][l].data;
    fabric_write[e][l].state := REQUEST_STARTED;

    assert write_credit[q] < WRITE_CREDITS "write credit beyond the queue's count";
    write_credit[q] := write_credit[q] + 1;
  end;

  rule "write acknowledgement returns"
    fabric_write[e][l].state = REQUEST_STARTED
  ==>
  begin
    assert track[e].valid & !track[e].done "acknowledgement for an entry with no open page";
    if track[e].stale then
      for k: line_t do
        track[e].row[k] := (k = l);
      end;
      track[e].stale := false;
    else
      assert !track[e].row[l] "second acknowledgement of one line";
      track[e].row[l] := true;
    end;
    track[e].done := forall k: line_t do track[e].row[k] end;

    undefine fabric_write[e][l];
    fabric_write[e][l].state := REQUEST_FREE;
  end;
end;

-- ==========================================================================
-- Commit and retirement
-- ==========================================================================

ruleset e: entry_t do
  rule "completion pushes a commit"
    track[e].valid & track[e].done & commit_count < COMMIT_DEPTH
  ==>
  var i: index_t;
  begin
    i := track[e].index;

    -- Order and data at the commit
    assert !pushed[i] "page committed twice";
    for j: index_t do
      if depends(j, i) then
        assert pushed[j] "page committed before a page that it depends on";
      end;
    end;
    for l: line_t do
      assert memory[descriptor[i].destination][l] = expected(i + 1, descriptor[i].destination)
        "destination differs from one-at-a-time execution at commit";
    end;

    cover descriptor[i].source = descriptor[i].destination "page copied onto itself commits";

    commit_queue[commit_count] := i;
    commit_count := commit_count + 1;
    pushed[i] := true;

    undefine track[e];
    track[e].valid := false;
    assert !retire_flight[e] "second retirement of one entry";
    retire_flight[e] := true;
  end;

  rule "window retires the entry"
    retire_flight[e]
  ==>
  begin
    assert window[e].valid "retirement of a free entry";
    assert window[e].issued = LINES "retirement before every line was read";
    for f: entry_t do
      if window[f].valid then
        window[f].waits[e] := false;
      end;
    end;
    undefine window[e];
    window[e].valid := false;
    retire_flight[e] := false;
  end;
end;

rule "commit channel sends a record"
  commit_count > 0
==>
var i: index_t;
begin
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
    (e != f & window[e].valid & window[f].valid
     & forall g: entry_t do !window[e].waits[g] & !window[f].waits[g] end)
    ->
    !(window[e].source = window[f].source | window[e].source = window[f].destination
    | window[e].destination = window[f].source | window[e].destination = window[f].destination)
  end end;

invariant "memory equals one-at-a-time execution once every page is sent"
  finished() ->
  forall p: page_t do forall l: line_t do memory[p][l] = expected(DESCRIPTORS, p) end end;

cover "staging full with a page ready to read"
  free_slot() = SLOTS
  & exists e: entry_t do
      window[e].valid & window[e].issued < LINES
      & forall f: entry_t do !window[e].waits[f] end
    end;

cover "finished page waits for room in the commit queue"
  commit_count = COMMIT_DEPTH & exists e: entry_t do track[e].valid & track[e].done end;

cover "both writes of one page outstanding at the fabric"
  exists e: entry_t do
    forall l: line_t do fabric_write[e][l].state != REQUEST_FREE end
  end;

liveness "every page commits and the engine returns to idle"
  finished() & quiet();
