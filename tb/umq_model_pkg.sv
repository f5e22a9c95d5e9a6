package umq_model_pkg;

  localparam int SLICES = 4;
  localparam int SLOTS = 256;
  localparam int UNKNOWN = 4;
  localparam int IDLE_LATENCY = 9;
  localparam int VISIBLE_AFTER = 5;

  localparam logic [1:0] STATUS_MATCH = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  int unsigned failures;
  string bench_case = "";

  function automatic void fail(string message);
    failures++;
    if (failures <= 40 && bench_case != "")
      $display("BENCH FAIL %s: %s", bench_case, message);
    else if (failures <= 40)
      $display("BENCH FAIL %s", message);
    else if (failures == 41)
      $display("BENCH FAIL further failures not shown");
  endfunction

  // header fields
  function automatic logic [127:0] make_header(logic [23:0] source, logic [31:0] tag, logic [15:0] context_id,
                                               logic [31:0] length, logic [23:0] handle);
    return {source, tag, context_id, length, handle};
  endfunction

  function automatic logic [23:0] header_source(logic [127:0] header);
    return header[127:104];
  endfunction

  function automatic logic [31:0] header_tag(logic [127:0] header);
    return header[103:72];
  endfunction

  function automatic logic [15:0] header_context(logic [127:0] header);
    return header[71:56];
  endfunction

  function automatic string header_text(logic [127:0] header);
    return $sformatf("{src %h tag %h ctx %h handle %h}", header[127:104], header[103:72], header[71:56],
                     header[23:0]);
  endfunction

  // hashes
  function automatic logic [7:0] hash8(logic [15:0] context_id);
    return context_id[15:8] ^ context_id[7:0];
  endfunction

  function automatic logic [1:0] hash2(logic [15:0] context_id);
    logic [7:0] folded;
    folded = hash8(context_id);
    return folded[1:0] ^ folded[3:2] ^ folded[5:4] ^ folded[7:6];
  endfunction

  function automatic logic [5:0] hash6_source(logic [15:0] context_id, logic [23:0] source);
    logic [41:0] value;
    logic [5:0] folded;
    value = {2'b00, context_id, source};
    folded = '0;
    for (int k = 0; k < 7; k++)
      folded ^= value[6*k +: 6];
    return folded;
  endfunction

  function automatic logic [5:0] hash6_tag(logic [15:0] context_id, logic [31:0] tag);
    logic [47:0] value;
    logic [5:0] folded;
    value = {context_id, tag};
    folded = '0;
    for (int k = 0; k < 8; k++)
      folded ^= value[6*k +: 6];
    return folded;
  endfunction

  typedef struct packed {
    logic [15:0] id;
    logic [15:0] context_id;
    logic [23:0] source;
    logic [31:0] tag;
    logic any_source;
    logic any_tag;
  } search_t;

  typedef struct packed {
    search_t request;
    logic [63:0] accept_cycle;
    logic [2:0] target;
    logic [7:0] ahead;
    logic [15:0] extra_ahead;
    logic [3:0] others;
    logic timed;
    logic in_window;
  } record_t;

  typedef struct packed {
    logic [127:0] header;
    logic [63:0] accept_cycle;
    logic [31:0] sequence_number;
  } entry_t;

  typedef struct packed {
    logic [3:0][31:0] inserts;
    logic [3:0][31:0] match_totals;
    logic [3:0][31:0] misses;
    logic [3:0][31:0] discards;
    logic [3:0][15:0] pending;
    logic [3:0][15:0] occupancy;
    logic [31:0] drops;
    logic [31:0] unknowns;
    logic [15:0] pending_unknown;
    logic error_drop;
    logic error_unknown;
  } snapshot_t;

  function automatic bit header_matches(search_t request, logic [127:0] header);
    if (header_context(header) != request.context_id)
      return 0;
    if (!request.any_source && header_source(header) != request.source)
      return 0;
    if (!request.any_tag && header_tag(header) != request.tag)
      return 0;
    return 1;
  endfunction

  // a header whose bits sit in both rows that the search reads
  function automatic bit row_candidate(search_t request, logic [127:0] header);
    if (!request.any_source &&
        hash6_source(header_context(header), header_source(header)) !=
        hash6_source(request.context_id, request.source))
      return 0;
    if (!request.any_tag &&
        hash6_tag(header_context(header), header_tag(header)) != hash6_tag(request.context_id, request.tag))
      return 0;
    return 1;
  endfunction

  class umq_model;

    logic [63:0] table_word [256];
    logic [31:0] held_low;
    logic [1:0] control;
    logic [1:0] slice_control [SLICES];
    bit control_pending;
    logic [1:0] control_next;
    bit slice_pending [SLICES];
    logic [1:0] slice_next [SLICES];
    longint flush_cycle [SLICES];
    logic [31:0] insert_count [SLICES];
    logic [31:0] match_count [SLICES];
    logic [31:0] miss_count [SLICES];
    logic [31:0] discard_count [SLICES];
    logic [31:0] drop_count;
    logic [31:0] unknown_count;
    logic error_drop;
    logic error_unknown;
    logic [3:0] ring_full_may;

    entry_t present [SLICES][$];
    record_t pending [SLICES][$];
    record_t pending_unknown [$];
    bit flush_waiting [SLICES];
    bit flush_done [SLICES];
    longint allocated [SLICES];
    longint head [SLICES];
    bit live [SLICES][SLOTS];
    longint last_removal [SLICES];
    longint last_insert [SLICES];

    longint cycle;
    bit timing_checks;
    bit figure_window;
    int latency_limit;

    // statistics
    int unsigned responses;
    int unsigned match_responses;
    int unsigned miss_responses;
    int unsigned unknown_responses;
    int unsigned first_candidate_matches;
    int unsigned timed_checks;
    int unsigned exact_checks;
    int unsigned exact_misses;
    int unsigned window_matches;
    int window_latency_max;
    int latency_max;
    int extra_max;
    int last_latency;
    int last_extra;
    logic [1:0] last_status;

    function new();
      cycle = 0;
      timing_checks = 0;
      figure_window = 0;
      latency_limit = 0;
      responses = 0;
      match_responses = 0;
      miss_responses = 0;
      unknown_responses = 0;
      first_candidate_matches = 0;
      timed_checks = 0;
      exact_checks = 0;
      exact_misses = 0;
      window_matches = 0;
      window_latency_max = 0;
      latency_max = 0;
      extra_max = 0;
      reset_state();
    endfunction

    // core reset: every core register, counter, table set and slice returns to its reset state
    function void reset_state();
      for (int set = 0; set < 256; set++)
        table_word[set] = '0;
      held_low = '0;
      control = '0;
      control_pending = 0;
      control_next = '0;
      drop_count = '0;
      unknown_count = '0;
      error_drop = 0;
      error_unknown = 0;
      ring_full_may = '0;
      pending_unknown.delete();
      for (int s = 0; s < SLICES; s++) begin
        slice_control[s] = '0;
        slice_pending[s] = 0;
        slice_next[s] = '0;
        flush_cycle[s] = cycle;
        insert_count[s] = '0;
        match_count[s] = '0;
        miss_count[s] = '0;
        discard_count[s] = '0;
        present[s].delete();
        pending[s].delete();
        flush_waiting[s] = 0;
        flush_done[s] = 0;
        clear_ring(s);
      end
    endfunction

    function void clear_ring(int s);
      allocated[s] = 0;
      head[s] = 0;
      last_removal[s] = cycle;
      last_insert[s] = cycle - VISIBLE_AFTER;
      for (int slot = 0; slot < SLOTS; slot++)
        live[s][slot] = 0;
    endfunction

    function int table_hit(logic [15:0] context_id);
      logic [63:0] word;
      logic [18:0] way_field;
      word = table_word[hash8(context_id)];
      for (int way = 0; way < 3; way++) begin
        way_field = word[19*way +: 19];
        if (way_field[18] && way_field[15:0] == context_id)
          return int'(way_field[17:16]);
      end
      return -1;
    endfunction

    function int steer(logic [15:0] context_id);
      int hit;
      hit = table_hit(context_id);
      if (hit >= 0)
        return hit;
      if (control_pending && control_next[0] != control[0])
        fail($sformatf("cycle %0d context %h misses the table while a CTRL write changes MISS_STRICT, either steering is allowed and the bench cannot tell which",
                       cycle, context_id));
      if (control[0])
        return UNKNOWN;
      return int'(hash2(context_id));
    endfunction

    // flushed for certain: both values of a SLICE_CTRL write in progress set FLUSH, and the
    // 4 cycles that ready may take to fall after the write have passed
    function bit flush_certain(int s);
      if (!slice_control[s][0] || (slice_pending[s] && !slice_next[s][0]))
        return 0;
      return cycle > flush_cycle[s] + 4;
    endfunction

    function bit busy();
      if (pending_unknown.size() != 0)
        return 1;
      for (int s = 0; s < SLICES; s++)
        if (pending[s].size() != 0)
          return 1;
      return 0;
    endfunction

    function int outstanding(int s);
      return pending[s].size();
    endfunction

    function int occupancy(int s);
      return present[s].size();
    endfunction

    // span once the head has passed every freed slot
    function int settled_span(int s);
      if (present[s].size() == 0)
        return 0;
      return int'(allocated[s] - longint'(present[s][0].sequence_number));
    endfunction

    function int lagging_span(int s);
      return int'(allocated[s] - head[s]);
    endfunction

    function snapshot_t snapshot();
      snapshot_t value;
      for (int s = 0; s < SLICES; s++) begin
        value.inserts[s] = insert_count[s];
        value.match_totals[s] = match_count[s];
        value.misses[s] = miss_count[s];
        value.discards[s] = discard_count[s];
        value.pending[s] = 16'(pending[s].size());
        value.occupancy[s] = 16'(present[s].size());
      end
      value.drops = drop_count;
      value.unknowns = unknown_count;
      value.pending_unknown = 16'(pending_unknown.size());
      value.error_drop = error_drop;
      value.error_unknown = error_unknown;
      return value;
    endfunction

    function void insert_accepted(logic [127:0] header);
      int target;
      entry_t entry;
      target = steer(header_context(header));
      if (target == UNKNOWN) begin
        drop_count++;
        error_drop = 1;
        return;
      end
      if (flush_certain(target))
        fail($sformatf("cycle %0d insert %s accepted for slice %0d while it is flushed", cycle,
                       header_text(header), target));
      entry.header = header;
      entry.accept_cycle = 64'(cycle);
      entry.sequence_number = 32'(allocated[target]);
      present[target].push_back(entry);
      live[target][allocated[target] % SLOTS] = 1;
      allocated[target]++;
      last_insert[target] = cycle;
      insert_count[target]++;
      if (present[target].size() > SLOTS)
        fail($sformatf("cycle %0d slice %0d holds %0d headers, more than its %0d slots", cycle, target,
                       present[target].size(), SLOTS));
    endfunction

    function int search_accepted(search_t request);
      record_t record;
      int target;
      target = steer(request.context_id);
      record.request = request;
      record.accept_cycle = 64'(cycle);
      record.target = 3'(target);
      record.extra_ahead = '0;
      record.others = '0;
      record.timed = timing_checks;
      record.in_window = figure_window;
      if (target == UNKNOWN) begin
        record.ahead = '0;
        unknown_count++;
        error_unknown = 1;
        pending_unknown.push_back(record);
        return target;
      end
      if (flush_certain(target))
        fail($sformatf("cycle %0d search %h accepted for slice %0d while it is flushed", cycle, request.id,
                       target));
      record.ahead = 8'(pending[target].size());
      pending[target].push_back(record);
      return target;
    endfunction

    // every core_clk edge out of reset
    function void step(bit response_ready);
      logic [3:0] loaded;
      loaded = '0;
      for (int s = 0; s < SLICES; s++)
        loaded[s] = pending[s].size() != 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < pending[s].size(); i++) begin
          pending[s][i].others = pending[s][i].others | (loaded & ~(4'b1 << s));
          if (!timing_checks || !response_ready)
            pending[s][i].timed = 0;
        end
      for (int s = 0; s < SLICES; s++) begin
        if (head[s] < allocated[s] && !live[s][head[s] % SLOTS])
          head[s]++;
        if (lagging_span(s) >= SLOTS - 2)
          ring_full_may[s] = 1;
      end
    endfunction

    function void response(logic [15:0] id, logic [1:0] status, logic [127:0] header, longint first_seen);
      int target;
      int position;
      int oldest_index;
      int chosen;
      int extra;
      int latency;
      int bound;
      int expected;
      bit must_see;
      record_t record;

      responses++;
      target = -1;
      position = -1;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < pending[s].size(); i++)
          if (target < 0 && pending[s][i].request.id == id) begin
            target = s;
            position = i;
          end

      if (target < 0) begin
        for (int i = 0; i < pending_unknown.size(); i++)
          if (position < 0 && pending_unknown[i].request.id == id)
            position = i;
        if (position < 0) begin
          fail($sformatf("cycle %0d response id %h status %0d belongs to no outstanding search", cycle, id,
                         status));
          return;
        end
        record = pending_unknown[position];
        pending_unknown.delete(position);
        unknown_responses++;
        if (status != STATUS_UNKNOWN)
          fail($sformatf("cycle %0d search %h for unknown context %h answered with status %0d, expected 2",
                         cycle, id, record.request.context_id, status));
        if (header !== '0)
          fail($sformatf("cycle %0d unknown-context response %h carries a nonzero header", cycle, id));
        last_status = status;
        return;
      end

      if (position != 0)
        fail($sformatf("cycle %0d slice %0d answered search %h ahead of search %h accepted earlier", cycle,
                       target, id, pending[target][0].request.id));
      record = pending[target][position];
      pending[target].delete(position);

      // oldest matching header and the header returned
      oldest_index = -1;
      chosen = -1;
      for (int i = 0; i < present[target].size(); i++) begin
        if (oldest_index < 0 && header_matches(record.request, present[target][i].header))
          oldest_index = i;
        if (status == STATUS_MATCH && chosen < 0 && present[target][i].header == header)
          chosen = i;
      end
      must_see = oldest_index >= 0 &&
                 present[target][oldest_index].accept_cycle + VISIBLE_AFTER <= record.accept_cycle;

      extra = 0;
      if (status == STATUS_MATCH) begin
        if (chosen < 0) begin
          fail($sformatf("cycle %0d search %h (slice %0d) returned %s, which is not present in the slice", cycle,
                         id, target, header_text(header)));
        end else begin
          if (!header_matches(record.request, header))
            fail($sformatf("cycle %0d search %h returned %s, which does not match ctx %h src %h%s tag %h%s", cycle,
                           id, header_text(header), record.request.context_id, record.request.source,
                           record.request.any_source ? "(any)" : "", record.request.tag,
                           record.request.any_tag ? "(any)" : ""));
          else if (must_see && chosen != oldest_index)
            fail($sformatf("cycle %0d search %h returned %s, expected the older %s accepted at cycle %0d", cycle,
                           id, header_text(header), header_text(present[target][oldest_index].header),
                           present[target][oldest_index].accept_cycle));
          for (int i = 0; i < chosen; i++)
            if (row_candidate(record.request, present[target][i].header))
              extra++;
          live[target][present[target][chosen].sequence_number % SLOTS] = 0;
          present[target].delete(chosen);
          last_removal[target] = cycle;
        end
        match_count[target]++;
        match_responses++;
      end else if (status == STATUS_MISS) begin
        if (must_see)
          fail($sformatf("cycle %0d search %h (slice %0d, accepted at %0d) found no match, expected %s accepted at %0d",
                         cycle, id, target, record.accept_cycle, header_text(present[target][oldest_index].header),
                         present[target][oldest_index].accept_cycle));
        if (header !== '0)
          fail($sformatf("cycle %0d no-match response %h carries a nonzero header", cycle, id));
        for (int i = 0; i < present[target].size(); i++)
          if (row_candidate(record.request, present[target][i].header))
            extra++;
        miss_count[target]++;
        miss_responses++;
      end else begin
        fail($sformatf("cycle %0d search %h for known context %h (slice %0d) answered with status %0d", cycle, id,
                       record.request.context_id, target, status));
      end

      // latency
      latency = int'(first_seen - longint'(record.accept_cycle));
      last_latency = latency;
      last_extra = extra;
      last_status = status;
      if (latency > latency_max)
        latency_max = latency;
      if (extra > extra_max)
        extra_max = extra;
      if (status == STATUS_MATCH && extra == 0) begin
        first_candidate_matches++;
        if (record.in_window) begin
          window_matches++;
          if (latency > window_latency_max)
            window_latency_max = latency;
        end
        if (latency_limit > 0 && record.timed && latency > latency_limit)
          fail($sformatf("cycle %0d first-candidate search %h took %0d cycles, bound %0d", cycle, id, latency,
                         latency_limit));
      end
      if (status == STATUS_MATCH && latency < IDLE_LATENCY)
        fail($sformatf("cycle %0d search %h answered %0d cycles after acceptance, earlier than the pipeline allows",
                       cycle, id, latency));
      if (record.timed) begin
        timed_checks++;
        bound = IDLE_LATENCY + 3 * extra + 4 * int'(record.ahead) + 3 * int'(record.extra_ahead) +
                3 * $countones(record.others);
        if (latency > bound)
          fail($sformatf("cycle %0d search %h latency %0d exceeds %0d (extra %0d, ahead %0d, extra ahead %0d, other slices %b)",
                         cycle, id, latency, bound, extra, record.ahead, record.extra_ahead, record.others));
        // the compare that rejects the last candidate also decides no match, so a no-match walk
        // costs 3 cycles less than a match behind as many rejections. A no-match is exact only
        // when no insert staged during the walk could have added a candidate
        if (record.ahead == 0 && record.others == 0 &&
            (status == STATUS_MATCH ||
             (status == STATUS_MISS && last_insert[target] + VISIBLE_AFTER <= longint'(record.accept_cycle)))) begin
          exact_checks++;
          if (status == STATUS_MISS)
            exact_misses++;
          expected = IDLE_LATENCY + 3 * extra;
          if (status == STATUS_MISS && extra > 0)
            expected = expected - 3;
          if (latency != expected)
            fail($sformatf("cycle %0d isolated search %h (%s) latency %0d, expected %0d for %0d rejected candidates",
                           cycle, id, status == STATUS_MATCH ? "match" : "no match", latency, expected, extra));
        end
      end
      for (int i = 0; i < pending[target].size(); i++)
        pending[target][i].extra_ahead = pending[target][i].extra_ahead + 16'(extra);

      if (flush_waiting[target] && pending[target].size() == 0)
        discard(target);
    endfunction

    // the slice reported flushed: discard once its accepted searches are answered
    function void flushed(int s);
      if (flush_done[s] || flush_waiting[s])
        return;
      if (pending[s].size() == 0)
        discard(s);
      else
        flush_waiting[s] = 1;
    endfunction

    function void discard(int s);
      discard_count[s] = discard_count[s] + 32'(present[s].size());
      present[s].delete();
      clear_ring(s);
      flush_waiting[s] = 0;
      flush_done[s] = 1;
    endfunction

    // a register write whose address phase was taken: the core may apply it at any edge from
    // here to the end of its data phase
    function void write_started(logic [11:0] address, logic [31:0] data);
      if (address == 12'h000) begin
        control_pending = 1;
        control_next = data[1:0];
      end else if (address >= 12'h010 && address <= 12'h01c) begin
        slice_pending[address[3:2]] = 1;
        slice_next[address[3:2]] = data[1:0];
      end
    endfunction

    // a write that ended in ERROR or was abandoned
    function void write_dropped(logic [11:0] address);
      if (address == 12'h000)
        control_pending = 0;
      else if (address >= 12'h010 && address <= 12'h01c)
        slice_pending[address[3:2]] = 0;
    endfunction

    // register writes completed with OKAY
    function void write_register(logic [11:0] address, logic [31:0] data);
      int index;
      write_dropped(address);
      if (address == 12'h000) begin
        control = data[1:0];
      end else if (address == 12'h008) begin
        if (data[0])
          error_drop = 0;
        if (data[1])
          error_unknown = 0;
        ring_full_may = ring_full_may & ~data[7:4];
      end else if (address >= 12'h010 && address <= 12'h01c) begin
        index = int'(address[3:2]);
        if (data[0] && !slice_control[index][0])
          flush_cycle[index] = cycle;
        slice_control[index] = data[1:0];
        if (data[0])
          flush_done[index] = 0;
      end else if (address >= 12'h800) begin
        if (!address[2])
          held_low = data;
        else
          table_word[address[10:3]] = {data, held_low};
      end
    endfunction

    function bit exact_register(logic [11:0] address, output logic [31:0] value);
      int index;
      value = '0;
      if (address == 12'h000) begin
        value = {30'b0, control};
      end else if (address == 12'h004) begin
        value[0] = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          value[4+s] = !slice_control[s][0];
          value[8+s] = slice_control[s][0];
        end
      end else if (address == 12'h008) begin
        return 0;
      end else if (address >= 12'h010 && address <= 12'h01c) begin
        value = {30'b0, slice_control[address[3:2]]};
      end else if (address >= 12'h020 && address <= 12'h02c) begin
        return 0;
      end else if (address == 12'h040) begin
        value = drop_count;
      end else if (address == 12'h044) begin
        value = unknown_count;
      end else if (address >= 12'h100 && address <= 12'h13c) begin
        index = int'(address[5:4]);
        case (address[3:2])
          2'd0: value = insert_count[index];
          2'd1: value = match_count[index];
          2'd2: value = miss_count[index];
          default: value = discard_count[index];
        endcase
      end else if (address >= 12'h800) begin
        value = address[2] ? table_word[address[10:3]][63:32] : table_word[address[10:3]][31:0];
      end
      return 1;
    endfunction

  endclass

endpackage
