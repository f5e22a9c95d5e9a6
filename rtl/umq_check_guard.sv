// Guard for the slice's assertions, in simulation only. Gate-level runs start every flop
// at random, reset_n included, so checks_on rises once reset_n has been low at two edges
// in a row, after which reset_n follows the real reset. Synthesis leaves the instances
// out (they sit under `ifndef SYNTHESIS), so the netlist does not change.
module umq_check_guard (
  input  logic clk,
  input  logic reset_n,
  output bit   checks_on
);

  bit reset_low = 1'b0;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    reset_low <= !reset_n;
    if (!reset_n && reset_low) checks_on <= 1'b1;
  end

endmodule
