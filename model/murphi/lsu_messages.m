-- Miss service messages
--
-- One set of two ways with three lines, two banks, two miss tracker entries
-- and two copyback entries. A granule is one data bit and a line two
-- granules, so a refill and a copyback are two beats. Each bank runs one
-- access at a time against a one-entry store buffer in place of its
-- pipeline, and the core is frozen while the top serves a miss. Only granule
-- 0 of line 0 carries data. Commands act on both banks in one step, the write
-- address and its data travel as one message, and reset is left out.

const
  BANKS: 2;
  LINES: 3;
  WAYS: 2;
  TRACKER_ENTRIES: 2;
  COPYBACK_ENTRIES: 2;

type
  bank_t: 0 .. BANKS - 1;
  line_t: 0 .. LINES - 1;
  way_t: 0 .. WAYS - 1;
  entry_t: 0 .. TRACKER_ENTRIES - 1;
  copyback_t: 0 .. COPYBACK_ENTRIES - 1;
  beat_t: 0 .. BANKS;
  bit_t: 0 .. 1;
  granules_t: array [bank_t] of bit_t;
  masks_t: array [bank_t] of boolean;

  tag_t: record
    valid: boolean;
    fetched: boolean;
    line: line_t;
  end;

  access_t: enum { ACCESS_IDLE, ACCESS_MISSED };

  bank_state_t: record
    access: access_t;
    taken: boolean;
    store: boolean;
    line: line_t;
    data: bit_t;
    entry_valid: boolean;
    entry_way: way_t;
    entry_line: line_t;
    entry_data: bit_t;
  end;

  service_t: enum { SERVICE_IDLE, SERVICE_FLUSH, SERVICE_VICTIM, SERVICE_INSTALL };

  read_t: enum { READ_WAIT, READ_SENT, READ_DONE };

  tracker_entry_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    fetch: boolean;
    newline: boolean;
    victim: boolean;
    read: read_t;
    beats: beat_t;
    fill: granules_t;
    installed: boolean;
  end;

  copyback_state_t: enum { COPYBACK_FREE, COPYBACK_SENT };

  copyback_entry_t: record
    state: copyback_state_t;
    line: line_t;
    data: granules_t;
    mask: masks_t;
  end;

var
  -- cache, tags shared by every bank
  tags: array [way_t] of tag_t;
  data: array [way_t] of granules_t;
  dirty: array [way_t] of masks_t;
  lru_way: way_t;
  banks: array [bank_t] of bank_state_t;

  -- top
  service: service_t;
  tracker: array [entry_t] of tracker_entry_t;
  copyback: array [copyback_t] of copyback_entry_t;

  -- AXI channels
  ar_valid: array [entry_t] of boolean;
  ar_line: array [entry_t] of line_t;
  burst_active: boolean;
  burst_id: entry_t;
  burst_beat: beat_t;
  w_valid: array [copyback_t] of boolean;
  b_valid: array [copyback_t] of boolean;

  -- L2 and the memory every load must see
  memory: array [line_t] of granules_t;
  reference: array [line_t] of granules_t;

function hit_way(line: line_t; var way: way_t): boolean;
begin
  for w: way_t do
    if tags[w].valid & tags[w].line = line then
      way := w;
      return true;
    end;
  end;
  return false;
end;

-- Make a way the most recently used; with two ways the tree is one bit
procedure touch(way: way_t);
begin
  lru_way := WAYS - 1 - way;
end;

-- Run a bank's access against the tags, data and store buffer
procedure evaluate(b: bank_t);
var
  way: way_t;
  value: bit_t;
  forwarded: boolean;
begin
  if hit_way(banks[b].line, way) then
    forwarded := banks[b].entry_valid & banks[b].entry_way = way;
    if banks[b].store then
      assert !banks[b].entry_valid "store with a full store buffer";
      banks[b].entry_valid := true;
      banks[b].entry_way := way;
      banks[b].entry_line := banks[b].line;
      banks[b].entry_data := banks[b].data;
      reference[banks[b].line][b] := banks[b].data;
      touch(way);
      banks[b].access := ACCESS_IDLE;
    elsif tags[way].fetched | dirty[way][b] | forwarded then
      if forwarded then
        value := banks[b].entry_data;
      else
        value := data[way][b];
      end;
      assert value = reference[banks[b].line][b] "load returns a stale value";
      touch(way);
      banks[b].access := ACCESS_IDLE;
    else
      banks[b].access := ACCESS_MISSED;
      banks[b].taken := false;
    end;
  else
    banks[b].access := ACCESS_MISSED;
    banks[b].taken := false;
  end;

  if banks[b].access = ACCESS_IDLE then
    undefine banks[b].taken;
    undefine banks[b].store;
    undefine banks[b].line;
    undefine banks[b].data;
  end;
