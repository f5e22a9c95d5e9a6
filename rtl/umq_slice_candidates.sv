module umq_slice_candidates
  import umq_pkg::*;
#(
  parameter  int SLOTS      = 512,
  localparam int HALF       = SLOTS / 2,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int INDEX_BITS = SLOT_BITS - 1
) (
  input  logic [HALF-1:0]   source_even,
  input  logic [HALF-1:0]   tag_even,
  input  logic [HALF-1:0]   valid_even,
  input  logic [HALF-1:0]   rejected_even,
  input  logic [HALF-1:0]   age_even,
  input  logic [HALF-1:0]   source_odd,
  input  logic [HALF-1:0]   tag_odd,
  input  logic [HALF-1:0]   valid_odd,
  input  logic [HALF-1:0]   rejected_odd,
  input  logic [HALF-1:0]   age_odd,
  input  logic              pending_found,
  input  logic              pending_several,
  input  logic [SLOT_BITS-1:0] pending_slot,
  input  logic [SLOT_BITS-1:0] head,

  output logic              found,
  output logic              more,
  output logic [SLOT_BITS-1:0] slot
);

  logic [1:0][HALF-1:0]   candidates;
  logic [1:0][HALF-1:0]   old_set;
  logic [1:0]        any_old;
  logic [1:0]        half_found;
  logic [1:0]        half_several;
  logic [1:0][INDEX_BITS-1:0] old_index;
  logic [1:0][INDEX_BITS-1:0] all_index;
  logic [1:0][INDEX_BITS-1:0] half_index;
  logic [SLOT_BITS:0]   key [3];
  logic [2:0]        key_valid;
  logic [2:0]        pick;

  assign candidates[0] = source_even & tag_even & valid_even & ~rejected_even;
  assign candidates[1] = source_odd & tag_odd & valid_odd & ~rejected_odd;
  assign old_set[0]    = candidates[0] & age_even;
  assign old_set[1]    = candidates[1] & age_odd;

  // find-first per half, slots at or after the head first
  // the two trees run side by side and their results are picked by the head split, so no
  // 128-bit select waits for the OR of the slots at or after the head
  for (genvar h = 0; h < 2; h++) begin : half
    // the tree over the slots after the head needs no count
    /* verilator lint_off PINCONNECTEMPTY */
    umq_slice_find_first #(.WIDTH(HALF)) u_find_old (
      .bits    (old_set[h]),
      .found   (any_old[h]),
      .several (),
      .index   (old_index[h])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    umq_slice_find_first #(.WIDTH(HALF)) u_find_all (
      .bits    (candidates[h]),
      .found   (half_found[h]),
      .several (half_several[h]),
      .index   (all_index[h])
    );

    assign half_index[h] = any_old[h] ? old_index[h] : all_index[h];
    assign key[h]        = {~any_old[h], half_index[h], 1'(h)};
  end

  // combine to the oldest of both halves and the staged headers
  assign key[2]    = {pending_slot < head, pending_slot};
  assign key_valid = {pending_found, half_found};

  assign pick[0] = key_valid[0] & (~key_valid[1] | (key[0] < key[1])) & (~key_valid[2] | (key[0] < key[2]));
  assign pick[1] = key_valid[1] & ~pick[0] & (~key_valid[2] | (key[1] < key[2]));
  assign pick[2] = ~pick[0] & ~pick[1];

  // more: a second distinct candidate. A second candidate in a half shows in its full tree,
  // wherever the head splits it. The queue offers only its oldest pending match, so a
  // second pending match counts on its own. A pending pick whose slot the copies already
  // show (a staged header under a search with both wildcards, or a done source write) is
  // the same candidate and does not count twice.
  logic [1:0] same_slot;

  assign same_slot[0] = key[0][SLOT_BITS-1:0] == pending_slot;
  assign same_slot[1] = key[1][SLOT_BITS-1:0] == pending_slot;

  assign found = |key_valid;
  assign slot  = ({SLOT_BITS{pick[0]}} & key[0][SLOT_BITS-1:0])
               | ({SLOT_BITS{pick[1]}} & key[1][SLOT_BITS-1:0])
               | ({SLOT_BITS{pick[2]}} & key[2][SLOT_BITS-1:0]);
  assign more  = half_several[0] | half_several[1] | (key_valid[0] & key_valid[1])
               | (key_valid[0] & key_valid[2] & ~same_slot[0])
               | (key_valid[1] & key_valid[2] & ~same_slot[1])
               | (key_valid[2] & pending_several);

endmodule
