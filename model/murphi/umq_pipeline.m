-- source rows follow the source and both tags map to one tag row, so that rows
-- both differ and collide at the smallest size

const
  HALVES: 2;
  INDICES: 2;
  SLOTS: 4;
  SOURCES: 2;
  TAGS: 2;
  STAGING: 4;
  SEARCH_ENTRIES: 1;

  -- edges from staging to the row read after which a header must be found
  VISIBILITY: 5;

  -- live slots that the top lets the slice hold, below SLOTS to bound the run
  SPAN_LIMIT: 2;

  -- 1 lets the merge hold the response register for one edge at a time
  RESPONSE_STALLS: 1;

  -- inserts in a whole run, 0 for no limit
  INSERT_BUDGET: 0;

  -- 0 base ranks, 1 ECO A
  ARBITRATION: 0;

  -- 0 none, 1 held copies take no engine writes, 2 engine ranked above removals
  FAULT: 0;

  -- edges within which an idle link drains the slice
  DRAIN_EDGES: 40;

type
  Half: 0..HALVES-1;
  Index: 0..INDICES-1;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Age: 0..VISIBILITY;
  Source: scalarset(SOURCES);
  Tag: scalarset(TAGS);
  Entry: 0..STAGING-1;
  EntryCount: 0..STAGING;
  SearchEntry: 0..SEARCH_ENTRIES-1;
  SearchCount: 0..SEARCH_ENTRIES;
  FifoCount: 0..2;
  Row: array [Index] of boolean;

  Header: record
    source: Source;
    tag: Tag;
  end;

  Search: record
    any_source: boolean;
    any_tag: boolean;
    source: Source;
    tag: Tag;
  end;

  InsertEntry: record
    slot: Slot;
    header: Header;
    bitmap_pending: boolean;
    bitmap_busy: boolean;
    pool_pending: boolean;
    rejected: boolean;
  end;

  SearchState: enum { SEARCH_IDLE, SEARCH_LOAD, SEARCH_FIND, SEARCH_POOL, SEARCH_COMPARE, SEARCH_RESOLVE };
  EngineState: enum { ENGINE_IDLE, ENGINE_READ, ENGINE_LOAD, ENGINE_WRITE };

  Removal: record
    index: Index;
    source: boolean;
    tag: boolean;
    source_row: Source;
  end;

  Engine: record
    state: EngineState;
    insert: boolean;
    index: Index;
    source: boolean;
    tag: boolean;
    source_row: Source;
    source_buffer: Row;
    tag_buffer: Row;
    fifo_count: FifoCount;
    fifo: array [0..1] of Removal;
  end;

  HeldRows: record
    source: Row;
    tag: Row;
  end;

  Offer: record
    valid: boolean;
    header: Header;
  end;

  Request: record
    valid: boolean;
    search: Search;
  end;

var
  -- pin registers and queues
  insert_pin: Offer;
  entries: array [Entry] of InsertEntry;
  entry_count: EntryCount;
  searches: array [SearchEntry] of Search;
  search_count: SearchCount;

  -- ring
  head: Slot;
  tail: Slot;
  span: SlotCount;
  valid: array [Slot] of boolean;

  -- macros and their output registers
  source_map: array [Half] of array [Source] of Row;
  tag_map: array [Half] of Row;
  source_out: array [Half] of Row;
  tag_out: array [Half] of Row;
  pool: array [Slot] of Header;
  pool_out: array [Half] of Header;

  -- search pipeline
  state: SearchState;
  next_loading: boolean;
  result_wait: boolean;
  active: Search;
  held: array [Half] of HeldRows;
  rejected: array [Slot] of boolean;
  slot_found: boolean;
  slot_more: boolean;
  slot_number: Slot;
  use_bypass: boolean;
  bypass_header: Header;
  decision_match: boolean;
  decision_header: Header;
  resp_valid: boolean;
  stalled: boolean;

  -- update engines and the ECO A flop
  engine: array [Half] of Engine;
  insert_first: boolean;
  inserts_left: 0..INSERT_BUDGET;

  -- reference: the staged header of every live slot, and the slots that the
  -- active and the next search must find
  stored: array [Slot] of Header;
  age: array [Slot] of Age;
  must_see: array [Slot] of boolean;
  next_must_see: array [Slot] of boolean;

function half_of(s: Slot): Half;
begin
  return s % 2;
end;

function index_of(s: Slot): Index;
begin
  return s / 2;
end;

function slot_of(h: Half; i: Index): Slot;
begin
  return 2 * i + h;
