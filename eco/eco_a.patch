diff -ruN a/rtl/umq_slice.sv b/rtl/umq_slice.sv
--- a/rtl/umq_slice.sv
+++ b/rtl/umq_slice.sv
@@ -91,6 +91,7 @@
   // insert queue
   logic             allocate;
   logic [3:0]       insert_used;
+  logic [2:0]       update_backlog;
   logic [1:0]       offer;
   logic [1:0][2:0]       offer_entry;
   logic [1:0][INDEX_BITS-1:0] offer_index;
@@ -187,6 +188,7 @@
   wire [1:0][HALF-1:0] source_writeback;
   wire [1:0][HALF-1:0] tag_writeback;
   wire [1:0] update_request;
+  wire [1:0] update_step;
   wire [1:0] update_source;
   wire [1:0] update_tag;
   wire [1:0] update_write;
@@ -248,6 +250,7 @@
     .tail             (tail),
     .allocate         (allocate),
     .used             (insert_used),
+    .update_backlog   (update_backlog),
     .offer            (offer),
     .offer_entry      (offer_entry),
     .offer_index      (offer_index),
@@ -409,7 +412,10 @@
   );
 
   umq_slice_bitmap_arbiter u_arbiter (
+    .clk             (core_clk),
+    .reset_n         (reset_n),
     .clearing        (clearing),
+    .update_backlog  (update_backlog),
     .search_request  (search_request),
     .search_source   (search_source),
     .search_tag      (search_tag),
@@ -417,6 +423,7 @@
     .removal_source  (removal_source),
     .removal_tag     (removal_tag),
     .update_request  (update_request),
+    .update_step     (update_step),
     .update_source   (update_source),
     .update_tag      (update_tag),
     .search_grant    (search_grant),
@@ -501,6 +508,7 @@
       .insert_done           (done[h]),
       .done_entry            (done_entry[h]),
       .request               (update_request[h]),
+      .step                  (update_step[h]),
       .request_source        (update_source[h]),
       .request_tag           (update_tag[h]),
       .request_write         (update_write[h]),
diff -ruN a/rtl/umq_slice_bitmap_arbiter.sv b/rtl/umq_slice_bitmap_arbiter.sv
--- a/rtl/umq_slice_bitmap_arbiter.sv
+++ b/rtl/umq_slice_bitmap_arbiter.sv
@@ -1,5 +1,8 @@
 module umq_slice_bitmap_arbiter (
+  input  logic       clk,
+  input  logic       reset_n,
   input  logic       clearing,
+  input  logic [2:0] update_backlog,
 
   input  logic       search_request,
   input  logic       search_source,
@@ -10,6 +13,7 @@
   input  logic       removal_tag,
 
   input  logic [1:0] update_request,
+  input  logic [1:0] update_step,
   input  logic [1:0] update_source,
   input  logic [1:0] update_tag,
 
@@ -18,17 +22,40 @@
   output logic [1:0] update_grant
 );
 
-  // ranks: searches, then removals (write-backs), then the update engines
-  always_comb begin
-    search_grant = search_request & ~clearing;
+  logic       insert_priority;
+  logic [1:0] update_open;
+  logic [1:0] step_open;
+  logic [1:0] search_removal;
+  logic [1:0] search_update;
+
+  // set from three waiting updates, held at two, cleared at one
+  always_ff @(posedge clk) begin
+    if (!reset_n) insert_priority <= 1'b0;
+    else          insert_priority <= (update_backlog >= 3'd3) | (insert_priority & (update_backlog >= 3'd2));
+  end
 
+  // ranks: removals, then searches and the update engines in the order insert_priority picks
+  // a search meets a removal only when it asks again in a resolve cycle after a refusal
+  // with the state set, a search yields to an engine at its read or write step, taken from
+  // the engine's state alone: a match can cancel the engine's insert late in the cycle, and
+  // that cancel stays off the search grant, which steers the bitmap addresses and write data;
+  // the port then stays unused for that one cycle
+  always_comb begin
     for (int h = 0; h < 2; h++) begin
