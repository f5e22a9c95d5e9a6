module umq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage <= '0;
    else
      stage <= STAGES'({stage, 1'b1});
  end

  assign rst_n = stage[STAGES-1];

endmodule