end;

procedure clear_tracker_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure clear_copyback_entry(c: copyback_t);
begin
  undefine copyback[c];
  copyback[c].state := COPYBACK_FREE;
end;

function in_copyback(line: line_t): boolean;
begin
  for c: copyback_t do
    if copyback[c].state != COPYBACK_FREE & copyback[c].line = line then
      return true;
    end;
  end;
  return false;
end;

-- Move the miss service on when its step is complete
procedure advance();
begin
  if service = SERVICE_FLUSH & forall b: bank_t do !banks[b].entry_valid end then
    service := SERVICE_VICTIM;
  end;
  if service = SERVICE_VICTIM & forall e: entry_t do !tracker[e].valid | !tracker[e].victim end then
    service := SERVICE_INSTALL;
  end;

  -- Send DONE, after which every bank with a waiting miss runs it again
  if service = SERVICE_INSTALL & forall e: entry_t do !tracker[e].valid | tracker[e].installed end then
    for e: entry_t do
      clear_tracker_entry(e);
    end;
    service := SERVICE_IDLE;
    for b: bank_t do
      if banks[b].access = ACCESS_MISSED then
        evaluate(b);
      end;
    end;
  end;
end;

startstate
begin
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    undefine data[w];
    for b: bank_t do
      dirty[w][b] := false;
    end;
  end;
  lru_way := 0;

  for b: bank_t do
    undefine banks[b];
    banks[b].access := ACCESS_IDLE;
    banks[b].entry_valid := false;
  end;

  service := SERVICE_IDLE;
  for e: entry_t do
    clear_tracker_entry(e);
    ar_valid[e] := false;
    undefine ar_line[e];
  end;
  for c: copyback_t do
    clear_copyback_entry(c);
    w_valid[c] := false;
    b_valid[c] := false;
  end;

  burst_active := false;
  undefine burst_id;
  undefine burst_beat;

  for l: line_t do
    for b: bank_t do
      memory[l][b] := 0;
      reference[l][b] := 0;
    end;
  end;
end;

-- Core accesses, while no miss is served
--
-- Only granule 0 of line 0 carries data, and every other store writes 0.
-- By the symmetry of lines and banks a stale value anywhere shows up there.
ruleset b: bank_t; l: line_t; v: bit_t do
  rule "store"
    service = SERVICE_IDLE & banks[b].access = ACCESS_IDLE & !banks[b].entry_valid
    & (v = 0 | (b = 0 & l = 0))
  ==>
  begin
    banks[b].store := true;
    banks[b].line := l;
    banks[b].data := v;
    evaluate(b);
  end;
end;

ruleset b: bank_t; l: line_t do
  rule "load"
    service = SERVICE_IDLE & banks[b].access = ACCESS_IDLE
  ==>
  begin
    banks[b].store := false;
    banks[b].line := l;
    undefine banks[b].data;
    evaluate(b);
  end;
end;

-- Store buffer drain on a free cycle or under FLUSH
ruleset b: bank_t do
  rule "drain"
    banks[b].entry_valid & (service = SERVICE_IDLE | service = SERVICE_FLUSH)
  ==>
  var
    way: way_t;
  begin
    way := banks[b].entry_way;
    assert tags[way].valid & tags[way].line = banks[b].entry_line "drain into another line";
    data[way][b] := banks[b].entry_data;
    dirty[way][b] := true;
    banks[b].entry_valid := false;
    undefine banks[b].entry_way;
    undefine banks[b].entry_line;
    undefine banks[b].entry_data;
    advance();
  end;
end;

