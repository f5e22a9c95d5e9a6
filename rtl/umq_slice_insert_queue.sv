module umq_slice_insert_queue
  import umq_pkg::*;
#(
  parameter  int SLOTS      = 512,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int INDEX_BITS = SLOT_BITS - 1
)
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   discard,
  input  logic                   scan_en,

  input  logic                   ins_valid,
  input  header_t                ins_header,

  input  logic [SLOT_BITS-1:0]      tail,
  output logic                   allocate,
  output logic [3:0]             used,

  output logic [1:0]             offer,
  output logic [1:0][2:0]             offer_entry,
  output logic [1:0][INDEX_BITS-1:0]     offer_index,
  output logic [1:0][ROW_W-1:0]       offer_source_row,
  output logic [1:0][ROW_W-1:0]       offer_tag_row,
  input  logic [1:0]             take,
  input  logic [1:0]             done,
  input  logic [1:0][2:0]             done_entry,
  output logic [QUEUE_DEPTH-1:0] cancel,

  output logic [1:0]             pool_write,
  output logic [INDEX_BITS-1:0]     pool_index,
  output header_t                pool_data,

  input  logic                   bypass_request,
  input  logic [SLOT_BITS-1:0]      candidate_slot,
  output logic                   bypass_hit,
  input  logic                   reject,
  input  logic                   release_slot,
  input  logic                   clear_rejects,

  input  logic                   any_source,
  input  logic                   any_tag,
  input  logic [ROW_W-1:0]       source_row,
  input  logic [ROW_W-1:0]       tag_row,
  output logic                   pending_found,
  output logic                   pending_several,
  output logic [SLOT_BITS-1:0]      pending_slot
);

  localparam int N = QUEUE_DEPTH;

  logic               ins_valid_q;
  logic [2:0]         next_entry;
  logic [2:0]         oldest;
  logic [3:0]         count;

  header_t            header [N];
  logic [SLOT_BITS-1:0]  slot [N];
  logic [ROW_W-1:0]   entry_source_row [N];
  logic [ROW_W-1:0]   entry_tag_row [N];
  logic [N-1:0]       allocated;
  logic [N-1:0]       bitmap_pending;
  logic [N-1:0]       bitmap_busy;
  logic [N-1:0]       pool_pending;
  logic [N-1:0]       rejected;

  logic [2:0]         write_entry;
  logic               full;
  logic [N-1:0]       staging;
  logic [N-1:0]       hit;
  logic               retire;
  header_t            new_header;
  logic [N-1:0]       write_ready;
  logic [N-1:0]       other_ready;
  logic [N-1:0]       hit_select;
  logic               search_pool_read;
  logic [N-1:0]       pending_match;
  logic [1:0][N-1:0]       offer_mask;
  logic [1:0][3:0]         offer_pick;
  logic [2:0]         pool_entry;
  logic [3:0]         any_pick;
  logic [3:0]         other_pick;
  logic [N-1:0]       select_entry;
  logic [3:0]         pending_pick;

  function automatic logic [3:0] oldest_of(input logic [N-1:0] mask, input logic [2:0] first);
    logic [3:0] result;
    logic [2:0] entry;
    result = '0;
    for (int k = N - 1; k >= 0; k--) begin
      entry = first + 3'(k);
      if (mask[entry]) result = {1'b1, entry};
    end
    return result;
  endfunction

  // entry storage, written at the pin without qualification
  assign write_entry = next_entry + 3'(ins_valid_q);
  assign full        = (count + 4'(ins_valid_q)) == 4'(N);

  for (genvar e = 0; e < N; e++) begin : entry
    logic    entry_clk;
    header_t stored;

    umq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry == 3'(e) && !full),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) stored <= ins_header;

    assign header[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) ins_valid_q <= 1'b0;
    else ins_valid_q <= ins_valid;
  end

  assign allocate = ins_valid_q;
  assign used     = count + 4'(ins_valid_q);

  // rows of the entry being allocated
  assign new_header = header[next_entry];

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot[next_entry]             <= tail;
      entry_source_row[next_entry] <= hash6_source(header_context(new_header), header_source(new_header));
      entry_tag_row[next_entry]    <= hash6_tag(header_context(new_header), header_tag(new_header));
    end
  end

  // positions
  always_comb begin
    for (int e = 0; e < N; e++) begin
      staging[e] = allocated[e] & ((3'(e) - oldest) < 3'(STAGING));
      hit[e]     = allocated[e] & (slot[e] == candidate_slot);
    end
  end

  assign retire = allocated[oldest] & ~bitmap_pending[oldest] & ~pool_pending[oldest];
  assign cancel = release_slot ? hit : '0;

  // update engine offers; an entry cancelled in this cycle is not offered
  for (genvar h = 0; h < 2; h++) begin : engine_offer
    always_comb begin
      for (int e = 0; e < N; e++) begin
        offer_mask[h][e] = staging[e] & bitmap_pending[e] & ~bitmap_busy[e] & ~cancel[e] & (slot[e][0] == (h == 1));
      end
    end

    assign offer_pick[h]       = oldest_of(offer_mask[h], oldest);
    assign offer[h]            = offer_pick[h][3];
    assign offer_entry[h]      = offer_pick[h][2:0];
    assign offer_index[h]      = slot[offer_pick[h][2:0]][SLOT_BITS-1:1];
    assign offer_source_row[h] = entry_source_row[offer_pick[h][2:0]];
    assign offer_tag_row[h]    = entry_tag_row[offer_pick[h][2:0]];
  end

  // pool port: the search read wins, one insert write per cycle
  // both picks and the staged copy are formed side by side and bypass_hit only steers the
  // one-hot select of the header mux, to keep the slot compare off the path into the pool
  // write data
  assign bypass_hit       = bypass_request & |(hit & pool_pending);
  assign search_pool_read = bypass_request & ~bypass_hit;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      write_ready[e] = staging[e] & pool_pending[e];
      other_ready[e] = write_ready[e] & (slot[e][0] != candidate_slot[0]);
    end
  end

  assign any_pick   = oldest_of(write_ready, oldest);
  assign other_pick = oldest_of(other_ready, oldest);
  assign pool_entry = search_pool_read ? other_pick[2:0] : any_pick[2:0];

  // staged copy, highest hitting entry
  always_comb begin
    hit_select = '0;
    for (int e = 0; e < N; e++) hit_select[e] = hit[e] & ~|(hit >> (e + 1));
  end

  assign select_entry = bypass_hit ? hit_select : (bypass_request ? N'(1) << other_pick[2:0] : N'(1) << any_pick[2:0]);

  always_comb begin
    pool_data = '0;
    for (int e = 0; e < N; e++) pool_data = pool_data | ({$bits(header_t){select_entry[e]}} & header[e]);
  end

  always_comb begin
    pool_write = '0;
    if (search_pool_read) begin
      if (other_pick[3]) pool_write[slot[other_pick[2:0]][0]] = 1'b1;
    end else if (!bypass_hit && any_pick[3]) begin
      pool_write[slot[any_pick[2:0]][0]] = 1'b1;
    end
  end

  assign pool_index = search_pool_read ? slot[other_pick[2:0]][SLOT_BITS-1:1] : slot[any_pick[2:0]][SLOT_BITS-1:1];

  // staged headers still waiting for their bitmap update
  always_comb begin
    for (int e = 0; e < N; e++) begin
      pending_match[e] = allocated[e] & bitmap_pending[e] & ~rejected[e]
                       & (any_source | (entry_source_row[e] == source_row))
                       & (any_tag | (entry_tag_row[e] == tag_row));
    end
    pending_pick    = oldest_of(pending_match, oldest);
    pending_found   = pending_pick[3];
    pending_several = (pending_match & (pending_match - 1'b1)) != '0;
    pending_slot    = slot[pending_pick[2:0]];
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!reset_n || discard) begin
      next_entry     <= '0;
      oldest         <= '0;
      count          <= '0;
      allocated      <= '0;
      bitmap_pending <= '0;
      bitmap_busy    <= '0;
      pool_pending   <= '0;
      rejected       <= '0;
    end else begin
      next_entry <= next_entry + 3'(allocate);
      oldest     <= oldest + 3'(retire);
      count      <= count + 4'(allocate) - 4'(retire);

      if (retire) allocated[oldest] <= 1'b0;

      for (int h = 0; h < 2; h++) begin
        if (take[h]) bitmap_busy[offer_entry[h]] <= 1'b1;
        if (done[h]) begin
          bitmap_pending[done_entry[h]] <= 1'b0;
          bitmap_busy[done_entry[h]]    <= 1'b0;
        end
      end

      for (int e = 0; e < N; e++) begin
        if (pool_write != '0 && pool_entry == 3'(e)) pool_pending[e] <= 1'b0;
        if (clear_rejects) rejected[e] <= 1'b0;
        else if (reject && hit[e]) rejected[e] <= 1'b1;
        if (cancel[e]) begin
          bitmap_pending[e] <= 1'b0;
          bitmap_busy[e]    <= 1'b0;
          pool_pending[e]   <= 1'b0;
        end
      end

      if (allocate) begin
        allocated[next_entry]      <= 1'b1;
        bitmap_pending[next_entry] <= 1'b1;
        bitmap_busy[next_entry]    <= 1'b0;
        pool_pending[next_entry]   <= 1'b1;
        rejected[next_entry]       <= 1'b0;
      end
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
    if (reset_n && checks_on && !discard) begin
      assert (!(ins_valid && full)) else $error("insert queue overflow");
      if (bypass_request || reject || release_slot)
        assert ((hit & (hit - 1'b1)) == '0) else $error("two entries hold one slot");
      assert (!(take[0] && take[1] && offer_entry[0] == offer_entry[1])) else $error("entry taken by both engines");
    end
  end

endmodule
