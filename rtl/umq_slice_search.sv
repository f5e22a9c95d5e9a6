module umq_slice_search
  import umq_pkg::*;
#(
  parameter  int SLOTS      = 512,
  localparam int HALF       = SLOTS / 2,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int INDEX_BITS = SLOT_BITS - 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              enable,

  input  logic              issue_valid,
  input  context_t          issue_context,
  input  source_t           issue_source,
  input  tag_t              issue_tag,
  input  logic              issue_any_source,
  input  logic              issue_any_tag,
  input  logic [ID_W-1:0]   issue_id,
  input  logic [ROW_W-1:0]  issue_source_row,
  input  logic [ROW_W-1:0]  issue_tag_row,
  output logic              pop,

  output logic              search_request,
  output logic              search_source,
  output logic              search_tag,
  input  logic              search_grant,

  output logic [1:0]        removal_request,
  output logic              removal_source,
  output logic              removal_tag,
  input  logic [1:0]        removal_grant,

  output logic              held_load,
  output logic              load_source_read,
  output logic              load_tag_read,
  output logic [1:0]        carry_source,
  output logic [1:0]        carry_tag,
  output logic              held_source,
  output logic              held_tag,
  output logic [ROW_W-1:0]  held_source_row,
  output logic [ROW_W-1:0]  held_tag_row,
  output logic [HALF-1:0]   slot_even,
  output logic [HALF-1:0]   slot_odd,
  output logic [1:0]        stale_source,
  output logic [1:0]        stale_tag,

  input  logic              found,
  input  logic              more,
  input  logic [SLOT_BITS-1:0] slot,
  output logic [HALF-1:0]   rejected_even,
  output logic [HALF-1:0]   rejected_odd,

  output logic [1:0]        pool_read,
  output logic [INDEX_BITS-1:0] pool_index,
  input  header_t           pool_even_data,
  input  header_t           pool_odd_data,
  output logic              bypass_request,
  output logic [SLOT_BITS-1:0] candidate_slot,
  input  logic              bypass_hit,
  input  header_t           bypass_data,
  output logic              reject,
  output logic              matched,
  output logic              clear_rejects,

  output logic              active_any_source,
  output logic              active_any_tag,
  output logic [ROW_W-1:0]  active_source_row,
  output logic [ROW_W-1:0]  active_tag_row,

  output logic [1:0]        removal_push,
  output logic [INDEX_BITS-1:0] removal_index,
  output logic [ROW_W-1:0]  removal_source_row,
  output logic [ROW_W-1:0]  removal_tag_row,

  output logic              offer,
  output logic              offer_match,
  output header_t           offer_header,
  output logic [ID_W-1:0]   offer_id,
  input  logic              accept,

  output logic              idle
);

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_LOAD,
    SEARCH_FIND,
    SEARCH_POOL,
    SEARCH_COMPARE,
    SEARCH_RESOLVE
  } search_state_t;

  search_state_t     state;

  context_t          active_context;
  source_t           active_source;
  tag_t              active_tag;
  logic [ID_W-1:0]   active_id;

  logic              slot_found;
  logic              slot_more;
  logic [SLOT_BITS-1:0] slot_number;

  logic              use_bypass;
  header_t           bypass_header;
  logic              next_loading;
  logic              result_wait;

  logic              decision_match;
  header_t           decision_header;
  logic [ROW_W-1:0]  decision_source_row;
  logic [ROW_W-1:0]  decision_tag_row;
  logic [ID_W-1:0]   decision_id;

  logic              final_candidate;
  logic              resolve_final;
  logic              writeback;
  logic              slot_load;
  logic              pool_step;
  header_t           compare_header;
  logic              compare_match;

  assign final_candidate = decision_match | ~slot_more;
  assign resolve_final   = (state == SEARCH_RESOLVE) & final_candidate;
  assign writeback       = resolve_final & decision_match;
  assign slot_load       = (state == SEARCH_FIND) | ((state == SEARCH_RESOLVE) & ~final_candidate);
  assign pool_step       = (state == SEARCH_POOL) & ~result_wait;

  // next search reads its rows while the current one decides
  assign search_request = enable & issue_valid & (state == SEARCH_IDLE || state == SEARCH_COMPARE);
  assign search_source  = ~issue_any_source;
  assign search_tag     = ~issue_any_tag;

  assign held_load        = (state == SEARCH_LOAD) | (resolve_final & next_loading);
  assign pop              = held_load;
  assign clear_rejects    = held_load;
  assign load_source_read = ~issue_any_source;
  assign load_tag_read    = ~issue_any_tag;

  assign held_source     = held_load ? ~issue_any_source : ~active_any_source;
  assign held_tag        = held_load ? ~issue_any_tag : ~active_any_tag;
  assign held_source_row = held_load ? issue_source_row : active_source_row;
  assign held_tag_row    = held_load ? issue_tag_row : active_tag_row;

  // removal: write-back of the held rows, then the wildcard rows through the engine
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      removal_request[h] = writeback & (slot_number[0] == (h == 1)) & (~active_any_source | ~active_any_tag);
      carry_source[h]    = held_load & removal_request[h] & ~active_any_source & ~issue_any_source
                         & (issue_source_row == active_source_row);
      carry_tag[h]       = held_load & removal_request[h] & ~active_any_tag & ~issue_any_tag
                         & (issue_tag_row == active_tag_row);
      removal_push[h]    = writeback & (slot_number[0] == (h == 1)) & (active_any_source | active_any_tag);
      stale_source[h]    = (state == SEARCH_RESOLVE) & ~final_candidate & (slot_number[0] == (h == 1))
                         & ~active_any_source & (decision_source_row != active_source_row);
      stale_tag[h]       = (state == SEARCH_RESOLVE) & ~final_candidate & (slot_number[0] == (h == 1))
                         & ~active_any_tag & (decision_tag_row != active_tag_row);
    end
  end

  assign removal_source     = ~active_any_source;
  assign removal_tag        = ~active_any_tag;
  assign removal_index      = slot_number[SLOT_BITS-1:1];
  assign removal_source_row = decision_source_row;
  assign removal_tag_row    = decision_tag_row;

  umq_slice_decoder #(.WIDTH(HALF)) u_slot_even (
    .enable (~slot_number[0]),
    .index  (slot_number[SLOT_BITS-1:1]),
    .onehot (slot_even)
  );

  umq_slice_decoder #(.WIDTH(HALF)) u_slot_odd (
    .enable (slot_number[0]),
    .index  (slot_number[SLOT_BITS-1:1]),
    .onehot (slot_odd)
  );

  // pool read or the staged copy
  assign candidate_slot = slot_number;
  assign bypass_request = pool_step & slot_found;
  assign reject         = pool_step & slot_found;
  assign pool_index     = slot_number[SLOT_BITS-1:1];
  assign pool_read[0]   = bypass_request & ~bypass_hit & ~slot_number[0];
  assign pool_read[1]   = bypass_request & ~bypass_hit & slot_number[0];

  // full compare
  assign compare_header = use_bypass ? bypass_header : (slot_number[0] ? pool_odd_data : pool_even_data);
  assign compare_match  = slot_found
                        & (header_context(compare_header) == active_context)
                        & (active_any_source | (header_source(compare_header) == active_source))
                        & (active_any_tag | (header_tag(compare_header) == active_tag));

  assign matched = writeback;

  // result to the response register
  assign offer        = resolve_final | result_wait;
  assign offer_match  = decision_match;
  assign offer_header = decision_header;
  assign offer_id     = decision_id;

  assign idle = (state == SEARCH_IDLE) & ~result_wait;

  // state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= SEARCH_IDLE;
      next_loading <= 1'b0;
      result_wait  <= 1'b0;
    end else begin
      case (state)
        SEARCH_IDLE:    if (search_grant) state <= SEARCH_LOAD;
        SEARCH_LOAD:    state <= SEARCH_FIND;
        SEARCH_FIND:    state <= SEARCH_POOL;
        SEARCH_POOL:    if (!result_wait) state <= SEARCH_COMPARE;
        SEARCH_COMPARE: state <= SEARCH_RESOLVE;
        default:        if (!final_candidate) state <= SEARCH_POOL;
                        else if (next_loading) state <= SEARCH_FIND;
                        else state <= SEARCH_IDLE;
      endcase
      if (state == SEARCH_COMPARE) next_loading <= search_grant;
      result_wait <= offer & ~accept;
    end
  end

  // active search
  always_ff @(posedge clk) begin
    if (held_load) begin
      active_context    <= issue_context;
      active_source     <= issue_source;
      active_tag        <= issue_tag;
      active_any_source <= issue_any_source;
      active_any_tag    <= issue_any_tag;
      active_id         <= issue_id;
      active_source_row <= issue_source_row;
      active_tag_row    <= issue_tag_row;
    end
  end

  // slot register
  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_found  <= found;
      slot_more   <= more;
      slot_number <= slot;
    end
  end

  // tried slots of this search
  always_ff @(posedge clk) begin
    if (held_load) begin
      rejected_even <= '0;
      rejected_odd  <= '0;
    end else if (reject) begin
      rejected_even <= rejected_even | slot_even;
      rejected_odd  <= rejected_odd | slot_odd;
    end
  end

  // staged copy and decision
  always_ff @(posedge clk) begin
    if (pool_step) begin
      use_bypass    <= bypass_hit;
      bypass_header <= bypass_data;
    end
    if (state == SEARCH_COMPARE) begin
      decision_match      <= compare_match;
      decision_header     <= compare_header;
      decision_source_row <= hash6_source(header_context(compare_header), header_source(compare_header));
      decision_tag_row    <= hash6_tag(header_context(compare_header), header_tag(compare_header));
      decision_id         <= active_id;
    end
  end

  // gate-level runs start every flop at random, reset_n included, so the checks wait until
  // reset_n has been low at two edges in a row, after which it follows the real reset
  bit reset_low = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    reset_low <= !reset_n;
    if (!reset_n && reset_low) checks_on <= 1'b1;
  end

  // checks
  always @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(removal_request != '0 && removal_grant != removal_request)) else $error("write-back lost its port");
      assert (!(held_load && !issue_valid)) else $error("held rows loaded without a search");
    end
  end

endmodule