end;

function ring_position(s: Slot): Slot;
begin
  return (s + SLOTS - head) % SLOTS;
end;

function matches(header: Header; search: Search): boolean;
begin
  return (search.any_source | header.source = search.source)
       & (search.any_tag | header.tag = search.tag);
end;

function all_ones(): Row;
var r: Row;
begin
  for i: Index do r[i] := true; end;
  return r;
end;

-- pending bitmap update of a live slot
function pending(s: Slot): boolean;
begin
  return exists e: Entry do e < entry_count & entries[e].slot = s & entries[e].bitmap_pending end;
end;

function holding(): boolean;
begin
  return state = SEARCH_FIND | state = SEARCH_POOL | state = SEARCH_COMPARE | state = SEARCH_RESOLVE;
end;

function drained(): boolean;
begin
  return state = SEARCH_IDLE & !result_wait & !resp_valid & search_count = 0
       & !insert_pin.valid & entry_count = 0
       & forall h: Half do engine[h].state = ENGINE_IDLE & engine[h].fifo_count = 0 end;
end;

procedure clear_held();
begin
  for h: Half do
    undefine held[h];
  end;
end;

procedure free_slot(s: Slot);
begin
  valid[s] := false;
  undefine stored[s];
  undefine age[s];
  undefine pool[s];
  must_see[s] := false;
  next_must_see[s] := false;
  rejected[s] := false;
end;

procedure edge(insert: Offer; request: Request; resp_ready: boolean);
var
  -- search control
  final_candidate: boolean;
  resolve_final: boolean;
  writeback: boolean;
  slot_load: boolean;
  pool_step: boolean;
  issue_valid: boolean;
  issue: Search;
  search_request: boolean;
  search_grant: boolean;
  search_source: boolean;
  search_tag: boolean;
  removal_source: array [Half] of boolean;
  removal_tag: array [Half] of boolean;
  update_source: array [Half] of boolean;
  update_tag: array [Half] of boolean;
  held_load: boolean;
  removal_request: array [Half] of boolean;
  removal_grant: array [Half] of boolean;
  removal_push: array [Half] of boolean;
  carry_source: array [Half] of boolean;
  carry_tag: array [Half] of boolean;
  stale_source: array [Half] of boolean;
  writeback_source: array [Half] of Row;
  writeback_tag: array [Half] of Row;
  matched_half: Half;
  matched_index: Index;

  -- candidates
  candidate: array [Slot] of boolean;
  key_found: array [0..2] of boolean;
  key_wrapped: array [0..2] of boolean;
  key_slot: array [0..2] of Slot;
  any_old: boolean;
  any_wrapped: boolean;
  several: boolean;
  keys: 0..3;
  best: 0..2;
  found: boolean;
  more: boolean;
  slot: Slot;
  pending_entry: EntryCount;
  pending_count: EntryCount;

  -- pool
  bypass_request: boolean;
  bypass_hit: boolean;
  bypass_entry: Entry;
  pool_read: array [Half] of boolean;
  pool_write: boolean;
  pool_entry: Entry;
  compare_header: Header;
  compare_match: boolean;

  -- engines and ports
  cancelled: array [Half] of boolean;
  update_request: array [Half] of boolean;
  update_grant: array [Half] of boolean;
  step_open: boolean;
  finishing: array [Half] of boolean;
  free: array [Half] of boolean;
  take_removal: array [Half] of boolean;
  offer: array [Half] of boolean;
  offer_entry: array [Half] of Entry;
  insert_take: array [Half] of boolean;
  write_data_source: array [Half] of Row;
  write_data_tag: array [Half] of Row;
  source_snoop: boolean;
  tag_snoop: boolean;
  next_engine: array [Half] of Engine;

  -- held rows
  base_source: Row;
  base_tag: Row;
  next_held: array [Half] of HeldRows;
  next_source_out: array [Half] of Row;
  next_tag_out: array [Half] of Row;
  next_pool_out: array [Half] of Header;
  offer_valid: boolean;
  accept: boolean;
  retire: boolean;
  advance: boolean;
  n: EntryCount;
