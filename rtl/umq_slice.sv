module umq_slice
  import umq_pkg::*;
#(
  parameter int SLOTS = SLICE_SLOTS
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         ins_valid,
  input  logic [127:0] ins_header,

  input  logic         srch_valid,
  input  logic [15:0]  srch_context,
  input  logic [23:0]  srch_source,
  input  logic [31:0]  srch_tag,
  input  logic         srch_any_source,
  input  logic         srch_any_tag,
  input  logic [15:0]  srch_id,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [15:0]  resp_id,
  output logic [1:0]   resp_status,
  output logic [127:0] resp_header,

  input  logic [7:0]   cfg_ctrl,

  output logic [3:0]   stat_ins_free,
  output logic [3:0]   stat_srch_free,
  output logic [9:0]   stat_span,
  output logic [9:0]   stat_occupancy,
  output logic         stat_ready,
  output logic         stat_flushed,
  output logic         stat_insert,
  output logic         stat_match,
  output logic         stat_miss,
  output logic [9:0]   stat_discard,
  output logic         stat_discard_valid,

  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int HALF       = SLOTS / 2;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int INDEX_BITS = SLOT_BITS - 1;

  // pin registers
  logic reset_n;
  logic cfg_flush;
  logic cfg_stop_inserts;

  umq_reset_sync #(.STAGES(1)) u_reset_stage (
    .clk    (core_clk),
    .arst_n (rst_n),
    .rst_n  (reset_n)
  );

  // gate-level runs start every flop at random, reset_n included, so the checks wait until
  // reset_n has been low at two edges in a row, after which it follows the real reset
  bit reset_low = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    reset_low <= !reset_n;
    if (!reset_n && reset_low) checks_on <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_flush        <= 1'b0;
      cfg_stop_inserts <= 1'b0;
    end else begin
      cfg_flush        <= cfg_ctrl[CFG_FLUSH];
      cfg_stop_inserts <= cfg_ctrl[CFG_STOP_INSERT];
    end
  end

  // the flow stitches the chains; spare control bits are reserved for a later stepping
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{cfg_ctrl[7:2], scan_in, test_mode};
  /* verilator lint_on UNUSEDSIGNAL */

  // control
  logic             clearing;
  logic [5:0]       clear_row;
  logic             discard;
  logic             search_enable;

  // insert queue
  logic             allocate;
  logic [3:0]       insert_used;
  logic [1:0]       offer;
  logic [1:0][2:0]       offer_entry;
  logic [1:0][INDEX_BITS-1:0] offer_index;
  logic [1:0][ROW_W-1:0] offer_source_row;
  logic [1:0][ROW_W-1:0] offer_tag_row;
  wire [1:0] take;
  wire [1:0] done;
  wire [1:0][2:0] done_entry;
  logic [QUEUE_DEPTH-1:0] cancel;
  logic [1:0]       pool_write;
  logic [INDEX_BITS-1:0] pool_write_index;
  header_t          pool_write_data;
  logic             bypass_hit;
  logic             pending_found;
  logic             pending_several;
  logic [SLOT_BITS-1:0] pending_slot;

  // search queue
  logic [3:0]       search_used;
  logic             issue_valid;
  context_t         issue_context;
  source_t          issue_source;
  tag_t             issue_tag;
  logic             issue_any_source;
  logic             issue_any_tag;
  logic [ID_W-1:0]  issue_id;
  logic [ROW_W-1:0] issue_source_row;
  logic [ROW_W-1:0] issue_tag_row;
  logic             pop;

  // ring
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [9:0]       span;
  logic [9:0]       occupancy;
  logic [HALF-1:0]  valid_even;
  logic [HALF-1:0]  valid_odd;
  logic [HALF-1:0]  age_even;
  logic [HALF-1:0]  age_odd;

  // search
  logic             search_request;
  logic             search_source;
  logic             search_tag;
  logic             search_grant;
  logic [1:0]       removal_request;
  logic             removal_source;
  logic             removal_tag;
  logic [1:0]       removal_grant;
  logic             held_load;
  logic             load_source_read;
  logic             load_tag_read;
  logic [1:0]       carry_source;
  logic [1:0]       carry_tag;
  logic             held_source;
  logic             held_tag;
  logic [ROW_W-1:0] held_source_row;
  logic [ROW_W-1:0] held_tag_row;
  logic [HALF-1:0]  slot_even;
  logic [HALF-1:0]  slot_odd;
  wire  [1:0][HALF-1:0] slot_halves;
  logic [1:0]       stale_source;
  logic [1:0]       stale_tag;
  logic             found;
  logic             more;
  logic [SLOT_BITS-1:0] slot;
  logic [HALF-1:0]  rejected_even;
  logic [HALF-1:0]  rejected_odd;
  logic [1:0]       pool_read;
  logic [INDEX_BITS-1:0] pool_read_index;
  logic             bypass_request;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic             reject;
  logic             matched;
  logic             clear_rejects;
  logic             active_any_source;
  logic             active_any_tag;
  logic [ROW_W-1:0] active_source_row;
  logic [ROW_W-1:0] active_tag_row;
  logic [1:0]       removal_push;
  logic [INDEX_BITS-1:0] removal_index;
  logic [ROW_W-1:0] removal_source_row;
  logic [ROW_W-1:0] removal_tag_row;
  logic             offer_result;
  logic             offer_match;
  header_t          offer_header;
  logic [ID_W-1:0]  offer_id;
  logic             accept;
  logic             search_idle;

  // held rows, engines and macros per half
  wire [1:0][HALF-1:0] source_copy;
  wire [1:0][HALF-1:0] tag_copy;
  wire [1:0][HALF-1:0] source_writeback;
  wire [1:0][HALF-1:0] tag_writeback;
  wire [1:0] update_request;
  wire [1:0] update_source;
  wire [1:0] update_tag;
  wire [1:0] update_write;
  wire [1:0][ROW_W-1:0] update_source_row;
  wire [1:0][ROW_W-1:0] update_tag_row;
  logic [1:0]       update_grant;
  wire [1:0][HALF-1:0] update_source_data;
  wire [1:0][HALF-1:0] update_tag_data;
  wire [1:0] update_done_write;
  wire [1:0] update_set;
  wire [1:0][HALF-1:0] update_onehot;

  wire [1:0] source_ce;
  wire [1:0] source_we;
  wire [1:0][5:0] source_addr;
  wire [1:0][ROW_BITS-1:0] source_wdata;
  wire [1:0][ROW_BITS-1:0] source_rdata;
  wire [1:0] tag_ce;
  wire [1:0] tag_we;
  wire [1:0][5:0] tag_addr;
  wire [1:0][ROW_BITS-1:0] tag_wdata;
  wire [1:0][ROW_BITS-1:0] tag_rdata;
  wire [1:0] pool_ce;
  wire [1:0] pool_we;
  wire [1:0][7:0] pool_addr;
  wire [1:0][HEADER_W-1:0] pool_rdata;

  umq_slice_control #(.SLOTS(SLOTS)) u_control (
    .clk                (core_clk),
    .reset_n            (reset_n),
    .flush              (cfg_flush),
    .stop_inserts       (cfg_stop_inserts),
    .insert_pinned      (allocate),
    .insert_used        (insert_used),
    .search_used        (search_used),
    .span               (span),
    .occupancy          (occupancy),
    .search_idle        (search_idle),
    .clearing           (clearing),
    .clear_row          (clear_row),
    .discard            (discard),
    .search_enable      (search_enable),
    .stat_ins_free      (stat_ins_free),
    .stat_srch_free     (stat_srch_free),
    .stat_ready         (stat_ready),
    .stat_flushed       (stat_flushed),
    .stat_insert        (stat_insert),
    .stat_discard       (stat_discard),
    .stat_discard_valid (stat_discard_valid)
  );

  umq_slice_insert_queue #(.SLOTS(SLOTS)) u_insert_queue (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .discard          (discard),
    .scan_en          (scan_en),
    .ins_valid        (ins_valid),
    .ins_header       (ins_header),
    .tail             (tail),
    .allocate         (allocate),
    .used             (insert_used),
    .offer            (offer),
    .offer_entry      (offer_entry),
    .offer_index      (offer_index),
    .offer_source_row (offer_source_row),
    .offer_tag_row    (offer_tag_row),
    .take             (take),
    .done             (done),
    .done_entry       (done_entry),
    .cancel           (cancel),
    .pool_write       (pool_write),
    .pool_index       (pool_write_index),
    .pool_data        (pool_write_data),
    .bypass_request   (bypass_request),
    .candidate_slot   (candidate_slot),
    .bypass_hit       (bypass_hit),
    .reject           (reject),
    .release_slot     (matched),
    .clear_rejects    (clear_rejects),
    .any_source       (active_any_source),
    .any_tag          (active_any_tag),
    .source_row       (active_source_row),
    .tag_row          (active_tag_row),
    .pending_found    (pending_found),
    .pending_several  (pending_several),
    .pending_slot     (pending_slot)
  );

  umq_slice_search_queue u_search_queue (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .srch_valid       (srch_valid),
    .srch_context     (srch_context),
    .srch_source      (srch_source),
    .srch_tag         (srch_tag),
    .srch_any_source  (srch_any_source),
    .srch_any_tag     (srch_any_tag),
    .srch_id          (srch_id),
    .used             (search_used),
    .issue_valid      (issue_valid),
    .issue_context    (issue_context),
    .issue_source     (issue_source),
    .issue_tag        (issue_tag),
    .issue_any_source (issue_any_source),
    .issue_any_tag    (issue_any_tag),
    .issue_id         (issue_id),
    .issue_source_row (issue_source_row),
    .issue_tag_row    (issue_tag_row),
    .pop              (pop)
  );

  umq_slice_ring #(.SLOTS(SLOTS)) u_ring (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .discard       (discard),
    .allocate      (allocate),
    .release_valid (matched),
    .release_slot  (candidate_slot),
    .head          (head),
    .tail          (tail),
    .span          (span),
    .occupancy     (occupancy),
    .valid_even    (valid_even),
    .valid_odd     (valid_odd),
    .age_even      (age_even),
    .age_odd       (age_odd)
  );

  assign slot_halves = {slot_odd, slot_even};

  assign stat_span      = span;
  assign stat_occupancy = occupancy;

  umq_slice_search #(.SLOTS(SLOTS)) u_search (
    .clk                (core_clk),
    .reset_n            (reset_n),
    .enable             (search_enable),
    .issue_valid        (issue_valid),
    .issue_context      (issue_context),
    .issue_source       (issue_source),
    .issue_tag          (issue_tag),
    .issue_any_source   (issue_any_source),
    .issue_any_tag      (issue_any_tag),
    .issue_id           (issue_id),
    .issue_source_row   (issue_source_row),
    .issue_tag_row      (issue_tag_row),
    .pop                (pop),
    .search_request     (search_request),
    .search_source      (search_source),
    .search_tag         (search_tag),
    .search_grant       (search_grant),
    .removal_request    (removal_request),
    .removal_source     (removal_source),
    .removal_tag        (removal_tag),
    .removal_grant      (removal_grant),
    .held_load          (held_load),
    .load_source_read   (load_source_read),
    .load_tag_read      (load_tag_read),
    .carry_source       (carry_source),
    .carry_tag          (carry_tag),
    .held_source        (held_source),
    .held_tag           (held_tag),
    .held_source_row    (held_source_row),
    .held_tag_row       (held_tag_row),
    .slot_even          (slot_even),
    .slot_odd           (slot_odd),
    .stale_source       (stale_source),
    .stale_tag          (stale_tag),
    .found              (found),
    .more               (more),
    .slot               (slot),
    .rejected_even      (rejected_even),
    .rejected_odd       (rejected_odd),
    .pool_read          (pool_read),
    .pool_index         (pool_read_index),
    .pool_even_data     (pool_rdata[0]),
    .pool_odd_data      (pool_rdata[1]),
    .bypass_request     (bypass_request),
    .candidate_slot     (candidate_slot),
    .bypass_hit         (bypass_hit),
    .bypass_data        (pool_write_data),
    .reject             (reject),
    .matched            (matched),
    .clear_rejects      (clear_rejects),
    .active_any_source  (active_any_source),
    .active_any_tag     (active_any_tag),
    .active_source_row  (active_source_row),
    .active_tag_row     (active_tag_row),
    .removal_push       (removal_push),
    .removal_index      (removal_index),
    .removal_source_row (removal_source_row),
    .removal_tag_row    (removal_tag_row),
    .offer              (offer_result),
    .offer_match        (offer_match),
    .offer_header       (offer_header),
    .offer_id           (offer_id),
    .accept             (accept),
    .idle               (search_idle)
  );

  umq_slice_candidates #(.SLOTS(SLOTS)) u_candidates (
    .source_even   (source_copy[0]),
    .tag_even      (tag_copy[0]),
    .valid_even    (valid_even),
    .rejected_even (rejected_even),
    .age_even      (age_even),
    .source_odd    (source_copy[1]),
    .tag_odd       (tag_copy[1]),
    .valid_odd     (valid_odd),
    .rejected_odd  (rejected_odd),
    .age_odd       (age_odd),
    .pending_found (pending_found),
    .pending_several (pending_several),
    .pending_slot  (pending_slot),
    .head          (head),
    .found         (found),
    .more          (more),
    .slot          (slot)
  );

  umq_slice_bitmap_arbiter u_arbiter (
    .clearing        (clearing),
    .search_request  (search_request),
    .search_source   (search_source),
    .search_tag      (search_tag),
    .removal_request (removal_request),
    .removal_source  (removal_source),
    .removal_tag     (removal_tag),
    .update_request  (update_request),
    .update_source   (update_source),
    .update_tag      (update_tag),
    .search_grant    (search_grant),
    .removal_grant   (removal_grant),
    .update_grant    (update_grant)
  );

  umq_slice_response u_response (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .offer        (offer_result),
    .offer_match  (offer_match),
    .offer_header (offer_header),
    .offer_id     (offer_id),
    .accept       (accept),
    .resp_valid   (resp_valid),
    .resp_ready   (resp_ready),
    .resp_id      (resp_id),
    .resp_status  (resp_status),
    .resp_header  (resp_header),
    .stat_match   (stat_match),
    .stat_miss    (stat_miss)
  );

  for (genvar h = 0; h < 2; h++) begin : half
    logic select_search_source;
    logic select_search_tag;
    logic select_removal_source;
    logic select_removal_tag;
    logic select_update_source;
    logic select_update_tag;
    logic [3:0] source_users;
    logic [3:0] tag_users;

    umq_slice_held_rows #(.SLOTS(SLOTS)) u_held (
      .clk               (core_clk),
      .load              (held_load),
      .load_source_read  (load_source_read),
      .load_tag_read     (load_tag_read),
      .carry_source      (carry_source[h]),
      .carry_tag         (carry_tag[h]),
      .source_read_data  (source_rdata[h][HALF-1:0]),
      .tag_read_data     (tag_rdata[h][HALF-1:0]),
      .source_held       (held_source),
      .tag_held          (held_tag),
      .source_row        (held_source_row),
      .tag_row           (held_tag_row),
      .update_write      (update_done_write[h]),
      .update_set        (update_set[h]),
      .update_source     (update_source[h]),
      .update_tag        (update_tag[h]),
      .update_source_row (update_source_row[h]),
      .update_tag_row    (update_tag_row[h]),
      .update_onehot     (update_onehot[h]),
      .slot_onehot       (slot_halves[h]),
      .stale_source      (stale_source[h]),
      .stale_tag         (stale_tag[h]),
      .source_copy       (source_copy[h]),
      .tag_copy          (tag_copy[h]),
      .source_writeback  (source_writeback[h]),
      .tag_writeback     (tag_writeback[h])
    );

    umq_slice_update_engine #(.SLOTS(SLOTS)) u_engine (
      .clk                   (core_clk),
      .reset_n               (reset_n),
      .abort                 (discard),
      .removal_push          (removal_push[h]),
      .removal_index         (removal_index),
      .removal_source        (active_any_source),
      .removal_tag           (active_any_tag),
      .removal_source_row    (removal_source_row),
      .removal_tag_row       (removal_tag_row),
      .insert_offer          (offer[h]),
      .insert_entry          (offer_entry[h]),
      .insert_index          (offer_index[h]),
      .insert_source_row     (offer_source_row[h]),
      .insert_tag_row        (offer_tag_row[h]),
      .insert_cancel         (cancel),
      .insert_take           (take[h]),
      .insert_done           (done[h]),
      .done_entry            (done_entry[h]),
      .request               (update_request[h]),
      .request_source        (update_source[h]),
      .request_tag           (update_tag[h]),
      .request_write         (update_write[h]),
      .source_row            (update_source_row[h]),
      .tag_row               (update_tag_row[h]),
      .grant                 (update_grant[h]),
      .source_read_data      (source_rdata[h][HALF-1:0]),
      .tag_read_data         (tag_rdata[h][HALF-1:0]),
      .source_write_data     (update_source_data[h]),
      .tag_write_data        (update_tag_data[h]),
      .writeback             (removal_grant[h]),
      .writeback_source      (removal_source),
      .writeback_tag         (removal_tag),
      .writeback_source_row  (active_source_row),
      .writeback_tag_row     (active_tag_row),
      .writeback_source_data (source_writeback[h]),
      .writeback_tag_data    (tag_writeback[h]),
      .write_valid           (update_done_write[h]),
      .write_set             (update_set[h]),
      .index_onehot          (update_onehot[h])
    );

    // bitmap ports
    assign select_search_source  = search_grant & search_source;
    assign select_search_tag     = search_grant & search_tag;
    assign select_removal_source = removal_grant[h] & removal_source;
    assign select_removal_tag    = removal_grant[h] & removal_tag;
    assign select_update_source  = update_grant[h] & update_source[h];
    assign select_update_tag     = update_grant[h] & update_tag[h];

    assign source_ce[h]    = clearing | select_search_source | select_removal_source | select_update_source;
    assign source_we[h]    = clearing | select_removal_source | (select_update_source & update_write[h]);
    assign source_addr[h]  = clearing ? clear_row
                           : select_search_source ? issue_source_row
                           : select_removal_source ? active_source_row
                           : update_source_row[h];
    assign source_wdata[h] = clearing ? '0
                           : select_removal_source ? ROW_BITS'(source_writeback[h])
                           : ROW_BITS'(update_source_data[h]);

    assign tag_ce[h]    = clearing | select_search_tag | select_removal_tag | select_update_tag;
    assign tag_we[h]    = clearing | select_removal_tag | (select_update_tag & update_write[h]);
    assign tag_addr[h]  = clearing ? clear_row
                        : select_search_tag ? issue_tag_row
                        : select_removal_tag ? active_tag_row
                        : update_tag_row[h];
    assign tag_wdata[h] = clearing ? '0
                        : select_removal_tag ? ROW_BITS'(tag_writeback[h])
                        : ROW_BITS'(update_tag_data[h]);

    // pool port
    assign pool_ce[h]   = pool_read[h] | pool_write[h];
    assign pool_we[h]   = pool_write[h];
    assign pool_addr[h] = 8'(pool_read[h] ? pool_read_index : pool_write_index);

    // checks
    assign source_users = {clearing, select_search_source, select_removal_source, select_update_source};
    assign tag_users    = {clearing, select_search_tag, select_removal_tag, select_update_tag};

    always @(posedge core_clk) begin
      if (reset_n && checks_on) begin
        assert ((source_users & (source_users - 1'b1)) == '0)
          else $error("two users on a source macro");
        assert ((tag_users & (tag_users - 1'b1)) == '0)
          else $error("two users on a tag macro");
        assert (!(pool_read[h] && pool_write[h])) else $error("two users on a pool macro");
      end
    end
  end

  // macros
  umq_sram_64x256 u_src0 (
    .clk   (core_clk),
    .ce    (source_ce[0]),
    .we    (source_we[0]),
    .addr  (source_addr[0]),
    .wdata (source_wdata[0]),
    .rdata (source_rdata[0])
  );

  umq_sram_64x256 u_tag0 (
    .clk   (core_clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata[0]),
    .rdata (tag_rdata[0])
  );

  umq_sram_256x128 u_pool0 (
    .clk   (core_clk),
    .ce    (pool_ce[0]),
    .we    (pool_we[0]),
    .addr  (pool_addr[0]),
    .wdata (pool_write_data),
    .rdata (pool_rdata[0])
  );

  umq_sram_64x256 u_src1 (
    .clk   (core_clk),
    .ce    (source_ce[1]),
    .we    (source_we[1]),
    .addr  (source_addr[1]),
    .wdata (source_wdata[1]),
    .rdata (source_rdata[1])
  );

  umq_sram_64x256 u_tag1 (
    .clk   (core_clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata[1]),
    .rdata (tag_rdata[1])
  );

  umq_sram_256x128 u_pool1 (
    .clk   (core_clk),
    .ce    (pool_ce[1]),
    .we    (pool_we[1]),
    .addr  (pool_addr[1]),
    .wdata (pool_write_data),
    .rdata (pool_rdata[1])
  );

  // checks
  always @(posedge core_clk) begin
    if (reset_n && checks_on) begin
      assert (!(matched && !(candidate_slot[0] ? valid_odd[candidate_slot[SLOT_BITS-1:1]] : valid_even[candidate_slot[SLOT_BITS-1:1]])))
        else $error("match on slot %0d whose valid bit is clear", candidate_slot);
    end
  end

endmodule
