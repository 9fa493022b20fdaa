// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic [2:0] stages;

  // Assert at once, release after three edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  assign rst_n_out = stages[2];

endmodule