begin
  for s: Slot do
    if valid[s] & age[s] < VISIBILITY then age[s] := age[s] + 1; end;
  end;

  -- search control
  final_candidate := state = SEARCH_RESOLVE & (decision_match | !slot_more);
  resolve_final := state = SEARCH_RESOLVE & final_candidate;
  writeback := resolve_final & decision_match;
  slot_load := state = SEARCH_FIND | (state = SEARCH_RESOLVE & !final_candidate);
  pool_step := state = SEARCH_POOL & !result_wait;

  issue_valid := search_count > 0;
  if issue_valid then
    issue := searches[0];
  else
    undefine issue;
  end;
  search_request := issue_valid & (state = SEARCH_IDLE | state = SEARCH_COMPARE);
  held_load := state = SEARCH_LOAD | (resolve_final & next_loading);

  if writeback then
    matched_half := half_of(slot_number);
    matched_index := index_of(slot_number);
  else
    undefine matched_half;
    undefine matched_index;
  end;

  for h: Half do
    removal_request[h] := writeback & matched_half = h & (!active.any_source | !active.any_tag);
    removal_push[h] := writeback & matched_half = h & (active.any_source | active.any_tag);
    carry_source[h] := held_load & removal_request[h] & !active.any_source & !issue.any_source
                     & issue.source = active.source;
    carry_tag[h] := held_load & removal_request[h] & !active.any_tag & !issue.any_tag;
    stale_source[h] := state = SEARCH_RESOLVE & !final_candidate & half_of(slot_number) = h
                     & !active.any_source & decision_header.source != active.source;
    if state = SEARCH_RESOLVE & slot_found then
      writeback_source[h] := held[h].source;
      writeback_tag[h] := held[h].tag;
      if half_of(slot_number) = h then
        writeback_source[h][index_of(slot_number)] := false;
        writeback_tag[h][index_of(slot_number)] := false;
      end;
    else
      undefine writeback_source[h];
      undefine writeback_tag[h];
    end;
  end;

  -- find-first per half, the oldest pending insert, and the combine
  if slot_load then
    for s: Slot do
      candidate[s] := held[half_of(s)].source[index_of(s)] & held[half_of(s)].tag[index_of(s)]
                    & valid[s] & !rejected[s];
    end;
    several := false;
    for h: Half do
      any_old := false;
      any_wrapped := false;
      for i: Index do
        if candidate[slot_of(h, i)] then
          if slot_of(h, i) >= head then any_old := true; else any_wrapped := true; end;
        end;
      end;
      key_found[h] := false;
      undefine key_slot[h];
      undefine key_wrapped[h];
      for i: Index do
        if !key_found[h] & candidate[slot_of(h, i)] & (slot_of(h, i) >= head | !any_old) then
          key_found[h] := true;
          key_slot[h] := slot_of(h, i);
          key_wrapped[h] := !any_old;
        end;
      end;
      if any_old & any_wrapped then several := true; end;
      if (candidate[slot_of(h, 0)] & candidate[slot_of(h, 1)]) then several := true; end;
    end;

    pending_entry := entry_count;
    pending_count := 0;
    for e: Entry do
      if e < entry_count then
        if entries[e].bitmap_pending & !entries[e].rejected
           & (active.any_source | entries[e].header.source = active.source) then
          pending_count := pending_count + 1;
          if pending_entry = entry_count then
            pending_entry := e;
          end;
        end;
      end;
    end;
    key_found[2] := pending_entry < entry_count;
    if key_found[2] then
      key_slot[2] := entries[pending_entry].slot;
      key_wrapped[2] := key_slot[2] < head;
    else
      undefine key_slot[2];
      undefine key_wrapped[2];
    end;

    keys := 0;
    undefine best;
    for k: 0..2 do
      if key_found[k] then
        keys := keys + 1;
        if isundefined(best) then
          best := k;
        elsif (key_wrapped[k] = key_wrapped[best] & key_slot[k] <= key_slot[best]) | (!key_wrapped[k] & key_wrapped[best]) then
          -- ties go to the later key, as in the RTL combine
          best := k;
        end;
      end;
    end;
    found := keys > 0;
    -- a second distinct candidate: a second pending match counts on its own, and a
    -- pending pick whose slot a half's key already shows does not count twice
    more := several | pending_count > 1 | (key_found[0] & key_found[1])
          | (key_found[2] & key_found[0] & key_slot[0] != key_slot[2])
          | (key_found[2] & key_found[1] & key_slot[1] != key_slot[2]);
    if found then slot := key_slot[best]; else undefine slot; end;
  end;

  -- pool read or the staged copy
  bypass_request := pool_step & slot_found;
  bypass_hit := false;
  undefine bypass_entry;
  if bypass_request then
    for e: Entry do
      if e < entry_count & entries[e].slot = slot_number & entries[e].pool_pending then
        bypass_hit := true;
        bypass_entry := e;
      end;
    end;
  end;
  for h: Half do
    pool_read[h] := bypass_request & !bypass_hit & half_of(slot_number) = h;
  end;

  pool_write := false;
  undefine pool_entry;
  if !bypass_hit then
    for e: Entry do
      if !pool_write & e < entry_count & entries[e].pool_pending
         & !pool_read[half_of(entries[e].slot)] then
        pool_write := true;
        pool_entry := e;
      end;
    end;
  end;

  -- full compare
  if state = SEARCH_COMPARE & slot_found then
    if use_bypass then
      compare_header := bypass_header;
    else
      compare_header := pool_out[half_of(slot_number)];
    end;
    compare_match := matches(compare_header, active);
  else
    undefine compare_header;
    compare_match := false;
  end;

  -- decision checks
  if state = SEARCH_COMPARE then
    if compare_match then
      assert valid[slot_number] "match of a slot that is not live";
      assert compare_header = stored[slot_number] "match returns a header other than the one staged";
      for s: Slot do
        assert !(valid[s] & must_see[s] & matches(stored[s], active)
                 & ring_position(s) < ring_position(slot_number))
          "match skips an older header that the search must see";
      end;
    elsif !slot_more | !slot_found then
      for s: Slot do
        assert !(valid[s] & must_see[s] & matches(stored[s], active))
          "no match while a header that the search must see matches";
      end;
    end;
  end;

  -- update engines, requests
  for h: Half do
    cancelled[h] := writeback & engine[h].state != ENGINE_IDLE & engine[h].insert
                  & slot_of(h, engine[h].index) = slot_number;
    update_request[h] := (engine[h].state = ENGINE_READ | engine[h].state = ENGINE_WRITE) & !cancelled[h];
  end;

  -- bitmap ports
  search_source := search_request & !issue.any_source;
  search_tag := search_request & !issue.any_tag;
  for h: Half do
    removal_source[h] := removal_request[h] & !active.any_source;
    removal_tag[h] := removal_request[h] & !active.any_tag;
    update_source[h] := update_request[h] & engine[h].source;
    update_tag[h] := update_request[h] & engine[h].tag;
  end;

  search_grant := search_request;
  for h: Half do
    removal_grant[h] := removal_request[h];
    update_grant[h] := update_request[h];
  end;

  if ARBITRATION = 1 & insert_first then
    -- removals, then the engines, then searches; a search yields to an engine at its read or
    -- write step that no removal holds back, also when a match cancels its insert
    for h: Half do
      update_grant[h] := update_request[h]
                       & !((removal_source[h] & update_source[h]) | (removal_tag[h] & update_tag[h]));
      step_open := (engine[h].state = ENGINE_READ | engine[h].state = ENGINE_WRITE)
                 & !((removal_source[h] & engine[h].source) | (removal_tag[h] & engine[h].tag));
      if (search_source & (step_open & engine[h].source | removal_source[h]))
         | (search_tag & (step_open & engine[h].tag | removal_tag[h])) then
        search_grant := false;
      end;
    end;
  elsif FAULT = 2 then
    -- searches, then the engines, then removals
    for h: Half do
      update_grant[h] := update_request[h]
                       & !((search_source & update_source[h]) | (search_tag & update_tag[h]));
      removal_grant[h] := removal_request[h]
                        & !((search_source & removal_source[h]) | (search_tag & removal_tag[h]))
                        & !(update_grant[h] & ((update_source[h] & removal_source[h]) | (update_tag[h] & removal_tag[h])));
    end;
  else
    -- searches, then removals, then the engines
    for h: Half do
      removal_grant[h] := removal_request[h]
                        & !((search_source & removal_source[h]) | (search_tag & removal_tag[h]));
      update_grant[h] := update_request[h]
                       & !((search_source & update_source[h]) | (search_tag & update_tag[h]))
                       & !(removal_grant[h] & ((removal_source[h] & update_source[h]) | (removal_tag[h] & update_tag[h])));
    end;
  end;

  for h: Half do
    assert removal_request[h] -> removal_grant[h] "write-back lost its port";
  end;

  -- update engines, progress
  for h: Half do
    finishing[h] := update_grant[h] & engine[h].state = ENGINE_WRITE;
    free[h] := engine[h].state = ENGINE_IDLE | finishing[h] | cancelled[h];
    take_removal[h] := free[h] & engine[h].fifo_count > 0;

    offer[h] := false;
    undefine offer_entry[h];
    for e: Entry do
      if !offer[h] & e < entry_count & entries[e].bitmap_pending & !entries[e].bitmap_busy
         & half_of(entries[e].slot) = h & !(writeback & entries[e].slot = slot_number) then
        offer[h] := true;
        offer_entry[h] := e;
      end;
    end;
    insert_take[h] := free[h] & engine[h].fifo_count = 0 & offer[h];

    if finishing[h] then
      write_data_source[h] := engine[h].source_buffer;
      write_data_tag[h] := engine[h].tag_buffer;
      write_data_source[h][engine[h].index] := engine[h].insert;
      write_data_tag[h][engine[h].index] := engine[h].insert;
    else
      undefine write_data_source[h];
      undefine write_data_tag[h];
    end;
  end;

  -- held rows: loaded from the read data, a carried write-back or all ones,
  -- and every engine write to a held row merged
  for h: Half do
    if held_load then
      if issue.any_source then
        base_source := all_ones();
      elsif carry_source[h] then
        base_source := writeback_source[h];
      else
        base_source := source_out[h];
      end;
      if issue.any_tag then
        base_tag := all_ones();
      elsif carry_tag[h] then
        base_tag := writeback_tag[h];
      else
        base_tag := tag_out[h];
      end;
      if finishing[h] & FAULT != 1 then
        if engine[h].source & !issue.any_source & engine[h].source_row = issue.source then
          base_source[engine[h].index] := engine[h].insert;
        end;
        if engine[h].tag & !issue.any_tag then
          base_tag[engine[h].index] := engine[h].insert;
        end;
      end;
      next_held[h].source := base_source;
      next_held[h].tag := base_tag;
    elsif holding() & !resolve_final then
      if stale_source[h] then
        base_source := writeback_source[h];
      else
        base_source := held[h].source;
      end;
      base_tag := held[h].tag;
      if finishing[h] & FAULT != 1 then
        if engine[h].source & !active.any_source & engine[h].source_row = active.source then
          base_source[engine[h].index] := engine[h].insert;
        end;
        if engine[h].tag & !active.any_tag then
          base_tag[engine[h].index] := engine[h].insert;
        end;
      end;
      next_held[h].source := base_source;
      next_held[h].tag := base_tag;
    else
      undefine next_held[h];
    end;
  end;

  -- macros
  for h: Half do
    undefine next_source_out[h];
    undefine next_tag_out[h];
    undefine next_pool_out[h];
  end;
  for h: Half do
    if search_grant & !issue.any_source then
      next_source_out[h] := source_map[h][issue.source];
    end;
    if search_grant & !issue.any_tag then
      next_tag_out[h] := tag_map[h];
    end;
    if removal_grant[h] & !active.any_source then
      source_map[h][active.source] := writeback_source[h];
    end;
    if removal_grant[h] & !active.any_tag then
      tag_map[h] := writeback_tag[h];
    end;
    if update_grant[h] & engine[h].state = ENGINE_READ then
      if engine[h].source then next_source_out[h] := source_map[h][engine[h].source_row]; end;
      if engine[h].tag then next_tag_out[h] := tag_map[h]; end;
    end;
    if finishing[h] then
      if engine[h].source then source_map[h][engine[h].source_row] := write_data_source[h]; end;
      if engine[h].tag then tag_map[h] := write_data_tag[h]; end;
    end;
    if pool_read[h] then
      next_pool_out[h] := pool[slot_number];
    end;
  end;
  if pool_write then
    pool[entries[pool_entry].slot] := entries[pool_entry].header;
  end;

  -- update engines, next state
  for h: Half do
    next_engine[h] := engine[h];
    source_snoop := removal_grant[h] & engine[h].state != ENGINE_IDLE & !active.any_source
                  & engine[h].source & engine[h].source_row = active.source;
    tag_snoop := removal_grant[h] & engine[h].state != ENGINE_IDLE & !active.any_tag & engine[h].tag;
    if engine[h].state = ENGINE_LOAD then
      if engine[h].source then
        if source_snoop then
          next_engine[h].source_buffer := writeback_source[h];
        else
          next_engine[h].source_buffer := source_out[h];
        end;
      end;
      if engine[h].tag then
        if tag_snoop then
          next_engine[h].tag_buffer := writeback_tag[h];
        else
          next_engine[h].tag_buffer := tag_out[h];
        end;
      end;
    elsif engine[h].state = ENGINE_WRITE then
      if source_snoop then next_engine[h].source_buffer := writeback_source[h]; end;
      if tag_snoop then next_engine[h].tag_buffer := writeback_tag[h]; end;
    end;

    if take_removal[h] | insert_take[h] then
      next_engine[h].state := ENGINE_READ;
      undefine next_engine[h].source_buffer;
      undefine next_engine[h].tag_buffer;
      if take_removal[h] then
        next_engine[h].insert := false;
        next_engine[h].index := engine[h].fifo[0].index;
        next_engine[h].source := engine[h].fifo[0].source;
        next_engine[h].tag := engine[h].fifo[0].tag;
        if engine[h].fifo[0].source then
          next_engine[h].source_row := engine[h].fifo[0].source_row;
        else
          undefine next_engine[h].source_row;
        end;
      else
        next_engine[h].insert := true;
        next_engine[h].index := index_of(entries[offer_entry[h]].slot);
        next_engine[h].source := true;
        next_engine[h].tag := true;
        next_engine[h].source_row := entries[offer_entry[h]].header.source;
      end;
    elsif free[h] then
      next_engine[h].state := ENGINE_IDLE;
      undefine next_engine[h].insert;
      undefine next_engine[h].index;
      undefine next_engine[h].source;
      undefine next_engine[h].tag;
      undefine next_engine[h].source_row;
      undefine next_engine[h].source_buffer;
      undefine next_engine[h].tag_buffer;
    elsif engine[h].state = ENGINE_READ & update_grant[h] then
      next_engine[h].state := ENGINE_LOAD;
    elsif engine[h].state = ENGINE_LOAD then
      next_engine[h].state := ENGINE_WRITE;
    end;

    -- removal fifo
    if take_removal[h] then
      next_engine[h].fifo[0] := engine[h].fifo[1];
      undefine next_engine[h].fifo[1];
      next_engine[h].fifo_count := engine[h].fifo_count - 1;
    end;
    if removal_push[h] then
      assert next_engine[h].fifo_count < 2 "removal fifo overflow";
      n := next_engine[h].fifo_count;
      next_engine[h].fifo[n].index := matched_index;
      next_engine[h].fifo[n].source := active.any_source;
      next_engine[h].fifo[n].tag := active.any_tag;
      if active.any_source then
        next_engine[h].fifo[n].source_row := decision_header.source;
      else
        undefine next_engine[h].fifo[n].source_row;
      end;
      next_engine[h].fifo_count := n + 1;
    end;
  end;

  -- insert queue flags
  for e: Entry do
    if e < entry_count then
      if held_load then
        entries[e].rejected := false;
      elsif bypass_request & entries[e].slot = slot_number then
        entries[e].rejected := true;
      end;
      if writeback & entries[e].slot = slot_number then
        entries[e].bitmap_pending := false;
        entries[e].bitmap_busy := false;
        entries[e].pool_pending := false;
      end;
      for h: Half do
        if insert_take[h] & offer_entry[h] = e then
          entries[e].bitmap_busy := true;
        end;
        if finishing[h] & engine[h].insert & entries[e].slot = slot_of(h, engine[h].index) then
          entries[e].bitmap_pending := false;
          entries[e].bitmap_busy := false;
        end;
      end;
    end;
  end;
  if pool_write then
    entries[pool_entry].pool_pending := false;
  end;

  -- search pipeline registers
  if pool_step then
    use_bypass := bypass_hit;
    if bypass_hit then
      bypass_header := entries[bypass_entry].header;
    else
      undefine bypass_header;
    end;
    if slot_found then
      rejected[slot_number] := true;
    end;
  end;

  if state = SEARCH_COMPARE then
    decision_match := compare_match;
    if slot_found then
      decision_header := compare_header;
    else
      undefine decision_header;
    end;
  end;

  offer_valid := resolve_final | result_wait;
  accept := offer_valid & (!resp_valid | resp_ready);

  -- must-see slots of the search whose rows are read at this edge
  if search_grant then
    for s: Slot do
      next_must_see[s] := valid[s] & age[s] = VISIBILITY;
    end;
  end;

  -- ring: release, head advance, allocation
  if writeback then
    free_slot(slot_number);
  end;

  advance := span != 0 & !valid[head];
  retire := entry_count > 0 & !entries[0].bitmap_pending & !entries[0].pool_pending;

  if held_load then
    active := issue;
    for s: Slot do
      rejected[s] := false;
      must_see[s] := next_must_see[s];
    end;
    for k: SearchEntry do
      if k < SEARCH_ENTRIES - 1 then searches[k] := searches[k + 1]; end;
    end;
    undefine searches[SEARCH_ENTRIES - 1];
    search_count := search_count - 1;
  end;

  if slot_load then
    slot_found := found;
    slot_more := more;
    if found then slot_number := slot; else undefine slot_number; end;
  end;

  -- state
  if state = SEARCH_COMPARE then
    next_loading := search_grant;
  end;
  switch state
  case SEARCH_IDLE:
    if search_grant then state := SEARCH_LOAD; end;
  case SEARCH_LOAD:
    state := SEARCH_FIND;
  case SEARCH_FIND:
    state := SEARCH_POOL;
  case SEARCH_POOL:
    if !result_wait then state := SEARCH_COMPARE; end;
  case SEARCH_COMPARE:
    state := SEARCH_RESOLVE;
  case SEARCH_RESOLVE:
    if !final_candidate then
      state := SEARCH_POOL;
    elsif next_loading then
      state := SEARCH_FIND;
    else
      state := SEARCH_IDLE;
    end;
  end;

  result_wait := offer_valid & !accept;
  resp_valid := accept | (resp_valid & !resp_ready);
  stalled := !resp_ready & resp_valid;

  for h: Half do
    held[h] := next_held[h];
    source_out[h] := next_source_out[h];
    tag_out[h] := next_tag_out[h];
    pool_out[h] := next_pool_out[h];
    engine[h] := next_engine[h];
  end;

  -- idle fields
  if state = SEARCH_IDLE | state = SEARCH_LOAD then
    undefine active;
    clear_held();
    for s: Slot do
      rejected[s] := false;
      must_see[s] := false;
    end;
    undefine slot_found;
    undefine slot_more;
    undefine slot_number;
    for e: Entry do
      if e < entry_count then entries[e].rejected := false; end;
    end;
  end;
  if state != SEARCH_RESOLVE then
    undefine decision_match;
    undefine decision_header;
  end;
  if state = SEARCH_FIND then
    undefine slot_found;
    undefine slot_more;
    undefine slot_number;
  end;
  if state != SEARCH_COMPARE then
    undefine use_bypass;
    undefine bypass_header;
  end;
  if state != SEARCH_RESOLVE then
    next_loading := false;
  end;
  if !(state = SEARCH_LOAD | (state = SEARCH_RESOLVE & next_loading)) then
    for s: Slot do next_must_see[s] := false; end;
  end;

  if ARBITRATION = 1 then
    if entry_count >= 3 then
      insert_first := true;
    elsif entry_count <= 1 then
      insert_first := false;
    end;
  end;

  if advance then
    head := (head + 1) % SLOTS;
  end;

  if retire then
    for e: 0..STAGING-2 do
      entries[e] := entries[e + 1];
    end;
    undefine entries[STAGING - 1];
    entry_count := entry_count - 1;
  end;

  if insert_pin.valid then
    assert entry_count < STAGING "insert queue overflow";
    assert span - (advance ? 1 : 0) < SLOTS "ring overflow";
    n := entry_count;
    entries[n].slot := tail;
    entries[n].header := insert_pin.header;
    entries[n].bitmap_pending := true;
    entries[n].bitmap_busy := false;
    entries[n].pool_pending := true;
    entries[n].rejected := false;
    entry_count := n + 1;
    valid[tail] := true;
    stored[tail] := insert_pin.header;
    age[tail] := 0;
    tail := (tail + 1) % SLOTS;
  end;
  span := span + (insert_pin.valid ? 1 : 0) - (advance ? 1 : 0);

  -- pins
  insert_pin := insert;
  if insert.valid & INSERT_BUDGET > 0 then
    inserts_left := inserts_left - 1;
  end;
  if request.valid then
    assert search_count < SEARCH_ENTRIES "search queue overflow";
    searches[search_count] := request.search;
    search_count := search_count + 1;
  end;