-      removal_grant[h] = removal_request[h] & ~clearing
-                       & ~(search_grant & ((search_source & removal_source) | (search_tag & removal_tag)));
+      removal_grant[h]  = removal_request[h] & ~clearing;
+      update_open[h]    = update_request[h] & ~clearing
+                        & ~(removal_grant[h] & ((removal_source & update_source[h]) | (removal_tag & update_tag[h])));
+      step_open[h]      = update_step[h]
+                        & ~(removal_grant[h] & ((removal_source & update_source[h]) | (removal_tag & update_tag[h])));
+      search_removal[h] = removal_grant[h] & ((search_source & removal_source) | (search_tag & removal_tag));
+      search_update[h]  = (search_source & update_source[h]) | (search_tag & update_tag[h]);
+    end
+
+    search_grant = search_request & ~clearing & ~|search_removal
+                 & ~(insert_priority & |(step_open & search_update));
 
-      update_grant[h] = update_request[h] & ~clearing
-                      & ~(search_grant & ((search_source & update_source[h]) | (search_tag & update_tag[h])))
-                      & ~(removal_grant[h] & ((removal_source & update_source[h]) | (removal_tag & update_tag[h])));
+    for (int h = 0; h < 2; h++) begin
+      update_grant[h] = update_open[h] & ~(~insert_priority & search_grant & search_update[h]);
     end
   end
 
diff -ruN a/rtl/umq_slice_insert_queue.sv b/rtl/umq_slice_insert_queue.sv
--- a/rtl/umq_slice_insert_queue.sv
+++ b/rtl/umq_slice_insert_queue.sv
@@ -17,6 +17,7 @@
   input  logic [SLOT_BITS-1:0]      tail,
   output logic                   allocate,
   output logic [3:0]             used,
+  output logic [2:0]             update_backlog,
 
   output logic [1:0]             offer,
   output logic [1:0][2:0]             offer_entry,
@@ -143,6 +144,9 @@
   end
 
   assign retire = allocated[oldest] & ~bitmap_pending[oldest] & ~pool_pending[oldest];
+
+  // staging entries still waiting for their bitmap update
+  assign update_backlog = 3'($countones(staging & bitmap_pending));
   assign cancel = release_slot ? hit : '0;
 
   // update engine offers; an entry cancelled in this cycle is not offered
diff -ruN a/rtl/umq_slice_search.sv b/rtl/umq_slice_search.sv
--- a/rtl/umq_slice_search.sv
+++ b/rtl/umq_slice_search.sv
@@ -105,6 +105,7 @@
   logic              use_bypass;
   header_t           bypass_header;
   logic              next_loading;
+  logic              refused;
   logic              result_wait;
 
   logic              decision_match;
@@ -127,8 +128,10 @@
   assign slot_load       = (state == SEARCH_FIND) | ((state == SEARCH_RESOLVE) & ~final_candidate);
   assign pool_step       = (state == SEARCH_POOL) & ~result_wait;
 
-  // next search reads its rows while the current one decides
-  assign search_request = enable & issue_valid & (state == SEARCH_IDLE || state == SEARCH_COMPARE);
+  // next search reads its rows while the current one decides, and once more in the resolve
+  // cycle if the ports refused it
+  assign search_request = enable & issue_valid
+                        & (state == SEARCH_IDLE || state == SEARCH_COMPARE || (resolve_final & refused));
   assign search_source  = ~issue_any_source;
   assign search_tag     = ~issue_any_tag;
 
@@ -207,6 +210,7 @@
     if (!reset_n) begin
       state        <= SEARCH_IDLE;
       next_loading <= 1'b0;
+      refused      <= 1'b0;
       result_wait  <= 1'b0;
     end else begin
       case (state)
@@ -217,9 +221,11 @@
         SEARCH_COMPARE: state <= SEARCH_RESOLVE;
         default:        if (!final_candidate) state <= SEARCH_POOL;
                         else if (next_loading) state <= SEARCH_FIND;
+                        else if (search_grant) state <= SEARCH_LOAD;
                         else state <= SEARCH_IDLE;
       endcase
       if (state == SEARCH_COMPARE) next_loading <= search_grant;
+      refused     <= (state == SEARCH_COMPARE) & search_request & ~search_grant;
       result_wait <= offer & ~accept;
     end
   end
