diff --git a/rtl/umq_pkg.sv b/rtl/umq_pkg.sv
index 0d48a79..83110f5 100644
--- a/rtl/umq_pkg.sv
+++ b/rtl/umq_pkg.sv
@@ -88,7 +88,8 @@ package umq_pkg;
   localparam int STAGING     = 4;
 
   // cfg_ctrl bits
-  localparam int CFG_FLUSH       = 0;
-  localparam int CFG_STOP_INSERT = 1;
+  localparam int CFG_FLUSH           = 0;
+  localparam int CFG_STOP_INSERT     = 1;
+  localparam int CFG_ANY_TAG_EXCLUDE = 2;
 
 endpackage
diff --git a/rtl/umq_registers.sv b/rtl/umq_registers.sv
index e6468b2..9ebdc0d 100644
--- a/rtl/umq_registers.sv
+++ b/rtl/umq_registers.sv
@@ -14,7 +14,7 @@ module umq_registers
   input  logic            table_clearing,
   input  logic            insert_dropped,
   input  logic            search_unknown,
-  output logic [3:0][1:0] cfg_control,
+  output logic [3:0][2:0] cfg_control,
 
   input  logic [3:0][9:0] stat_span,
   input  logic [3:0][9:0] stat_occupancy,
@@ -27,6 +27,7 @@ module umq_registers
   input  logic [3:0]      stat_discard_valid
 );
 
+  logic                  any_tag_exclude;
   logic [3:0][1:0]       slice_ctrl;
   logic [7:0]            error_flags;
   logic [7:0]            error_set;