end;

-- credits as the top grants them, within the span limit
function insert_allowed(): boolean;
begin
  return (INSERT_BUDGET = 0 | inserts_left > 0)
       & entry_count + (insert_pin.valid ? 1 : 0) < STAGING
       & span + (insert_pin.valid ? 1 : 0) < SPAN_LIMIT;
end;

-- the merge holds a waiting response for at most one edge at a time
function ready_allowed(resp_ready: boolean): boolean;
begin
  return resp_ready | (RESPONSE_STALLS = 1 & resp_valid & !stalled);
end;

function search_allowed(): boolean;
begin
  return search_count < SEARCH_ENTRIES;
end;

function no_insert(): Offer;
var o: Offer;
begin
  o.valid := false;
  undefine o.header;
  return o;
end;

function insert_of(x: Source; t: Tag): Offer;
var o: Offer;
begin
  o.valid := true;
  o.header.source := x;
  o.header.tag := t;
  return o;
end;

function no_search(): Request;
var r: Request;
begin
  r.valid := false;
  undefine r.search;
  return r;
end;

function search_of(any_source: boolean; any_tag: boolean): Request;
var r: Request;
begin
  r.valid := true;
  r.search.any_source := any_source;
  r.search.any_tag := any_tag;
  undefine r.search.source;
  undefine r.search.tag;
  return r;
