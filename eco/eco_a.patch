diff --git a/rtl/umq_slice.sv b/rtl/umq_slice.sv
index 83373f6..da03aee 100644
--- a/rtl/umq_slice.sv
+++ b/rtl/umq_slice.sv
@@ -88,6 +88,7 @@ module umq_slice
   // insert queue
   logic             allocate;
   logic [3:0]       insert_used;
+  logic [2:0]       update_backlog;
   logic [1:0]       offer;
   logic [1:0][2:0]       offer_entry;
   logic [1:0][INDEX_BITS-1:0] offer_index;
@@ -245,6 +246,7 @@ module umq_slice
     .tail             (tail),
     .allocate         (allocate),
     .used             (insert_used),
+    .update_backlog   (update_backlog),
     .offer            (offer),
     .offer_entry      (offer_entry),
     .offer_index      (offer_index),
@@ -406,7 +408,10 @@ module umq_slice
   );
 
   umq_slice_bitmap_arbiter u_arbiter (
+    .clk             (core_clk),
+    .reset_n         (reset_n),
     .clearing        (clearing),
+    .update_backlog  (update_backlog),
     .search_request  (search_request),
     .search_source   (search_source),
     .search_tag      (search_tag),
diff --git a/rtl/umq_slice_bitmap_arbiter.sv b/rtl/umq_slice_bitmap_arbiter.sv
index 9157016..ed4da46 100644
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
@@ -18,17 +21,33 @@ module umq_slice_bitmap_arbiter (
   output logic [1:0] update_grant
 );
 
-  // ranks: searches, then removals (write-backs), then the update engines
-  always_comb begin
-    search_grant = search_request & ~clearing;
+  logic       insert_priority;
+  logic [1:0] update_open;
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
+  always_comb begin
     for (int h = 0; h < 2; h++) begin
-      removal_grant[h] = removal_request[h] & ~clearing
-                       & ~(search_grant & ((search_source & removal_source) | (search_tag & removal_tag)));
+      removal_grant[h]  = removal_request[h] & ~clearing;
+      update_open[h]    = update_request[h] & ~clearing
+                        & ~(removal_grant[h] & ((removal_source & update_source[h]) | (removal_tag & update_tag[h])));
+      search_removal[h] = removal_grant[h] & ((search_source & removal_source) | (search_tag & removal_tag));
+      search_update[h]  = (search_source & update_source[h]) | (search_tag & update_tag[h]);
+    end
+
+    search_grant = search_request & ~clearing & ~|search_removal
+                 & ~(insert_priority & |(update_open & search_update));
 
-      update_grant[h] = update_request[h] & ~clearing
-                      & ~(search_grant & ((search_source & update_source[h]) | (search_tag & update_tag[h])))
-                      & ~(removal_grant[h] & ((removal_source & update_source[h]) | (removal_tag & update_tag[h])));
+    for (int h = 0; h < 2; h++) begin
+      update_grant[h] = update_open[h] & ~(~insert_priority & search_grant & search_update[h]);
     end
   end
 
diff --git a/rtl/umq_slice_insert_queue.sv b/rtl/umq_slice_insert_queue.sv
index c09a3d2..2de0c99 100644
--- a/rtl/umq_slice_insert_queue.sv
+++ b/rtl/umq_slice_insert_queue.sv
@@ -17,6 +17,7 @@ module umq_slice_insert_queue
   input  logic [SLOT_BITS-1:0]      tail,
   output logic                   allocate,
   output logic [3:0]             used,
+  output logic [2:0]             update_backlog,
 
   output logic [1:0]             offer,
   output logic [1:0][2:0]             offer_entry,
@@ -143,6 +144,9 @@ module umq_slice_insert_queue
   end
 
   assign retire = allocated[oldest] & ~bitmap_pending[oldest] & ~pool_pending[oldest];
+
+  // staging entries still waiting for their bitmap update
+  assign update_backlog = 3'($countones(staging & bitmap_pending));
   assign cancel = release_slot ? hit : '0;
 
   // update engine offers; an entry cancelled in this cycle is not offered
diff --git a/rtl/umq_slice_search.sv b/rtl/umq_slice_search.sv
index 332cb52..9da705c 100644
--- a/rtl/umq_slice_search.sv
+++ b/rtl/umq_slice_search.sv
@@ -105,6 +105,7 @@ module umq_slice_search
   logic              use_bypass;
   header_t           bypass_header;
   logic              next_loading;
+  logic              refused;
   logic              result_wait;
 
   logic              decision_match;
@@ -127,8 +128,10 @@ module umq_slice_search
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
 
@@ -207,6 +210,7 @@ module umq_slice_search
     if (!reset_n) begin
       state        <= SEARCH_IDLE;
       next_loading <= 1'b0;
+      refused      <= 1'b0;
       result_wait  <= 1'b0;
     end else begin
       case (state)
@@ -217,9 +221,11 @@ module umq_slice_search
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
