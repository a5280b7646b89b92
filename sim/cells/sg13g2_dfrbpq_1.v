// Behavioural model of the kit's flip-flop with reset for the project's own simulations
module sg13g2_dfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

endmodule
