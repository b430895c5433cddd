// Clock gate for one macro clock pin: a stronger gate than the registers' one, sized for the 25 fF
// clock pin of either macro, because the clock tree does not buffer a net with a single sink

module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx5_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
