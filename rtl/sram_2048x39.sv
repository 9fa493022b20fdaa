// Grid macro wrapper

module sram_2048x39 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic macro_ce;

  // Keep the macro idle in shift
  assign macro_ce = ce & ~scan_en;

  fakeram7_2048x39 macro (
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