end;

startstate "reset"
begin
  insert_pin.valid := false;
  undefine insert_pin.header;
  undefine entries;
  entry_count := 0;
  undefine searches;
  search_count := 0;
  head := 0;
  tail := 0;
  span := 0;
  for s: Slot do
    valid[s] := false;
    rejected[s] := false;
    must_see[s] := false;
    next_must_see[s] := false;
  end;
  undefine stored;
  undefine age;
  for h: Half do
    for x: Source do
      for i: Index do source_map[h][x][i] := false; end;
    end;
    for i: Index do tag_map[h][i] := false; end;
  end;
  undefine source_out;
  undefine tag_out;
  undefine pool;
  undefine pool_out;
  state := SEARCH_IDLE;
  next_loading := false;
  result_wait := false;
  undefine active;
  undefine held;
  undefine slot_found;
  undefine slot_more;
  undefine slot_number;
  undefine use_bypass;
  undefine bypass_header;
  undefine decision_match;
  undefine decision_header;
  resp_valid := false;
  stalled := false;
  for h: Half do
    engine[h].state := ENGINE_IDLE;
    undefine engine[h].insert;
    undefine engine[h].index;
    undefine engine[h].source;
    undefine engine[h].tag;
    undefine engine[h].source_row;
    undefine engine[h].source_buffer;
    undefine engine[h].tag_buffer;
    engine[h].fifo_count := 0;
    undefine engine[h].fifo;
  end;
  insert_first := false;
  inserts_left := INSERT_BUDGET;
