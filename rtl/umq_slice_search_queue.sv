module umq_slice_search_queue
  import umq_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             srch_valid,
  input  context_t         srch_context,
  input  source_t          srch_source,
  input  tag_t             srch_tag,
  input  logic             srch_any_source,
  input  logic             srch_any_tag,
  input  logic [ID_W-1:0]  srch_id,

  output logic [3:0]       used,

  output logic             issue_valid,
  output context_t         issue_context,
  output source_t          issue_source,
  output tag_t             issue_tag,
  output logic             issue_any_source,
  output logic             issue_any_tag,
  output logic [ID_W-1:0]  issue_id,
  output logic [ROW_W-1:0] issue_source_row,
  output logic [ROW_W-1:0] issue_tag_row,
  input  logic             pop
);

  localparam int N = QUEUE_DEPTH;

  typedef struct packed {
    context_t        context_id;
    source_t         source;
    tag_t            tag;
    logic            any_source;
    logic            any_tag;
    logic [ID_W-1:0] id;
  } search_t;

  search_t    entry [N];
  search_t    head_entry;
  logic       srch_valid_q;
  logic [2:0] head;
  logic [2:0] next_entry;
  logic [3:0] count;
  logic [2:0] write_entry;
  logic       full;

  // entry storage, written at the pin without qualification
  assign write_entry = next_entry + 3'(srch_valid_q);
  assign full        = (count + 4'(srch_valid_q)) == 4'(N);

  for (genvar e = 0; e < N; e++) begin : slot
    logic    entry_clk;
    search_t stored;

    umq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry == 3'(e) && !full),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) stored <= {srch_context, srch_source, srch_tag, srch_any_source, srch_any_tag, srch_id};

    assign entry[e] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      srch_valid_q <= 1'b0;
      head         <= '0;
      next_entry   <= '0;
      count        <= '0;
    end else begin
      srch_valid_q <= srch_valid;
      head         <= head + 3'(pop);
      next_entry   <= next_entry + 3'(srch_valid_q);
      count        <= count + 4'(srch_valid_q) - 4'(pop);
    end
  end

  assign used = count + 4'(srch_valid_q);

  // queue head and its rows
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < N; e++) if (head == 3'(e)) head_entry = entry[e];
  end

  assign issue_valid      = used != '0;
  assign issue_context    = head_entry.context_id;
  assign issue_source     = head_entry.source;
  assign issue_tag        = head_entry.tag;
  assign issue_any_source = head_entry.any_source;
  assign issue_any_tag    = head_entry.any_tag;
  assign issue_id         = head_entry.id;
  assign issue_source_row = hash6_source(head_entry.context_id, head_entry.source);
  assign issue_tag_row    = hash6_tag(head_entry.context_id, head_entry.tag);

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
      assert (!(srch_valid && full)) else $error("search queue overflow");
      assert (!(pop && !issue_valid)) else $error("search queue underflow");
    end
  end

endmodule