-- Take the waiting lines and choose their ways
rule "take misses"
  service = SERVICE_IDLE & exists b: bank_t do banks[b].access = ACCESS_MISSED & !banks[b].taken end
==>
var
  found: boolean;
  reserved: array [way_t] of boolean;
  way: way_t;
  chosen: boolean;
begin
  -- Merge duplicate lines, one entry a line
  for b: bank_t do
    if banks[b].access = ACCESS_MISSED then
      banks[b].taken := true;
      found := false;
      for e: entry_t do
        if tracker[e].valid & tracker[e].line = banks[b].line then
          found := true;
          if !banks[b].store then
            tracker[e].fetch := true;
          end;
        end;
      end;
      if !found then
        chosen := false;
        for e: entry_t do
          if !chosen & !tracker[e].valid then
            chosen := true;
            tracker[e].valid := true;
            tracker[e].line := banks[b].line;
            tracker[e].fetch := !banks[b].store;
            tracker[e].installed := false;
          end;
        end;
        assert chosen "miss tracker overflow";
      end;
    end;
  end;

  -- Reserve the ways of present lines before any victim is chosen
  for w: way_t do
    reserved[w] := false;
  end;
  for e: entry_t do
    if tracker[e].valid & hit_way(tracker[e].line, way) then
      assert tracker[e].fetch & !tags[way].fetched "miss on a fetched line";
      reserved[way] := true;
      tracker[e].way := way;
      tracker[e].newline := false;
      tracker[e].victim := false;
    end;
  end;

  -- Choose victims one after the other
  for e: entry_t do
    if tracker[e].valid & isundefined(tracker[e].way) then
      chosen := false;
      for w: way_t do
        if !chosen & !reserved[w] & !tags[w].valid then
          chosen := true;
          way := w;
        end;
      end;
      if !chosen & !reserved[lru_way] then
        chosen := true;
        way := lru_way;
      end;
      for w: way_t do
        if !chosen & !reserved[w] then
          chosen := true;
          way := w;
        end;
      end;
      assert chosen "no way left for a missed line";
      reserved[way] := true;
      touch(way);
      tracker[e].way := way;
      tracker[e].newline := true;
      tracker[e].victim := tags[way].valid;
    end;
  end;

  for e: entry_t do
    if tracker[e].valid & tracker[e].fetch then
      tracker[e].read := READ_WAIT;
      tracker[e].beats := 0;
    end;
  end;
  service := SERVICE_FLUSH;
  advance();
end;

-- Issue a line read once no copyback of the line is outstanding
ruleset e: entry_t do
  rule "issue read"
    service != SERVICE_IDLE & tracker[e].valid & tracker[e].fetch & tracker[e].read = READ_WAIT
    & !in_copyback(tracker[e].line)
  ==>
  begin
    assert !ar_valid[e] "read address for a busy ID";
    ar_valid[e] := true;
    ar_line[e] := tracker[e].line;
    tracker[e].read := READ_SENT;
  end;
end;

-- Read a victim and write it back when any granule is dirty
ruleset e: entry_t do
  rule "victim clean"
    service = SERVICE_VICTIM & tracker[e].valid & tracker[e].victim
    & forall b: bank_t do !dirty[tracker[e].way][b] end
  ==>
  begin
    tracker[e].victim := false;
    advance();
  end;
end;

ruleset e: entry_t; c: copyback_t do
  rule "victim dirty"
    service = SERVICE_VICTIM & tracker[e].valid & tracker[e].victim
    & exists b: bank_t do dirty[tracker[e].way][b] end
    & copyback[c].state = COPYBACK_FREE
  ==>
  var
    way: way_t;
  begin
    assert !w_valid[c] & !b_valid[c] "write for a busy ID";
    way := tracker[e].way;
    copyback[c].state := COPYBACK_SENT;
    copyback[c].line := tags[way].line;
    for b: bank_t do
      copyback[c].mask[b] := dirty[way][b];
      if dirty[way][b] then
        copyback[c].data[b] := data[way][b];
      end;
    end;
    w_valid[c] := true;
    tracker[e].victim := false;
    advance();
  end;
end;

