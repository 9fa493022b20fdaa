// Clock gate

module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!clk) begin
      enable_latched = en | test_en;
    end
  end

  assign gclk = clk & enable_latched;

  // Check the output edges
  always @(posedge gclk) begin
    rise_with_clock : assert (clk !== 1'b0) else $error("%m: gated clock rose while the clock was low");
  end

endmodule