diff -ruN a/rtl/umq_slice_update_engine.sv b/rtl/umq_slice_update_engine.sv
--- a/rtl/umq_slice_update_engine.sv
+++ b/rtl/umq_slice_update_engine.sv
@@ -28,6 +28,7 @@
   output logic [2:0]             done_entry,
 
   output logic                   request,
+  output logic                   step,
   output logic                   request_source,
   output logic                   request_tag,
   output logic                   request_write,
@@ -88,6 +89,7 @@
 
   // request
   assign request        = (state == ENGINE_READ || state == ENGINE_WRITE) & ~cancelled;
+  assign step           = (state == ENGINE_READ || state == ENGINE_WRITE);
   assign request_source = op_source;
   assign request_tag    = op_tag;
   assign request_write  = (state == ENGINE_WRITE);
diff -ruN a/tb/umq_model_pkg.sv b/tb/umq_model_pkg.sv
--- a/tb/umq_model_pkg.sv
+++ b/tb/umq_model_pkg.sv
@@ -5,6 +5,7 @@
   localparam int UNKNOWN = 4;
   localparam int IDLE_LATENCY = 9;
   localparam int VISIBLE_AFTER = 5;
+  localparam int PRIORITY_HOLD = 32;
 
   localparam logic [1:0] STATUS_MATCH = 2'd0;
   localparam logic [1:0] STATUS_MISS = 2'd1;
@@ -176,6 +177,15 @@
     bit figure_window;
     int latency_limit;
 
+    // eco a insert priority
+    bit insert_priority;
+    bit priority_maybe [SLICES];
+    longint recent_inserts [SLICES][$];
+    int seen_inserts [SLICES];
+    bit priority_touched [logic [15:0]];
+    bit last_priority_clear;
+    int unsigned relaxed_checks;
+
     // statistics
     int unsigned responses;
     int unsigned match_responses;
@@ -198,6 +208,9 @@
       timing_checks = 0;
       figure_window = 0;
       latency_limit = 0;
+      insert_priority = 0;
+      last_priority_clear = 1;
+      relaxed_checks = 0;
       responses = 0;
       match_responses = 0;
       miss_responses = 0;
@@ -227,6 +240,7 @@
       error_unknown = 0;
       ring_full_may = '0;
       pending_unknown.delete();
+      priority_touched.delete();
       for (int s = 0; s < SLICES; s++) begin
         slice_control[s] = '0;
         slice_pending[s] = 0;
@@ -241,6 +255,9 @@
         flush_waiting[s] = 0;
         flush_done[s] = 0;
         clear_ring(s);
+        priority_maybe[s] = 0;
+        recent_inserts[s].delete();
+        seen_inserts[s] = 0;
       end
     endfunction
 
@@ -401,6 +418,37 @@
         if (lagging_span(s) >= SLOTS - 2)
           ring_full_may[s] = 1;
       end
