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
index 83373f6..5045848 100644
--- a/rtl/umq_slice.sv
+++ b/rtl/umq_slice.sv
@@ -51,6 +51,7 @@ module umq_slice
   logic reset_n;
   logic cfg_flush;
   logic cfg_stop_inserts;
+  logic cfg_any_tag_exclude;
 
   always_ff @(posedge core_clk) reset_n <= rst_n;
 
@@ -63,11 +64,13 @@ module umq_slice
 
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
 
@@ -76,7 +79,7 @@ module umq_slice
 
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_inputs;
-  assign unused_inputs = ^{cfg_ctrl[7:2], scan_in, test_mode};
+  assign unused_inputs = ^{cfg_ctrl[7:3], scan_in, test_mode};
   /* verilator lint_on UNUSEDSIGNAL */
 
   // control
@@ -113,6 +116,7 @@ module umq_slice
   tag_t             issue_tag;
   logic             issue_any_source;
   logic             issue_any_tag;
+  logic             issue_any_tag_exclude;
   logic [ID_W-1:0]  issue_id;
   logic [ROW_W-1:0] issue_source_row;
   logic [ROW_W-1:0] issue_tag_row;
@@ -283,6 +287,7 @@ module umq_slice
     .srch_any_source  (srch_any_source),
     .srch_any_tag     (srch_any_tag),
     .srch_id          (srch_id),
+    .any_tag_exclude  (cfg_any_tag_exclude),
     .used             (search_used),
     .issue_valid      (issue_valid),
     .issue_context    (issue_context),
@@ -290,6 +295,7 @@ module umq_slice
     .issue_tag        (issue_tag),
     .issue_any_source (issue_any_source),
     .issue_any_tag    (issue_any_tag),
+    .issue_any_tag_exclude (issue_any_tag_exclude),
     .issue_id         (issue_id),
     .issue_source_row (issue_source_row),
     .issue_tag_row    (issue_tag_row),
@@ -328,6 +334,7 @@ module umq_slice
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
index c7add30..63cae8c 100644
--- a/rtl/umq_slice_search_queue.sv
+++ b/rtl/umq_slice_search_queue.sv
@@ -12,6 +12,7 @@ module umq_slice_search_queue
   input  logic             srch_any_source,
   input  logic             srch_any_tag,
   input  logic [ID_W-1:0]  srch_id,
+  input  logic             any_tag_exclude,
 
   output logic [3:0]       used,
 
@@ -21,6 +22,7 @@ module umq_slice_search_queue
   output tag_t             issue_tag,
   output logic             issue_any_source,
   output logic             issue_any_tag,
+  output logic             issue_any_tag_exclude,
   output logic [ID_W-1:0]  issue_id,
   output logic [ROW_W-1:0] issue_source_row,
   output logic [ROW_W-1:0] issue_tag_row,
@@ -35,6 +37,7 @@ module umq_slice_search_queue
     tag_t            tag;
     logic            any_source;
     logic            any_tag;
+    logic            any_tag_exclude;
     logic [ID_W-1:0] id;
   } search_t;
 
@@ -62,7 +65,8 @@ module umq_slice_search_queue
       .gated_clk   (entry_clk)
     );
 
-    always_ff @(posedge entry_clk) stored <= {srch_context, srch_source, srch_tag, srch_any_source, srch_any_tag, srch_id};
+    always_ff @(posedge entry_clk) stored <= {srch_context, srch_source, srch_tag, srch_any_source, srch_any_tag,
+                                              any_tag_exclude, srch_id};
 
     assign entry[e] = stored;
   end
@@ -96,6 +100,7 @@ module umq_slice_search_queue
   assign issue_tag        = head_entry.tag;
   assign issue_any_source = head_entry.any_source;
   assign issue_any_tag    = head_entry.any_tag;
+  assign issue_any_tag_exclude = head_entry.any_tag_exclude;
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
diff --git a/tb/umq_tb.sv b/tb/umq_tb.sv
index 9ff5c4c..cd56a3c 100644
--- a/tb/umq_tb.sv
+++ b/tb/umq_tb.sv
@@ -2282,7 +2282,7 @@ module umq_tb;
 
     // control and unmapped registers
     ahb_write(12'h000, 32'hffff_ffff);
-    ahb_expect(12'h000, 32'h0000_0003);
+    ahb_expect(12'h000, 32'h0000_0007);
     ahb_write(12'h000, 32'h0000_0000);
     for (int i = 0; i < 8; i++)
       ahb_write(unmapped_address(i), 32'hffff_ffff);