@@ -42,13 +43,15 @@ module umq_registers
   // control registers
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      miss_strict <= 1'b0;
-      table_copy  <= 1'b0;
-      slice_ctrl  <= '0;
+      miss_strict     <= 1'b0;
+      table_copy      <= 1'b0;
+      any_tag_exclude <= 1'b0;
+      slice_ctrl      <= '0;
     end else if (write) begin
       if (address == 9'h000) begin
-        miss_strict <= wdata[0];
-        table_copy  <= wdata[1];
+        miss_strict     <= wdata[0];
+        table_copy      <= wdata[1];
+        any_tag_exclude <= wdata[2];
       end
       if (address[10:4] == 7'h01) slice_ctrl[address[3:2]] <= wdata[1:0];
     end
@@ -56,8 +59,11 @@ module umq_registers
 
   // one more register stage toward each slice
   always_ff @(posedge core_clk) begin
-    if (!core_reset_n) cfg_control <= '0;
-    else               cfg_control <= slice_ctrl;
+    if (!core_reset_n) begin
+      cfg_control <= '0;
+    end else begin
+      for (int s = 0; s < 4; s++) cfg_control[s] <= {any_tag_exclude, slice_ctrl[s]};
+    end
   end
 
   // sticky errors, write one to clear
@@ -129,7 +135,7 @@ module umq_registers
   always_comb begin
     rdata = '0;
     if (address == 9'h000) begin
-      rdata[1:0] = {table_copy, miss_strict};
+      rdata[2:0] = {any_tag_exclude, table_copy, miss_strict};
     end else if (address == 9'h001) begin
       rdata[0]    = ~table_clearing;
       rdata[7:4]  = stat_ready;
diff --git a/rtl/umq_slice.sv b/rtl/umq_slice.sv
--- a/rtl/umq_slice.sv
+++ b/rtl/umq_slice.sv
@@ -51,6 +51,7 @@
   logic reset_n;
   logic cfg_flush;
   logic cfg_stop_inserts;
+  logic cfg_any_tag_exclude;
 
   umq_reset_sync #(.STAGES(1)) u_reset_stage (
     .clk    (core_clk),
@@ -70,11 +71,13 @@
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
-      cfg_flush        <= 1'b0;
-      cfg_stop_inserts <= 1'b0;
+      cfg_flush           <= 1'b0;
+      cfg_stop_inserts    <= 1'b0;
+      cfg_any_tag_exclude <= 1'b0;
     end else begin
-      cfg_flush        <= cfg_ctrl[CFG_FLUSH];
-      cfg_stop_inserts <= cfg_ctrl[CFG_STOP_INSERT];
+      cfg_flush           <= cfg_ctrl[CFG_FLUSH];
+      cfg_stop_inserts    <= cfg_ctrl[CFG_STOP_INSERT];
+      cfg_any_tag_exclude <= cfg_ctrl[CFG_ANY_TAG_EXCLUDE];
     end
   end
 
@@ -83,7 +86,7 @@
 
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_inputs;
-  assign unused_inputs = ^{cfg_ctrl[7:2], scan_in, test_mode};
+  assign unused_inputs = ^{cfg_ctrl[7:3], scan_in, test_mode};
   /* verilator lint_on UNUSEDSIGNAL */
 
   // control
@@ -121,6 +124,7 @@
   tag_t             issue_tag;
   logic             issue_any_source;
   logic             issue_any_tag;
+  logic             issue_any_tag_exclude;
   logic [ID_W-1:0]  issue_id;
   logic [ROW_W-1:0] issue_source_row;
   logic [ROW_W-1:0] issue_tag_row;
@@ -293,6 +297,7 @@
     .srch_any_source  (srch_any_source),
     .srch_any_tag     (srch_any_tag),
     .srch_id          (srch_id),
+    .any_tag_exclude  (cfg_any_tag_exclude),
     .used             (search_used),
     .issue_valid      (issue_valid),
     .issue_context    (issue_context),
@@ -300,6 +305,7 @@
     .issue_tag        (issue_tag),
     .issue_any_source (issue_any_source),
     .issue_any_tag    (issue_any_tag),
+    .issue_any_tag_exclude (issue_any_tag_exclude),
     .issue_id         (issue_id),
     .issue_source_row (issue_source_row),
     .issue_tag_row    (issue_tag_row),
@@ -338,6 +344,7 @@
     .issue_tag          (issue_tag),
     .issue_any_source   (issue_any_source),
     .issue_any_tag      (issue_any_tag),
+    .issue_any_tag_exclude (issue_any_tag_exclude),
     .issue_id           (issue_id),
     .issue_source_row   (issue_source_row),
     .issue_tag_row      (issue_tag_row),
diff --git a/rtl/umq_slice_search.sv b/rtl/umq_slice_search.sv
index 332cb52..03d14a8 100644
--- a/rtl/umq_slice_search.sv
+++ b/rtl/umq_slice_search.sv
@@ -16,6 +16,7 @@ module umq_slice_search
   input  tag_t              issue_tag,
   input  logic              issue_any_source,
   input  logic              issue_any_tag,
+  input  logic              issue_any_tag_exclude,
   input  logic [ID_W-1:0]   issue_id,
   input  logic [ROW_W-1:0]  issue_source_row,
   input  logic [ROW_W-1:0]  issue_tag_row,
@@ -96,6 +97,7 @@ module umq_slice_search
   context_t          active_context;
   source_t           active_source;
   tag_t              active_tag;
+  logic              active_any_tag_exclude;
   logic [ID_W-1:0]   active_id;
 
   logic              slot_found;
@@ -190,7 +192,8 @@ module umq_slice_search
   assign compare_match  = slot_found
                         & (header_context(compare_header) == active_context)
                         & (active_any_source | (header_source(compare_header) == active_source))
-                        & (active_any_tag | (header_tag(compare_header) == active_tag));
+                        & (active_any_tag | (header_tag(compare_header) == active_tag))
+                        & ~(active_any_tag & active_any_tag_exclude & compare_header[TAG_LSB + TAG_W - 1]);
 
   assign matched = writeback;
 
@@ -232,6 +235,7 @@ module umq_slice_search
       active_tag        <= issue_tag;
       active_any_source <= issue_any_source;
       active_any_tag    <= issue_any_tag;
+      active_any_tag_exclude <= issue_any_tag_exclude;
       active_id         <= issue_id;
       active_source_row <= issue_source_row;
       active_tag_row    <= issue_tag_row;
diff --git a/rtl/umq_slice_search_queue.sv b/rtl/umq_slice_search_queue.sv
--- a/rtl/umq_slice_search_queue.sv
+++ b/rtl/umq_slice_search_queue.sv
@@ -12,6 +12,7 @@
   input  logic             srch_any_source,
   input  logic             srch_any_tag,
   input  logic [ID_W-1:0]  srch_id,
+  input  logic             any_tag_exclude,
 
   output logic [3:0]       used,
 
@@ -21,6 +22,7 @@
   output tag_t             issue_tag,
   output logic             issue_any_source,
   output logic             issue_any_tag,
+  output logic             issue_any_tag_exclude,
   output logic [ID_W-1:0]  issue_id,
   output logic [ROW_W-1:0] issue_source_row,
   output logic [ROW_W-1:0] issue_tag_row,
@@ -40,6 +42,8 @@
 
   search_t    entry [N];
   search_t    head_entry;
+  logic       entry_exclude [N];
+  logic       head_exclude;
   logic       srch_valid_q;
   logic [2:0] head;
   logic [2:0] next_entry;
@@ -65,6 +69,12 @@
     always_ff @(posedge entry_clk) stored <= {srch_context, srch_source, srch_tag, srch_any_source, srch_any_tag, srch_id};
 
     assign entry[e] = stored;
+
+    // the exclude bit that the search was accepted with, in a register of its own beside
+    // the entry, so that the entry's own registers keep their bits
+    logic stored_exclude;
+    always_ff @(posedge entry_clk) stored_exclude <= any_tag_exclude;
+    assign entry_exclude[e] = stored_exclude;
   end
 
   // pointers
@@ -90,12 +100,18 @@
     for (int e = 0; e < N; e++) if (head == 3'(e)) head_entry = entry[e];
   end
 
+  always_comb begin
+    head_exclude = 1'b0;
+    for (int e = 0; e < N; e++) if (head == 3'(e)) head_exclude = entry_exclude[e];
+  end
+
   assign issue_valid      = used != '0;
   assign issue_context    = head_entry.context_id;
   assign issue_source     = head_entry.source;
   assign issue_tag        = head_entry.tag;
   assign issue_any_source = head_entry.any_source;
   assign issue_any_tag    = head_entry.any_tag;
+  assign issue_any_tag_exclude = head_exclude;
   assign issue_id         = head_entry.id;
   assign issue_source_row = hash6_source(head_entry.context_id, head_entry.source);
   assign issue_tag_row    = hash6_tag(head_entry.context_id, head_entry.tag);
diff --git a/rtl/umq_top.sv b/rtl/umq_top.sv
index 7beeda5..fee2a76 100644
--- a/rtl/umq_top.sv
+++ b/rtl/umq_top.sv
@@ -87,7 +87,7 @@ module umq_top
   logic [3:0][15:0]      slice_resp_id;
   logic [3:0][1:0]       slice_resp_status;
   logic [3:0][127:0]     slice_resp_header;
-  logic [3:0][1:0]       cfg_control;
+  logic [3:0][2:0]       cfg_control;
   logic [3:0][3:0]       stat_ins_free;
   logic [3:0][3:0]       stat_srch_free;
   logic [3:0][9:0]       stat_span;
@@ -265,7 +265,7 @@ module umq_top
     .resp_id            (slice_resp_id[0]),
     .resp_status        (slice_resp_status[0]),
     .resp_header        (slice_resp_header[0]),
-    .cfg_ctrl           ({6'b000000, cfg_control[0]}),
+    .cfg_ctrl           ({5'b00000, cfg_control[0]}),
     .stat_ins_free      (stat_ins_free[0]),
     .stat_srch_free     (stat_srch_free[0]),
     .stat_span          (stat_span[0]),
@@ -300,7 +300,7 @@ module umq_top
     .resp_id            (slice_resp_id[1]),
     .resp_status        (slice_resp_status[1]),
     .resp_header        (slice_resp_header[1]),
-    .cfg_ctrl           ({6'b000000, cfg_control[1]}),
+    .cfg_ctrl           ({5'b00000, cfg_control[1]}),
     .stat_ins_free      (stat_ins_free[1]),
     .stat_srch_free     (stat_srch_free[1]),
     .stat_span          (stat_span[1]),
@@ -335,7 +335,7 @@ module umq_top
     .resp_id            (slice_resp_id[2]),
     .resp_status        (slice_resp_status[2]),
     .resp_header        (slice_resp_header[2]),
-    .cfg_ctrl           ({6'b000000, cfg_control[2]}),
+    .cfg_ctrl           ({5'b00000, cfg_control[2]}),
     .stat_ins_free      (stat_ins_free[2]),
     .stat_srch_free     (stat_srch_free[2]),
     .stat_span          (stat_span[2]),
@@ -370,7 +370,7 @@ module umq_top
     .resp_id            (slice_resp_id[3]),
     .resp_status        (slice_resp_status[3]),
     .resp_header        (slice_resp_header[3]),
-    .cfg_ctrl           ({6'b000000, cfg_control[3]}),
+    .cfg_ctrl           ({5'b00000, cfg_control[3]}),
     .stat_ins_free      (stat_ins_free[3]),
     .stat_srch_free     (stat_srch_free[3]),
     .stat_span          (stat_span[3]),
diff -ruN a/tb/umq_model_pkg.sv b/tb/umq_model_pkg.sv
--- a/tb/umq_model_pkg.sv	2026-12-21 18:26:48.883983000 +0000
+++ b/tb/umq_model_pkg.sv	2026-12-21 18:26:48.890924189 +0000
@@ -143,10 +143,10 @@
 
     logic [63:0] table_word [256];
     logic [31:0] held_low;
-    logic [1:0] control;
+    logic [2:0] control;
     logic [1:0] slice_control [SLICES];
     bit control_pending;
-    logic [1:0] control_next;
+    logic [2:0] control_next;
     bit slice_pending [SLICES];
     logic [1:0] slice_next [SLICES];
     longint flush_cycle [SLICES];
@@ -160,6 +160,12 @@
     logic error_unknown;
     logic [3:0] ring_full_may;
 
+    // eco b any-tag exclusion, captured per search: 0 or 1, or 2 where either value is allowed
+    bit any_tag_exclude;
+    longint control_address_cycle;
+    logic [1:0] exclusion_of [logic [15:0]];
+    int unsigned capture_counts [3];
+
     entry_t present [SLICES][$];
     record_t pending [SLICES][$];
     record_t pending_unknown [$];
@@ -303,6 +309,44 @@
       return present[s].size();
     endfunction
 
+    function bit admits(search_t request, logic [127:0] header, bit exclude);
+      return header_matches(request, header) && !(exclude && request.any_tag && header[103]);
+    endfunction
+
+    // W is the sixth or seventh core_clk edge after the fab_clk edge of the address phase, and a
+    // search accepted at W + 1 or later takes the new value
+    function logic [1:0] captured_exclusion();
+      longint offset;
+      if (!control_pending || control_next[2] == control[2])
+        return {1'b0, control[2]};
+      offset = cycle - control_address_cycle;
+      if (offset <= 6) begin
+        capture_counts[0]++;
+        return {1'b0, control[2]};
+      end
+      if (offset >= 8) begin
+        capture_counts[1]++;
+        return {1'b0, control_next[2]};
+      end
+      capture_counts[2]++;
+      return 2'd2;
+    endfunction
+
+    // the answer as the search would give it with the bit captured as exclude
+    function bit answer_fits(record_t record, int target, logic [1:0] status, logic [127:0] header, bit exclude);
+      int oldest_index;
+      oldest_index = -1;
+      for (int i = 0; i < present[target].size(); i++)
+        if (oldest_index < 0 && admits(record.request, present[target][i].header, exclude) &&
+            present[target][i].accept_cycle + VISIBLE_AFTER <= record.accept_cycle)
+          oldest_index = i;
+      if (status == STATUS_MISS)
+        return oldest_index < 0;
+      if (!admits(record.request, header, exclude))
+        return 0;
+      return oldest_index < 0 || present[target][oldest_index].header == header;
+    endfunction
+
     // span once the head has passed every freed slot
     function int settled_span(int s);
       if (present[s].size() == 0)
@@ -368,6 +412,7 @@
       record.others = '0;
       record.timed = timing_checks;
       record.in_window = figure_window;
+      exclusion_of[request.id] = captured_exclusion();
       if (target == UNKNOWN) begin
         record.ahead = '0;
         unknown_count++;
@@ -413,6 +458,7 @@
       int bound;
       int expected;
       bit must_see;
+      logic [1:0] exclude;
       record_t record;
 
       responses++;
@@ -451,12 +497,15 @@
                        target, id, pending[target][0].request.id));
       record = pending[target][position];
       pending[target].delete(position);
+      exclude = exclusion_of.exists(id) ? exclusion_of[id] : 2'd0;
+      if (exclude == 2'd2)
+        exclude = 2'(answer_fits(record, target, status, header, 1));
 
       // oldest matching header and the header returned
       oldest_index = -1;
       chosen = -1;
       for (int i = 0; i < present[target].size(); i++) begin
-        if (oldest_index < 0 && header_matches(record.request, present[target][i].header))
+        if (oldest_index < 0 && admits(record.request, present[target][i].header, exclude[0]))
           oldest_index = i;
         if (status == STATUS_MATCH && chosen < 0 && present[target][i].header == header)
           chosen = i;
@@ -470,7 +519,7 @@
           fail($sformatf("cycle %0d search %h (slice %0d) returned %s, which is not present in the slice", cycle,
                          id, target, header_text(header)));
         end else begin
-          if (!header_matches(record.request, header))
+          if (!admits(record.request, header, exclude[0]))
             fail($sformatf("cycle %0d search %h returned %s, which does not match ctx %h src %h%s tag %h%s", cycle,
                            id, header_text(header), record.request.context_id, record.request.source,
                            record.request.any_source ? "(any)" : "", record.request.tag,
@@ -582,7 +631,8 @@
     function void write_started(logic [11:0] address, logic [31:0] data);
       if (address == 12'h000) begin
         control_pending = 1;
-        control_next = data[1:0];
+        control_next = {data[2] & any_tag_exclude, data[1:0]};
+        control_address_cycle = cycle;
       end else if (address >= 12'h010 && address <= 12'h01c) begin
         slice_pending[address[3:2]] = 1;
         slice_next[address[3:2]] = data[1:0];
@@ -602,7 +652,7 @@
       int index;
       write_dropped(address);
       if (address == 12'h000) begin
-        control = data[1:0];
+        control = {data[2] & any_tag_exclude, data[1:0]};
       end else if (address == 12'h008) begin
         if (data[0])
           error_drop = 0;
@@ -628,7 +678,7 @@
       int index;
       value = '0;
       if (address == 12'h000) begin
-        value = {30'b0, control};
+        value = {29'b0, control};
       end else if (address == 12'h004) begin
         value[0] = 1'b1;
         for (int s = 0; s < SLICES; s++) begin
diff -ruN a/tb/umq_slice_tb.sv b/tb/umq_slice_tb.sv
--- a/tb/umq_slice_tb.sv	2026-12-21 18:26:48.884082559 +0000
+++ b/tb/umq_slice_tb.sv	2026-12-21 18:26:48.891024119 +0000
@@ -33,6 +33,7 @@
 
   // control, status and test pins
   logic [7:0] cfg_ctrl = '0;
+  bit exclude_pin = 0;
   logic [3:0] stat_ins_free;
   logic [3:0] stat_srch_free;
   logic [9:0] stat_span;
@@ -134,6 +135,7 @@
     logic any_tag;
     int edge_taken;
     bit quiet;
+    bit exclude;
   } search_t;
 
   typedef struct {
@@ -161,7 +163,8 @@
   function automatic bit key_matches(search_t request, logic [127:0] header);
     return header_context(header) == request.context_id &&
            (request.any_source || header_source(header) == request.source) &&
-           (request.any_tag || header_tag(header) == request.tag);
+           (request.any_tag || header_tag(header) == request.tag) &&
+           !(request.exclude && request.any_tag && header[103]);
   endfunction
 
   // a header whose rows are the rows that the search reads
@@ -348,13 +351,17 @@
       if (srch_valid) begin
         waiting.push_back('{id: srch_id, context_id: srch_context, source: srch_source, tag: srch_tag,
                             any_source: srch_any_source, any_tag: srch_any_tag, edge_taken: cycle,
-                            quiet: waiting.size() == 0 && resp_valid !== 1'b1 && cycle - last_activity > 10});
+                            quiet: waiting.size() == 0 && resp_valid !== 1'b1 && cycle - last_activity > 10,
+                            exclude: exclude_pin});
         searches_taken++;
         last_activity = cycle;
       end
     end else if (ins_valid || srch_valid) begin
       fail("transfer offered before the bitmap clear ended");
     end
+
+    // the pin register of cfg_ctrl[2], which a search takes into its queue entry
+    exclude_pin = rst_n && cfg_ctrl[CFG_ANY_TAG_EXCLUDE];
   end
 
   // stimulus
@@ -805,6 +812,128 @@
                      answer_text(double_id), plain, plain + 3));
   endtask
 
+  // ANY_TAG exclusion with cfg_ctrl[2] set, from an empty ring
+  task automatic exclusion_phase();
+    logic [15:0] context_id;
+    logic [23:0] wild_source;
+    logic [31:0] wild_tag;
+    logic [23:0] other_source;
+    logic [31:0] other_tag;
+    logic [127:0] x_header;
+    logic [127:0] y_header;
+    logic [127:0] pairs [2][$];
+    logic [15:0] search_id;
+    logic [15:0] first_id;
+    int y_edge;
+    int search_edge;
+    int taken [$];
+
+    // E-3: X and Y wait for their bitmap updates behind wildcard removals, as in pending_pair
+    context_id = contexts[0];
+    wild_source = sources[0][2];
+    wild_tag = tags[0][2];
+    other_source = sources[0][0] ^ 24'h2000;
+    other_tag = tags[0][0] ^ 32'h2000;
+    x_header = make_header(context_id, sources[0][0], 32'h8000_0001);
+    y_header = make_header(context_id, sources[0][0], 32'h0000_0001);
+    cfg_ctrl[CFG_ANY_TAG_EXCLUDE] = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      insert_one(make_header(context_id, wild_source, wild_tag));
+      insert_one(make_header(context_id, other_source, other_tag));
+    end
+    idle(20);
+    for (int step = 0; step <= 11 + VISIBLE_AFTER; step++) begin
+      ins_valid = 1'b0;
+      srch_valid = 1'b0;
+      if (step < 4) offer_search(context_id, 24'h0, wild_tag, 1, 0);
+      else if (step < 10) offer_insert(make_header(context_id, other_source, other_tag));
+      else if (step == 10) offer_insert(x_header);
+      else if (step == 11) offer_insert(y_header);
+      if (step == 11 + VISIBLE_AFTER) begin
+        search_id = next_id;
+        offer_search(context_id, sources[0][0], 32'h0, 0, 1);
+      end
+      edges(1);
+      if (step == 11) y_edge = cycle;
+      if (step == 11 + VISIBLE_AFTER) search_edge = cycle;
+    end
+    idle(0);
+    drain();
+    $display("case exclusion_pending: Y taken at %0d, search %s", y_edge, answer_text(search_id));
+    if (search_edge - y_edge < VISIBLE_AFTER || !answered_with(search_id, y_header))
+      fail($sformatf("case exclusion_pending: search %s, expected a match on Y %h", answer_text(search_id), y_header));
+
+    // a specific tag with bit 31 still matches, and a walk over excluded headers only
+    search_id = next_id;
+    search_one(context_id, sources[0][0], 32'h0, 0, 1);
+    drain();
+    if (!answers.exists(search_id) || answers[search_id].status != STATUS_NOMATCH)
+      fail($sformatf("case exclusion_walk: %s, expected no match", answer_text(search_id)));
+    search_id = next_id;
+    search_one(context_id, sources[0][0], 32'h8000_0001, 0, 0);
+    drain();
+    if (!answered_with(search_id, x_header))
+      fail($sformatf("case exclusion_tag31: %s, expected X %h", answer_text(search_id), x_header));
+    flush_phase();
+    for (int i = 0; i < 4; i++)
+      insert_one(make_header(contexts[1], sources[1][0], 32'h8000_0010 + 32'(i)));
+    idle(20);
+    search_id = next_id;
+    search_one(contexts[1], sources[1][0], 32'h0, 0, 1);
+    drain();
+    $display("case exclusion_walk: four excluded headers, %s", answer_text(search_id));
+    if (!answers.exists(search_id) || answers[search_id].status != STATUS_NOMATCH ||
+        load_edges(search_id) != IDLE_LOAD_EDGES + 3 * 3)
+      fail($sformatf("case exclusion_walk: %s, expected no match after %0d edges", answer_text(search_id),
+                     IDLE_LOAD_EDGES + 9));
+
+    // E-4: both wildcards, the only candidate a staged excluded header
+    for (int d = 1; d <= 5; d++) begin
+      flush_phase();
+      idle(16);
+      insert_one(make_header(contexts[3], sources[3][0], 32'h8000_0000 | random_word()));
+      idle(d - 1);
+      search_id = next_id;
+      search_one(contexts[3], 24'h0, 32'h0, 1, 1);
+      drain();
+      $display("case exclusion_staged: search %0d edges after X, %s", d, answer_text(search_id));
+      if (!answers.exists(search_id) || answers[search_id].status != STATUS_NOMATCH ||
+          load_edges(search_id) != IDLE_LOAD_EDGES)
+        fail($sformatf("case exclusion_staged: %s, expected no match after %0d edges", answer_text(search_id),
+                       IDLE_LOAD_EDGES));
+    end
+
+    // the bit cleared while searches are queued behind a long walk and one of them walks. The
+    // pin register takes the new value at the edge after the drive, and a search taken at that
+    // edge still keeps the old one
+    flush_phase();
+    for (int i = 0; i < 40; i++)
+      insert_one(make_header(contexts[1], 24'(random_word()), random_word()));
+    for (int i = 0; i < 8; i++) begin
+      pairs[0].push_back(make_header(contexts[2], 24'h00_4400 + 24'(i), 32'h8000_0000 | random_word()));
+      pairs[1].push_back(make_header(contexts[2], 24'h00_4400 + 24'(i), random_word() & 32'h7fff_ffff));
+      insert_one(pairs[0][i]);
+      insert_one(pairs[1][i]);
+    end
+    idle(20);
+    first_id = next_id;
+    for (int i = 0; i < 8; i++) begin
+      if (i == 0) offer_search(contexts[2], 24'h0, 32'h0, 1, 1);
+      else offer_search(contexts[2], header_source(pairs[0][i]), 32'h0, 0, 1);
+      edges(1);
+      taken.push_back(cycle);
+      if (i == 5) cfg_ctrl[CFG_ANY_TAG_EXCLUDE] = 1'b0;
+    end
+    idle(0);
+    drain();
+    for (int i = 0; i < 8; i++) begin
+      $display("case exclusion_write: search %0d %s", i, answer_text(first_id + 16'(i)));
+      if (!answered_with(first_id + 16'(i), pairs[i <= 6 ? 1 : 0][i]))
+        fail($sformatf("case exclusion_write: search %0d taken %0d edges after the drive, %s, expected %s", i,
+                       taken[i] - taken[5], answer_text(first_id + 16'(i)), i <= 6 ? "Y" : "X"));
+    end
+  endtask
+
   // the PM-1 schedule of the Models document, section Counterexamples, with the spacing of the top's
   // acceptance edges kept at the slice pins
   task automatic pm1_phase();
@@ -893,6 +1022,10 @@
     check_rest();
     drain();
 
+    flush_phase();
+    exclusion_phase();
+    check_rest();
+
     // directed cases, each from an empty ring
     flush_phase();
     pending_pair_phase();
diff -ruN a/tb/umq_tb.sv b/tb/umq_tb.sv
--- a/tb/umq_tb.sv	2026-12-21 18:26:48.884174593 +0000
+++ b/tb/umq_tb.sv	2026-12-21 18:26:48.891116425 +0000
@@ -2282,7 +2282,7 @@
 
     // control and unmapped registers
     ahb_write(12'h000, 32'hffff_ffff);
-    ahb_expect(12'h000, 32'h0000_0003);
+    ahb_expect(12'h000, 32'h0000_0007);
     ahb_write(12'h000, 32'h0000_0000);
     for (int i = 0; i < 8; i++)
       ahb_write(unmapped_address(i), 32'hffff_ffff);
@@ -2419,6 +2419,176 @@
     wait_quiet();
     ahb_write(12'h000, 32'h0);
     check_registers(8'h90);
+    any_tag_exclusion();
+  endtask
+
+  function automatic bit holds(logic [127:0] header);
+    int s;
+    s = int'(hash2(header_context(header)));
+    foreach (model.present[s][i])
+      if (model.present[s][i].header == header)
+        return 1;
+    return 0;
+  endfunction
+
+  // answers with CTRL[2] set and a write of the bit during traffic
+  task automatic any_tag_exclusion();
+    logic [15:0] context_id;
+    logic [15:0] filler_context;
+    logic [15:0] stream_contexts [$];
+    logic [127:0] excluded [$];
+    logic [127:0] eligible [$];
+    logic [127:0] walk [$];
+    logic [15:0] id;
+    int counted [3];
+
+    bench_case = "exclusion_register";
+    ahb_expect(12'h000, 32'h0);
+    ahb_write(12'h000, 32'h4);
+    ahb_expect(12'h000, 32'h4);
+    ahb_write(12'h000, 32'h5);
+    ahb_expect(12'h000, 32'h5);
+    ahb_write(12'h000, 32'h4);
+    check_registers();
+
+    // older X with tag bit 31 and younger Y, one context and source
+    bench_case = "exclusion_directed";
+    model.timing_checks = 1;
+    context_id = hashed_context(2, 5);
+    excluded.push_back(new_header(context_id, 24'h00_7a7a, 32'h8000_0001));
+    eligible.push_back(new_header(context_id, 24'h00_7a7a, 32'h0000_0001));
+    excluded.push_back(new_header(context_id, 24'h00_7b7b, 32'h8000_0002));
+    eligible.push_back(new_header(context_id, 24'h00_7c7c, 32'h0000_0002));
+    @(negedge core_clk);
+    foreach (excluded[i]) begin
+      push_insert(excluded[i], 0);
+      push_insert(eligible[i], 0);
+    end
+    wait_inserts_sent();
+    core_cycles(8);
+    id = next_search_id;
+    search_isolated(search_of(eligible[0], 0, 1));
+    if (status_of[id] != STATUS_MATCH || holds(eligible[0]) || !holds(excluded[0]))
+      fail($sformatf("ANY_TAG search %h answered status %0d, expected Y %s past X %s", id, status_of[id],
+                     header_text(eligible[0]), header_text(excluded[0])));
+    id = next_search_id;
+    search_isolated(search_of(eligible[0], 0, 1));
+    if (status_of[id] != STATUS_MISS)
+      fail($sformatf("ANY_TAG search %h with only X left answered status %0d, expected no match", id, status_of[id]));
+    id = next_search_id;
+    search_isolated(search_of(excluded[0], 0, 0));
+    if (status_of[id] != STATUS_MATCH || holds(excluded[0]))
+      fail($sformatf("search %h for tag %h answered status %0d, expected a match on X", id,
+                     header_tag(excluded[0]), status_of[id]));
+    id = next_search_id;
+    search_isolated(search_of(excluded[1], 1, 1));
+    if (status_of[id] != STATUS_MATCH || holds(eligible[1]) || !holds(excluded[1]))
+      fail($sformatf("ANY_SOURCE and ANY_TAG search %h answered status %0d, expected %s past %s", id, status_of[id],
+                     header_text(eligible[1]), header_text(excluded[1])));
+    id = next_search_id;
+    search_isolated(search_of(excluded[1], 1, 1));
+    if (status_of[id] != STATUS_MISS)
+      fail($sformatf("ANY_SOURCE and ANY_TAG search %h with only X left answered status %0d", id, status_of[id]));
+
+    // a walk over excluded headers only, then the same search with the bit clear
+    @(negedge core_clk);
+    for (int i = 0; i < 4; i++) begin
+      walk.push_back(new_header(context_id, 24'h00_7d7d, 32'h8000_0100 + 32'(i)));
+      push_insert(walk[$], 0);
+    end
+    wait_inserts_sent();
+    core_cycles(8);
+    id = next_search_id;
+    search_isolated(search_of(walk[0], 0, 1));
+    if (status_of[id] != STATUS_MISS || extra_of[id] < 4 ||
+        latency_of[id] != IDLE_LATENCY + 3 * (int'(extra_of[id]) - 1))
+      fail($sformatf("walk over excluded headers: search %h status %0d after %0d cycles, expected no match after %0d for %0d rejected",
+                     id, status_of[id], latency_of[id], IDLE_LATENCY + 3 * (int'(extra_of[id]) - 1), extra_of[id]));
+    ahb_write(12'h000, 32'h0);
+    id = next_search_id;
+    search_isolated(search_of(walk[0], 0, 1));
+    if (status_of[id] != STATUS_MATCH || holds(walk[0]))
+      fail($sformatf("ANY_TAG search %h with CTRL[2] clear answered status %0d, expected the oldest %s", id,
+                     status_of[id], header_text(walk[0])));
+    search_isolated(search_of(excluded[1], 1, 1));
+    for (int i = 1; i < 4; i++)
+      search_isolated(search_of(walk[i], 0, 0));
+    model.timing_checks = 0;
+
+    // the bit set while ANY_TAG searches are queued behind a long walk, and one of them walking
+    bench_case = "exclusion_queued";
+    wait_quiet();
+    excluded.delete();
+    eligible.delete();
+    stream_contexts.delete();
+    filler_context = hashed_context(3, 6);
+    @(negedge core_clk);
+    for (int i = 0; i < 60; i++)
+      push_insert(new_header(filler_context, 24'(random_word()), random_word()), 0);
+    for (int i = 0; i < 7; i++) begin
+      stream_contexts.push_back(hashed_context(3, 8 + i));
+      excluded.push_back(new_header(stream_contexts[i], 24'h00_6e00 + 24'(i), 32'h8000_0000 | random_word()));
+      eligible.push_back(new_header(stream_contexts[i], 24'h00_6e00 + 24'(i), random_word() & 32'h7fff_ffff));
+      push_insert(excluded[i], 0);
+      push_insert(eligible[i], 0);
+    end
+    wait_quiet();
+    @(negedge core_clk);
+    push_search(search_of(excluded[0], 1, 1));
+    for (int i = 1; i < 7; i++)
+      push_search(search_of(excluded[i], 0, 1));
+    while (search_queue.size() != 0)
+      @(negedge core_clk);
+    ahb_write(12'h000, 32'h4);
+    if (model.busy() == 0)
+      fail("the queued searches were answered before the write of CTRL[2] ended");
+    wait_quiet();
+    foreach (excluded[i])
+      if (holds(excluded[i]) || !holds(eligible[i]))
+        fail($sformatf("search %0d accepted before the write of CTRL[2] passed over %s", i, header_text(excluded[i])));
+    for (int i = 0; i < 7; i++)
+      push_search(search_of(eligible[i], 0, 0));
+    push_search(search_of(excluded[0], 1, 1));
+    wait_quiet();
+
+    // a write of the bit during a stream of ANY_TAG searches, one a cycle round robin over the
+    // slices, each for its own context holding X and then Y
+    bench_case = "exclusion_stream";
+    counted = model.capture_counts;
+    for (int round = 0; round < 2; round++) begin
+      wait_quiet();
+      excluded.delete();
+      eligible.delete();
+      stream_contexts.delete();
+      @(negedge core_clk);
+      for (int i = 0; i < 40; i++) begin
+        stream_contexts.push_back(hashed_context(i % SLICES, 20 + i / SLICES + 10 * round));
+        excluded.push_back(new_header(stream_contexts[i], 24'h00_5d00 + 24'(i), 32'h8000_0000 | random_word()));
+        eligible.push_back(new_header(stream_contexts[i], 24'h00_5d00 + 24'(i), random_word() & 32'h7fff_ffff));
+        push_insert(excluded[i], 0);
+        push_insert(eligible[i], 0);
+      end
+      wait_quiet();
+      @(negedge core_clk);
+      foreach (excluded[i])
+        push_search(search_of(excluded[i], 0, 1), cycle + longint'(i));
+      core_cycles(4);
+      ahb_write(12'h000, round == 0 ? 32'h0 : 32'h4);
+      wait_quiet();
+      foreach (excluded[i]) begin
+        push_search(search_of(excluded[i], 0, 0));
+        push_search(search_of(eligible[i], 0, 0));
+      end
+      wait_quiet();
+    end
+    $display("exclusion_stream: searches taking the old value %0d, the new value %0d, either %0d",
+             model.capture_counts[0] - counted[0], model.capture_counts[1] - counted[1],
+             model.capture_counts[2] - counted[2]);
+    if (model.capture_counts[0] == counted[0] || model.capture_counts[1] == counted[1])
+      fail("the stream did not span the write of CTRL[2]");
+    ahb_write(12'h000, 32'h0);
+    check_registers();
+    bench_case = "";
   endtask
 
   // unknown contexts with MISS_STRICT set
@@ -2680,6 +2850,40 @@
     @(negedge core_clk);
     push_insert(new_header(hashed_context(2, 0), 24'h00_5151, 32'h0000_5151), 1);
     wait_quiet();
+
+    // CTRL[2] in the first access after each reset
+    bench_case = "exclusion_reset";
+    ahb_write(12'h000, 32'h4);
+    @(negedge fab_clk);
+    #(period_ns * 0.3);
+    fab_rst_n = 1'b0;
+    @(posedge fab_clk);
+    @(negedge fab_clk);
+    first_tag = ahb_issue(1'b0, 12'h000, '0);
+    @(posedge fab_clk);
+    #(period_ns * 0.5);
+    fab_rst_n = 1'b1;
+    ahb_wait(first_tag);
+    if (ahb_state[first_tag] != 1 || ahb_error[first_tag] || ahb_address_cycle[first_tag] != fab_reset_end + 1 ||
+        ahb_rdata[first_tag] !== 32'h4)
+      fail($sformatf("first access after a fab reset: state %0d error %b, %0d edges after the reset, read %h, expected 4",
+                     ahb_state[first_tag], ahb_error[first_tag], ahb_address_cycle[first_tag] - fab_reset_end,
+                     ahb_rdata[first_tag]));
+    @(posedge fab_clk);
+    #(period_ns * 0.2);
+    core_rst_n = 1'b0;
+    #(period_ns * 3.0);
+    core_rst_n = 1'b1;
+    repeat (2) @(posedge core_clk);
+    #(period_ns * 0.1);
+    first_tag = ahb_issue(1'b0, 12'h000, '0);
+    ahb_wait(first_tag);
+    if (ahb_state[first_tag] != 1 || ahb_error[first_tag] || ahb_rdata[first_tag] !== 32'h0)
+      fail($sformatf("first access after a core reset: state %0d error %b, read %h, expected 0",
+                     ahb_state[first_tag], ahb_error[first_tag], ahb_rdata[first_tag]));
+    bench_case = "";
+    wait_link_ready();
+    wait_quiet();
     check_registers(int'(set));
   endtask
 
@@ -2807,6 +3011,8 @@
     check_registers();
   endtask
 
+  initial model.any_tag_exclude = 1;
+
   // watchdog
   initial begin
     #(period_ns * 120000.0);