+      if (insert_priority)
+        track_priority();
+    endfunction
+
+    // The specification states no latency formula while the priority state can be set, and the
+    // ports do not show the full staging entries. The model bounds them by the inserts accepted
+    // in the last PRIORITY_HOLD cycles, which assumes that no bitmap update waits longer: with
+    // three such inserts the state may be set, and with one or none it is clear. A search that
+    // met a slice whose state may have been set, or that waited behind one that did, is timed
+    // against the 13-cycle goal only
+    function void track_priority();
+      bit touched;
+      for (int s = 0; s < SLICES; s++) begin
+        while (seen_inserts[s] < int'(insert_count[s])) begin
+          recent_inserts[s].push_back(cycle);
+          seen_inserts[s]++;
+        end
+        while (recent_inserts[s].size() != 0 && recent_inserts[s][0] + PRIORITY_HOLD < cycle)
+          void'(recent_inserts[s].pop_front());
+        if (recent_inserts[s].size() >= 3)
+          priority_maybe[s] = 1;
+        else if (recent_inserts[s].size() <= 1)
+          priority_maybe[s] = 0;
+        touched = priority_maybe[s];
+        for (int i = 0; i < pending[s].size(); i++) begin
+          if (priority_touched.exists(pending[s][i].request.id))
+            touched = 1;
+          if (touched)
+            priority_touched[pending[s][i].request.id] = 1;
+        end
+      end
     endfunction
 
     function void response(logic [15:0] id, logic [1:0] status, logic [127:0] header, longint first_seen);
@@ -528,7 +576,13 @@
       if (status == STATUS_MATCH && latency < IDLE_LATENCY)
         fail($sformatf("cycle %0d search %h answered %0d cycles after acceptance, earlier than the pipeline allows",
                        cycle, id, latency));
-      if (record.timed) begin
+      last_priority_clear = !priority_touched.exists(id);
+      if (!last_priority_clear) begin
+        priority_touched.delete(id);
+        if (record.timed)
+          relaxed_checks++;
+      end
+      if (record.timed && last_priority_clear) begin
         timed_checks++;
         bound = IDLE_LATENCY + 3 * extra + 4 * int'(record.ahead) + 3 * int'(record.extra_ahead) +
                 3 * $countones(record.others);
diff -ruN a/tb/umq_slice_tb.sv b/tb/umq_slice_tb.sv
--- a/tb/umq_slice_tb.sv
+++ b/tb/umq_slice_tb.sv
@@ -158,6 +158,13 @@
   int last_activity = 0;
   int last_insert = -100;
 
+  // eco a: bound on the full staging entries, as in the reference model of the top bench
+  localparam int PRIORITY_HOLD = 32;
+  int insert_edges [$];
+  bit priority_maybe = 0;
+  bit priority_touched [logic [15:0]];
+  int relaxed_checks = 0;
+
   function automatic bit key_matches(search_t request, logic [127:0] header);
     return header_context(header) == request.context_id &&
            (request.any_source || header_source(header) == request.source) &&
@@ -224,7 +231,9 @@
     end
 
     // latency of a search that met an idle slice
-    if (request.quiet && last_insert < request.edge_taken - 10) begin
+    if (request.quiet && last_insert < request.edge_taken - 10 && priority_touched.exists(request.id))
+      relaxed_checks++;
+    if (request.quiet && last_insert < request.edge_taken - 10 && !priority_touched.exists(request.id)) begin
       latency_checks++;
       if (loaded - request.edge_taken != expected)
         fail($sformatf("%s: loaded after %0d edges, expected %0d", describe(request), loaded - request.edge_taken,
@@ -323,6 +332,13 @@
       held_header = resp_header;
 
       if (stat_insert === 1'b1) insert_pulses++;
+
+      while (insert_edges.size() != 0 && insert_edges[0] + PRIORITY_HOLD < cycle)
+        void'(insert_edges.pop_front());
+      if (insert_edges.size() >= 3) priority_maybe = 1;
+      else if (insert_edges.size() <= 1) priority_maybe = 0;
+      if (priority_maybe)
+        foreach (waiting[i]) priority_touched[waiting[i].id] = 1;
       if (stat_ins_free > 4'd8 || stat_srch_free > 4'd8)
         fail($sformatf("free counts %0d and %0d", stat_ins_free, stat_srch_free));
 
@@ -341,6 +357,7 @@
       if (ins_valid) begin
         present.push_back('{header: ins_header, edge_taken: cycle, ordinal: inserts_taken});
         inserts_taken++;
+        insert_edges.push_back(cycle);
         last_activity = cycle;
         last_insert = cycle;
       end
@@ -925,6 +942,122 @@
       fail("case pm1: Y not matched exactly once by S3 and the later search");
   endtask
 
+  // a present header in both rows of a key would be a rejected candidate of its search
+  function automatic bit rows_taken(logic [127:0] header);
+    foreach (present[i])
+      if (hash6_source(header_context(present[i].header), header_source(present[i].header)) ==
+          hash6_source(header_context(header), header_source(header)) &&
+          hash6_tag(header_context(present[i].header), header_tag(present[i].header)) ==
+          hash6_tag(header_context(header), header_tag(header)))
+        return 1;
+    return 0;
+  endfunction
+
+  // a search for a written header behind k inserts taken at consecutive edges, the search taken
+  // d edges after the first of them. With two inserts or fewer the state stays clear and the
+  // search keeps its idle latency
+  task automatic priority_levels_phase();
+    logic [127:0] target;
+    logic [127:0] filler;
+    logic [15:0] search_id;
+    int longest [5];
+    int loaded;
+    string line;
+
+    for (int k = 1; k <= 4; k++) begin
+      longest[k] = 0;
+      line = "";
+      for (int d = 0; d <= 6; d++) begin
+        do target = make_header(contexts[2], 24'(random_word()), random_word());
+        while (rows_taken(target));
+        insert_one(target);
+        idle(40);
+        for (int step = 0; step <= 12; step++) begin
+          ins_valid = 1'b0;
+          srch_valid = 1'b0;
+          if (step < k) begin
+            filler = make_header(contexts[3], 24'(random_word()), random_word());
+            while (hash6_source(contexts[3], header_source(filler)) == hash6_source(contexts[2], header_source(target)) &&
+                   hash6_tag(contexts[3], header_tag(filler)) == hash6_tag(contexts[2], header_tag(target)))
+              filler = make_header(contexts[3], 24'(random_word()), random_word());
+            offer_insert(filler);
+          end
+          if (step == d) begin
+            search_id = next_id;
+            offer_search(contexts[2], header_source(target), header_tag(target), 0, 0);
+          end
+          edges(1);
+        end
+        idle(0);
+        drain();
+        loaded = load_edges(search_id);
+        line = {line, $sformatf(" %0d", loaded)};
+        if (loaded > longest[k]) longest[k] = loaded;
+        if (!answered_with(search_id, target))
+          fail($sformatf("case priority_levels: %0d inserts, search %s, expected %h", k, answer_text(search_id), target));
+        if (k <= 2 && loaded != IDLE_LOAD_EDGES)
+          fail($sformatf("case priority_levels: %0d inserts, search taken %0d edges after the first loaded after %0d edges, expected %0d",
+                         k, d, loaded, IDLE_LOAD_EDGES));
+      end
+      $display("case priority_levels: %0d inserts, load edges for d = 0 to 6:%s", k, line);
+    end
+    if (longest[4] <= IDLE_LOAD_EDGES)
+      fail("case priority_levels: four inserts at consecutive edges never delayed a search");
+    idle(40);
+    for (int c = 0; c < 4; c++)
+      search_one(contexts[c], 24'h0, 32'h0, 1, 1);
+    drain();
+    while (present.size() != 0) begin
+      search_one(header_context(present[0].header), header_source(present[0].header), header_tag(present[0].header), 0,
+                 0);
+      drain();
+    end
+  endtask
+
+  // a burst at the link rate within the credits while exact and wildcard searches remove older
+  // headers of the burst, then every header left must still be found
+  task automatic priority_burst_phase();
+    logic [127:0] burst [$];
+    logic [127:0] left [$];
+    int searched;
+    int kind;
+
+    searched = 0;
+    for (int n = 0; n < 240; n++) begin
+      ins_valid = 1'b0;
+      srch_valid = 1'b0;
+      if (insert_credit()) begin
+        ins_valid = 1'b1;
+        ins_header = make_header(contexts[n % 2], 24'(random_word()), random_word());
+        burst.push_back(ins_header);
+      end
+      if (n % 3 == 2 && searched + 8 < burst.size() && search_credit()) begin
+        kind = int'(random_below(3));
+        srch_valid = 1'b1;
+        srch_context = header_context(burst[searched]);
+        srch_source = kind == 1 ? 24'(random_word()) : header_source(burst[searched]);
+        srch_tag = kind == 2 ? random_word() : header_tag(burst[searched]);
+        srch_any_source = kind == 1;
+        srch_any_tag = kind == 2;
+        srch_id = next_id;
+        next_id++;
+        searched++;
+      end
+      edges(1);
+    end
+    idle(0);
+    drain();
+    foreach (present[i])
+      left.push_back(present[i].header);
+    $display("case priority_burst: %0d inserts, %0d searches during the burst, %0d headers left", burst.size(), searched,
+             left.size());
+    foreach (left[i])
+      search_one(header_context(left[i]), header_source(left[i]), header_tag(left[i]), 0, 0);
+    drain();
+    if (present.size() != 0)
+      fail($sformatf("case priority_burst: %0d headers not found after the burst", present.size()));
+  endtask
+
   initial begin
     #(period_ns * WATCHDOG_EDGES);
     fail("watchdog");
@@ -970,10 +1103,16 @@
     flush_phase();
     pm1_phase();
     check_rest();
+    flush_phase();
+    priority_levels_phase();
+    check_rest();
+    priority_burst_phase();
+    check_rest();
 
     if (waiting.size() != 0) fail($sformatf("%0d searches never answered", waiting.size()));
     $display("seed %0d: %0d cycles, %0d inserts, %0d searches, %0d matches, %0d misses, %0d latency checks", seed,
              cycle, inserts_taken, searches_taken, matches_seen, misses_seen, latency_checks);
+    $display("latency checks left out, the insert priority state possibly set: %0d", relaxed_checks);
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/umq_tb.sv b/tb/umq_tb.sv
--- a/tb/umq_tb.sv
+++ b/tb/umq_tb.sv
@@ -104,6 +104,8 @@
 
   umq_model model = new();
 
+  initial model.insert_priority = 1;
+
   string test_name = "workload";
   int unsigned seed = 1;
   longint unsigned random_state;
@@ -1137,7 +1139,7 @@
     search_isolated(request);
     if (!answered[id])
       return;
-    if (status_of[id] != status || latency_of[id] != IDLE_LATENCY + 3 * extra)
+    if (status_of[id] != status || (model.last_priority_clear && latency_of[id] != IDLE_LATENCY + 3 * extra))
       fail($sformatf("search %h (ctx %h src %h%s tag %h%s) answered status %0d after %0d cycles, expected status %0d after %0d",
                      id, request.context_id, request.source, request.any_source ? "(any)" : "", request.tag,
                      request.any_tag ? "(any)" : "", status_of[id], latency_of[id], status,
@@ -1334,6 +1336,122 @@
       end
     wait_quiet();
     check_registers(int'(hash8(contexts[0][1])));
+    insert_burst();
+  endtask
+
+  localparam int BURST_INSERTS = 300;
+  localparam int PLAN_LONGEST_WAIT = 384;
+
+  // inserts at the link rate to slice 0 from an empty ring until it fills, with searches round
+  // robin over the four slices, those of slice 0 for burst headers accepted at least 8 cycles
+  // before
+  task automatic insert_burst();
+    logic [15:0] contexts [SLICES];
+    logic [127:0] waiting [SLICES][$];
+    logic [127:0] burst [$];
+    logic [127:0] header;
+    logic [15:0] first_id;
+    logic [15:0] id;
+    logic [2:0] slice_of [logic [15:0]];
+    longint accepted_at [$];
+    longint start;
+    int searched;
+    int turn;
+    int stall;
+    int search_low;
+    int insert_low;
+    int excess;
+    int longest [SLICES];
+    int count [SLICES];
+    string line;
+
+    bench_case = "insert_burst";
+    for (int s = 0; s < SLICES; s++) begin
+      contexts[s] = hashed_context(s, 1, 16'h2600);
+      longest[s] = 0;
+      count[s] = 0;
+    end
+    wait_quiet();
+    if (model.occupancy(0) != 0)
+      fail($sformatf("slice 0 holds %0d headers before the burst", model.occupancy(0)));
+    @(negedge core_clk);
+    for (int i = 0; i < 64 * (SLICES - 1); i++) begin
+      header = new_header(contexts[1 + i % (SLICES - 1)], 24'(random_word()), random_word());
+      push_insert(header, 0);
+      waiting[1 + i % (SLICES - 1)].push_back(header);
+    end
+    wait_quiet();
+
+    @(negedge core_clk);
+    for (int i = 0; i < BURST_INSERTS; i++) begin
+      burst.push_back(new_header(contexts[0], 24'(random_word()), random_word()));
+      push_insert(burst[$], 0);
+    end
+    start = cycle;
+    first_id = next_search_id;
+    searched = 0;
+    turn = 0;
+    stall = 0;
+    search_low = 0;
+    insert_low = 0;
+    while (insert_queue.size() != 0) begin
+      @(negedge core_clk);
+      if (ins_ready !== 1'b1 || srch_ready !== 1'b1)
+        stall++;
+      if (srch_ready !== 1'b1)
+        search_low++;
+      if (ins_ready !== 1'b1)
+        insert_low++;
+      while (accepted_at.size() < BURST_INSERTS - insert_queue.size())
+        accepted_at.push_back(cycle);
+      if (search_queue.size() < 2) begin
+        if (turn == 0 && searched < accepted_at.size() && accepted_at[searched] + 8 <= cycle) begin
+          slice_of[next_search_id] = 3'd0;
+          push_search(search_of(burst[searched], 0, 0));
+          searched++;
+        end else if (turn != 0 && waiting[turn].size() != 0) begin
+          slice_of[next_search_id] = 3'(turn);
+          push_search(search_of(waiting[turn].pop_front(), 0, 0));
+        end
+        turn = (turn + 1) % SLICES;
+      end
+      if (cycle > start + 20000) begin
+        fail("insert burst did not end");
+        abandon();
+      end
+    end
+    $display("insert_burst: %0d inserts to slice 0 in %0d cycles, link stalled %0d cycles (srch_ready low %0d, ins_ready low %0d)",
+             BURST_INSERTS, cycle - start, stall, search_low, insert_low);
+    wait_quiet();
+
+    for (id = first_id; id != next_search_id; id++) begin
+      if (!answered[id] || !slice_of.exists(id))
+        continue;
+      excess = int'(latency_of[id]) - (IDLE_LATENCY + 3 * int'(extra_of[id]));
+      count[slice_of[id]]++;
+      if (excess > longest[slice_of[id]])
+        longest[slice_of[id]] = excess;
+    end
+    line = "";
+    for (int s = 0; s < SLICES; s++)
+      line = {line, $sformatf(" slice %0d %0d cycles (%0d searches)", s, longest[s], count[s])};
+    $display("insert_burst: longest search wait beyond the idle latency:%s", line);
+    $display("FIGURE burst_link_stall_cycles %0d", stall);
+    $display("FIGURE burst_search_wait_cycles %0d", longest[0]);
+    if (longest[0] > PLAN_LONGEST_WAIT)
+      fail($sformatf("a search of slice 0 waited %0d cycles beyond its idle latency, more than the %0d of the plan",
+                     longest[0], PLAN_LONGEST_WAIT));
+
+    // every header left is still found
+    for (int s = 0; s < SLICES; s++) begin
+      @(negedge core_clk);
+      foreach (model.present[s][i])
+        push_search(search_of(model.present[s][i].header, 0, 0));
+      wait_quiet();
+      if (model.occupancy(s) != 0)
+        fail($sformatf("%0d headers of slice %0d were not found after the burst", model.occupancy(s), s));
+    end
+    bench_case = "";
   endtask
 
   // colliding pairs in chosen subtrees of the find-first trees, first at or after the ring head
@@ -1883,8 +2001,12 @@
   // at consecutive cycles. The second search reads its rows at the compare of the first, twelve
   // cycles after it is taken, plus one for each refusal there and, after an ANY_TAG match of the
   // first, one for each refusal at its resolve
-  localparam int COMPARE_REFUSALS = 0;
-  localparam int RESOLVE_REFUSALS = 0;
+  // with the insert priority state set by the three full staging entries, the update engines
+  // are at a read and a write step at the compare of the first search and off their steps at
+  // its resolve, where the second search asks again. A removal of the first search at the
+  // resolve that writes back a side the second reads refuses it once more
+  localparam int COMPARE_REFUSALS = 1;
+  localparam int RESOLVE_REFUSALS = 1;
 
   task automatic compare_refusal(bit first_matches);
     logic [15:0] context_id;
@@ -2252,6 +2374,8 @@
     model.timing_checks = 0;
     $display("latency checks: %0d timed, %0d exact (%0d of them no-match), largest latency %0d", model.timed_checks,
              model.exact_checks, model.exact_misses, model.latency_max);
+    $display("latency checks left to the goal alone, the insert priority state possibly set: %0d",
+             model.relaxed_checks);
 
     for (int s = 0; s < SLICES; s++)
       while (backlog[s].size() != 0) begin
