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

  // Keep the macro idle in shift
  assign macro_ce = ce & ~scan_en;

  fakeram_256x64 macro (
    .clk(clk),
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

endmodule
