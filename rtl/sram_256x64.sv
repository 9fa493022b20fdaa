// Metric macro wrapper

module sram_256x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_ce;
  logic macro_clk;

  // Keep the macro idle in shift
  assign macro_ce = ce & ~scan_en;

  // Clock the macro only when it is accessed
  // Unlike the other gates, this one is not forced on in reset: the macro holds no state
  // that a reset clears, and its chip enable is low in reset.
  clock_gate macro_gate (
    .clk(clk),
    .en(macro_ce),
    .test_en(scan_en),
    .gclk(macro_clk)
  );

  fakeram_256x64 macro (
    .clk(macro_clk),
    .ce_in(macro_ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  // Check the macro in shift
  always @(posedge clk) begin
    if (scan_en) begin
      idle_in_shift : assert (macro_ce !== 1'b1) else $error("%m: macro enabled in shift");
    end
  end

`ifndef SYNTHESIS
  // Check the macro clock against the chip enable
  // Every clk edge with the chip enable high, or in shift, must pass exactly one macro clock
  // edge, and no other clk edge may pass one. The edges are counted on the rising edges and
  // compared on the falling edge, once both have settled.
  int unsigned macro_edges = 0;
  int unsigned checked_edges = 0;
  logic edge_enabled;

  always @(posedge macro_clk) begin
    macro_edges <= macro_edges + 1;
  end

  always @(posedge clk) begin
    edge_enabled <= macro_ce | scan_en;
  end

  always @(negedge clk) begin
    if (!$isunknown(edge_enabled)) begin
      pulse_with_enable : assert (macro_edges - checked_edges == 32'(edge_enabled))
        else $error("%m: %0d macro clock edges in a cycle with enable %b", macro_edges - checked_edges, edge_enabled);
    end
    checked_edges <= macro_edges;
  end
`endif

endmodule
