module memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // An x5 gate drives the macro's clock pin and its wire within the tree's slew target. The x1 of
  // clock_gate gives about 210 ps there at the typical corner, and the kit update bans SLVT gates.
  ICGx5_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
