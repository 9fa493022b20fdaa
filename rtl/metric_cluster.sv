// Collection cluster stage

module metric_cluster
  import search_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input logic clk,
  input logic rst,
  // The reset input as applied, for the checks only
  input logic rst_core_n,
  input logic scan_en,
  input logic hold_load,
  input logic [WIDTH-1:0] lane_active,
  input logic [WIDTH-1:0][SUM_W-1:0] hold,
  input logic [WIDTH-1:0][2:0] lane_v,
  input logic rb_first,
  input logic rb_last,
  input logic taken,
  output logic [WIDTH-1:0] full,
  output logic valid,
  output logic [SUM_W-1:0] sum,
  output logic [2:0] v,
  output logic [2:0] index,
  output logic first,
  output logic last
);

  logic stage_clk;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] take;
  logic load;
  logic [SUM_W-1:0] picked_sum;
  logic [2:0] picked_v;
  logic [2:0] picked_index;

  // Lowest waiting lane
  assign pick = full & (~full + WIDTH'(1));
  assign load = (|full) & (~valid | taken);
  assign take = pick & {WIDTH{load}};

  always_comb begin
    picked_sum = '0;
    picked_v = '0;
    picked_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      picked_sum |= hold[i] & {SUM_W{pick[i]}};
      picked_v |= lane_v[i] & {3{pick[i]}};
      picked_index |= 3'(i) & {3{pick[i]}};
    end
  end

  // Waiting sums
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
    end else begin
      full <= (full & ~take) | (lane_active & {WIDTH{hold_load}});
    end
  end

  // Cluster register
  clock_gate u_stage_gate (
    .clk(clk),
    .en(rst | load | taken),
    .test_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
    sum <= picked_sum;
    v <= picked_v;
    index <= picked_index;
    first <= rb_first;
    last <= rb_last;
  end

  // A holding register is taken before the next RB end
  holding_overrun : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    hold_load |-> ((full & ~take & lane_active) == '0));

endmodule
