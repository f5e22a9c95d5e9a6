module umq_slice_control
  import umq_pkg::*;
#(
  parameter int SLOTS = 512
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       flush,
  input  logic       stop_inserts,

  input  logic       insert_pinned,
  input  logic [3:0] insert_used,
  input  logic [3:0] search_used,
  input  logic [9:0] span,
  input  logic [9:0] occupancy,
  input  logic       search_idle,

  output logic       clearing,
  output logic [5:0] clear_row,
  output logic       discard,
  output logic       search_enable,

  output logic [3:0] stat_ins_free,
  output logic [3:0] stat_srch_free,
  output logic       stat_ready,
  output logic       stat_flushed,
  output logic       stat_insert,
  output logic [9:0] stat_discard,
  output logic       stat_discard_valid
);

  typedef enum logic [2:0] {
    MODE_CLEAR,
    MODE_READY,
    MODE_DRAIN,
    MODE_DISCARD,
    MODE_FLUSHED
  } mode_t;

  // transfers accepted before the credits dropped can still arrive in this window
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  mode_t      mode;
  mode_t      next_mode;
  logic       flushing;
  logic [3:0] drain_count;
  logic [9:0] ring_free;
  logic [3:0] insert_free;

  assign clearing      = (mode == MODE_CLEAR);
  assign discard       = (mode == MODE_DISCARD);
  assign search_enable = (mode == MODE_READY) | (mode == MODE_DRAIN);

  always_comb begin
    next_mode = mode;
    case (mode)
      MODE_CLEAR:   if (clear_row == 6'(ROWS - 1)) begin
                      if (flushing) next_mode = MODE_FLUSHED;
                      else next_mode = MODE_READY;
                    end
      MODE_READY:   if (flush) next_mode = MODE_DRAIN;
      MODE_DRAIN:   if (drain_count == DRAIN_CYCLES && !insert_pinned && search_used == '0 && search_idle)
                      next_mode = MODE_DISCARD;
      MODE_DISCARD: next_mode = MODE_CLEAR;
      default:      if (!flush) next_mode = MODE_READY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode        <= MODE_CLEAR;
      flushing    <= 1'b0;
      clear_row   <= '0;
      drain_count <= '0;
    end else begin
      mode <= next_mode;
      if (next_mode == MODE_DRAIN) flushing <= 1'b1;
      else if (next_mode == MODE_READY) flushing <= 1'b0;
      clear_row <= clearing ? clear_row + 1'b1 : '0;
      if (mode != MODE_DRAIN) drain_count <= '0;
      else if (drain_count != DRAIN_CYCLES) drain_count <= drain_count + 1'b1;
    end
  end

  // credits
  assign ring_free   = 10'(SLOTS) - span - 10'(insert_pinned);
  assign insert_free = 4'(QUEUE_DEPTH) - insert_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_ins_free      <= '0;
      stat_srch_free     <= '0;
      stat_ready         <= 1'b0;
      stat_flushed       <= 1'b0;
      stat_insert        <= 1'b0;
      stat_discard       <= '0;
      stat_discard_valid <= 1'b0;
    end else begin
      if (next_mode != MODE_READY || flush || stop_inserts) stat_ins_free <= '0;
      else if (ring_free < 10'(insert_free)) stat_ins_free <= 4'(ring_free);
      else stat_ins_free <= insert_free;

      stat_srch_free     <= (next_mode == MODE_READY && !flush) ? 4'(QUEUE_DEPTH) - search_used : '0;
      stat_ready         <= (next_mode == MODE_READY);
      stat_flushed       <= (next_mode == MODE_FLUSHED);
      stat_insert        <= insert_pinned;
      stat_discard_valid <= discard;
      if (discard) stat_discard <= occupancy;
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
      assert (!(insert_pinned && (mode == MODE_CLEAR || mode == MODE_DISCARD || mode == MODE_FLUSHED)))
        else $error("insert arrived without a credit");
      assert (!(search_used != '0 && (mode == MODE_CLEAR || mode == MODE_DISCARD || mode == MODE_FLUSHED)))
        else $error("search arrived without a credit");
    end
  end

endmodule