end;

-- one rule per edge and choice of the transfer at the pins; an insert and a
-- search never reach the slice at the same edge
ruleset resp_ready: boolean do
  rule "edge"
    ready_allowed(resp_ready)
  ==>
  begin
    edge(no_insert(), no_search(), resp_ready);
  end;

  ruleset x: Source; t: Tag do
    rule "insert"
      insert_allowed() & ready_allowed(resp_ready)
    ==>
    begin
      edge(insert_of(x, t), no_search(), resp_ready);
    end;
  end;

  ruleset y: Source; u: Tag do
    rule "search"
      search_allowed() & ready_allowed(resp_ready)
    ==>
    var r: Request;
    begin
      r := search_of(false, false);
      r.search.source := y;
      r.search.tag := u;
      edge(no_insert(), r, resp_ready);
    end;
  end;

  ruleset u: Tag do
    rule "search any source"
      search_allowed() & ready_allowed(resp_ready)
    ==>
    var r: Request;
    begin
      r := search_of(true, false);
      r.search.tag := u;
      edge(no_insert(), r, resp_ready);
    end;
  end;

  ruleset y: Source do
    rule "search any tag"
      search_allowed() & ready_allowed(resp_ready)
    ==>
    var r: Request;
    begin
      r := search_of(false, true);
      r.search.source := y;
      edge(no_insert(), r, resp_ready);
    end;
  end;

  rule "search any source and tag"
    search_allowed() & ready_allowed(resp_ready)
  ==>
  begin
    edge(no_insert(), search_of(true, true), resp_ready);
  end;
end;

-- with no further transfers and the response taken, every edge moves work on
rule "drain"
  !drained()
==>
var k: 0..DRAIN_EDGES;
begin
  k := 0;
  while !drained() & k < DRAIN_EDGES do
    edge(no_insert(), no_search(), true);
    k := k + 1;
  end;
  assert drained() "slice does not drain";
end;

-- properties
invariant "no header lost"
  forall s: Slot do
    valid[s] -> (pending(s)
                 | (source_map[half_of(s)][stored[s].source][index_of(s)] & tag_map[half_of(s)][index_of(s)]))
  end;

invariant "held copies cover every live header"
  holding() ->
    forall s: Slot do
      (valid[s] & !pending(s)) ->
        ((active.any_source | stored[s].source != active.source | held[half_of(s)].source[index_of(s)])
         & (active.any_tag | held[half_of(s)].tag[index_of(s)]))
    end;
