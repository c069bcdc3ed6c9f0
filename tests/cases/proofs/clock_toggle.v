// Clock that changes at every solver step
module clock_toggle (
  input clk
);

  always @($global_clock) assume (clk != $past(clk));

endmodule
