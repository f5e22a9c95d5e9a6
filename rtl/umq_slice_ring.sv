module umq_slice_ring
  import umq_pkg::*;
#(
  parameter  int SLOTS      = 512,
  localparam int HALF       = SLOTS / 2,
  localparam int SLOT_BITS  = $clog2(SLOTS)
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              discard,

  input  logic              allocate,
  input  logic              release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic [SLOT_BITS-1:0] head,
  output logic [SLOT_BITS-1:0] tail,
  output logic [9:0]        span,
  output logic [9:0]        occupancy,
  output logic [HALF-1:0]   valid_even,
  output logic [HALF-1:0]   valid_odd,
  output logic [HALF-1:0]   age_even,
  output logic [HALF-1:0]   age_odd
);

  logic head_valid;
  logic advance;
  logic head_wrap;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] current);
    return (current == SLOT_BITS'(SLOTS - 1)) ? '0 : current + 1'b1;
  endfunction

  assign head_valid = head[0] ? valid_odd[head[SLOT_BITS-1:1]] : valid_even[head[SLOT_BITS-1:1]];
  assign advance    = (span != '0) & ~head_valid;
  assign head_wrap  = (head == SLOT_BITS'(SLOTS - 1));

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n || discard) begin
      head      <= '0;
      tail      <= '0;
      span      <= '0;
      occupancy <= '0;
    end else begin
      if (advance) head <= next_slot(head);
      if (allocate) tail <= next_slot(tail);
      span      <= span + 10'(allocate) - 10'(advance);
      occupancy <= occupancy + 10'(allocate) - 10'(release_valid);
    end
  end

  // valid bitmap and age mask, per half
  for (genvar h = 0; h < 2; h++) begin : half
    logic            allocate_half;
    logic            release_half;
    logic            advance_half;
    logic [HALF-1:0] allocate_onehot;
    logic [HALF-1:0] release_onehot;
    logic [HALF-1:0] head_onehot;
    logic [HALF-1:0] valid;
    logic [HALF-1:0] age;

    // half selects stay out of the port lists, where Icarus takes a genvar compare as unknown
    assign allocate_half = allocate & (tail[0] == (h == 1));
    assign release_half  = release_valid & (release_slot[0] == (h == 1));
    assign advance_half  = advance & (head[0] == (h == 1));

    umq_slice_decoder #(.WIDTH(HALF)) u_allocate (
      .enable (allocate_half),
      .index  (tail[SLOT_BITS-1:1]),
      .onehot (allocate_onehot)
    );

    umq_slice_decoder #(.WIDTH(HALF)) u_release (
      .enable (release_half),
      .index  (release_slot[SLOT_BITS-1:1]),
      .onehot (release_onehot)
    );

    umq_slice_decoder #(.WIDTH(HALF)) u_head (
      .enable (advance_half),
      .index  (head[SLOT_BITS-1:1]),
      .onehot (head_onehot)
    );

    always_ff @(posedge clk) begin
      if (!reset_n || discard) valid <= '0;
      else valid <= (valid | allocate_onehot) & ~release_onehot;
    end

    // age mask: slot at or after the head
    always_ff @(posedge clk) begin
      if (!reset_n || discard || (advance && head_wrap)) age <= '1;
      else age <= age & ~head_onehot;
    end
  end

  assign valid_even = half[0].valid;
  assign valid_odd  = half[1].valid;
  assign age_even   = half[0].age;
  assign age_odd    = half[1].age;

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
      assert (!(allocate && span == 10'(SLOTS))) else $error("ring overflow");
      assert (!(release_valid && occupancy == '0)) else $error("release with no valid slot");
    end
  end

endmodule
