// Clock gate cell

// Replaces the behavioural clock_gate of the RTL in synthesis, so that every
// gate is one integrated cell with scan_en on its test enable.
module clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
