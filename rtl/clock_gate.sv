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

endmodule