-- Install a refilled or write-allocated line
ruleset e: entry_t do
  rule "install"
    service = SERVICE_INSTALL & tracker[e].valid & !tracker[e].installed
    & (!tracker[e].fetch | tracker[e].read = READ_DONE)
    & !in_copyback(tracker[e].line)
  ==>
  var
    way: way_t;
  begin
    way := tracker[e].way;
    for b: bank_t do
      assert !banks[b].entry_valid "install over a buffered store";
      if tracker[e].newline then
        dirty[way][b] := false;
      end;
      if tracker[e].fetch & !dirty[way][b] then
        data[way][b] := tracker[e].fill[b];
      end;
      if !tracker[e].fetch then
        undefine data[way][b];
      end;
    end;
    tags[way].valid := true;
    tags[way].fetched := tracker[e].fetch;
    tags[way].line := tracker[e].line;
    tracker[e].installed := true;
    advance();
  end;
end;

-- Write response frees the copyback entry
ruleset c: copyback_t do
  rule "write response"
    b_valid[c]
  ==>
  begin
    assert copyback[c].state = COPYBACK_SENT "unexpected write response";
    b_valid[c] := false;
    clear_copyback_entry(c);
  end;
end;

-- L2: writes complete in any order, read bursts return in any order
ruleset c: copyback_t do
  rule "L2 write"
    w_valid[c]
  ==>
  begin
    for b: bank_t do
      if copyback[c].mask[b] then
        memory[copyback[c].line][b] := copyback[c].data[b];
      end;
    end;
    w_valid[c] := false;
    b_valid[c] := true;
  end;
end;

ruleset e: entry_t do
  rule "L2 read beat"
    ar_valid[e] & (!burst_active | burst_id = e)
  ==>
  var
    beat: beat_t;
  begin
    if !burst_active then
      burst_active := true;
      burst_id := e;
      burst_beat := 0;
    end;
    beat := burst_beat;
    assert tracker[e].valid & tracker[e].fetch & tracker[e].read = READ_SENT "unexpected read data";
    assert tracker[e].beats = beat "read beat out of order";
    tracker[e].fill[beat] := memory[ar_line[e]][beat];
    tracker[e].beats := beat + 1;
    burst_beat := beat + 1;
    if burst_beat = BANKS then
      tracker[e].read := READ_DONE;
      burst_active := false;
      undefine burst_id;
      undefine burst_beat;
      ar_valid[e] := false;
      undefine ar_line[e];
    end;
  end;
end;

-- Ownership
invariant "one copy of a line"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  end end;

invariant "no line both cached and in the copyback buffer"
  forall c: copyback_t do forall w: way_t do
    (copyback[c].state != COPYBACK_FREE & tags[w].valid & tags[w].line = copyback[c].line)
    -> exists e: entry_t do
         tracker[e].valid & tracker[e].newline & !tracker[e].installed & tracker[e].way = w
       end
  end end;

-- Cases the run must reach
cover "two lines in one miss service"
  forall e: entry_t do tracker[e].valid end;

cover "two copybacks outstanding"
  forall c: copyback_t do copyback[c].state = COPYBACK_SENT end;

cover "read waits for a copyback"
  exists e: entry_t do
    tracker[e].valid & tracker[e].fetch & tracker[e].read = READ_WAIT & in_copyback(tracker[e].line)
  end;

cover "write-allocate waits for a copyback"
  exists e: entry_t do
    service = SERVICE_INSTALL & tracker[e].valid & !tracker[e].fetch & !tracker[e].installed
    & in_copyback(tracker[e].line)
  end;

cover "refill of a partly written line"
  exists e: entry_t do
    tracker[e].valid & !tracker[e].newline & tracker[e].read = READ_DONE
    & exists b: bank_t do dirty[tracker[e].way][b] & tracker[e].fill[b] != data[tracker[e].way][b] end
  end;

-- Order
invariant "no read of a line with a copyback outstanding"
  forall e: entry_t do forall c: copyback_t do
    (ar_valid[e] & copyback[c].state != COPYBACK_FREE) -> ar_line[e] != copyback[c].line
  end end;

-- Deadlock
liveness "every access completes"
  service = SERVICE_IDLE & forall b: bank_t do banks[b].access = ACCESS_IDLE end;

liveness "every copyback completes"
  forall c: copyback_t do copyback[c].state = COPYBACK_FREE end;
