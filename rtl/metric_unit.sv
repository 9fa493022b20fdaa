// Metric unit

module metric_unit
  import search_pkg::*;
#(
  parameter int NUM_LANES = 32,
  localparam int LANE_W = $clog2(NUM_LANES)
) (
  input logic clk,
  input logic rst,
  // The reset input as applied, for the checks only
  input logic rst_core_n,
  input logic scan_en,
  input logic [NUM_LANES-1:0][SUM_W-1:0] hold,
  input logic [NUM_LANES-1:0][2:0] lane_v,
  input logic [NUM_LANES-1:0] lane_active,
  input logic hold_load,
  input logic hold_first,
  input logic hold_last,
  input logic setup,
  input logic compare_en,
  input logic [METRIC_W-1:0] threshold,
  output logic detect,
  output logic [2:0] detect_v,
  output logic busy,
  input logic wb_read,
  input logic [LANE_W-1:0] wb_lane,
  output logic [METRIC_W-1:0] wb_metric
);

  localparam int CLUSTERS = (NUM_LANES + 7) / 8;

  logic pipe_clk;
  logic read_clk;
  logic setup_clk;

  logic rb_first;
  logic rb_last;
  logic [METRIC_W-1:0] threshold_q;
  logic compare_q;

  logic [NUM_LANES-1:0] full;
  logic [CLUSTERS-1:0] cluster_valid;
  logic [CLUSTERS-1:0] cluster_taken;
  logic [CLUSTERS-1:0][SUM_W-1:0] cluster_sum;
  logic [CLUSTERS-1:0][2:0] cluster_v;
  logic [CLUSTERS-1:0][LANE_W-1:0] cluster_lane;
  logic [CLUSTERS-1:0] cluster_first;
  logic [CLUSTERS-1:0] cluster_last;

  // Pass settings, registered beside the compare
  clock_gate u_setup_gate (
    .clk(clk),
    .en(rst | setup),
    .test_en(scan_en),
    .gclk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (rst) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= compare_en;
    end
    threshold_q <= threshold;
  end

  // RB position of the sums in the holding registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_first <= 1'b0;
      rb_last <= 1'b0;
    end else if (hold_load) begin
      rb_first <= hold_first;
      rb_last <= hold_last;
    end
  end

  // Cluster stage
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    localparam int BASE = 8 * c;
    localparam int WIDTH = (NUM_LANES - BASE < 8) ? NUM_LANES - BASE : 8;
    logic [2:0] index;

    metric_cluster #(
      .WIDTH(WIDTH)
    ) u_cluster (
      .clk(clk),
      .rst(rst),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .hold_load(hold_load),
      .lane_active(lane_active[BASE +: WIDTH]),
      .hold(hold[BASE +: WIDTH]),
      .lane_v(lane_v[BASE +: WIDTH]),
      .rb_first(rb_first),
      .rb_last(rb_last),
      .taken(cluster_taken[c]),
      .full(full[BASE +: WIDTH]),
      .valid(cluster_valid[c]),
      .sum(cluster_sum[c]),
      .v(cluster_v[c]),
      .index(index),
      .first(cluster_first[c]),
      .last(cluster_last[c])
    );

    assign cluster_lane[c] = LANE_W'(BASE) | LANE_W'(index);
  end

  // Root stage takes the lowest valid cluster
  logic root_valid;
  logic [MAG_W-1:0] root_mag_i;
  logic [MAG_W-1:0] root_mag_q;
  logic [LANE_W-1:0] root_lane;
  logic [2:0] root_v;
  logic root_first;
  logic root_last;
  logic [SUM_W-1:0] picked_sum;
  logic [2:0] picked_v;
  logic [LANE_W-1:0] picked_lane;
  logic picked_first;
  logic picked_last;
  logic [HOLD_W-1:0] picked_i;
  logic [HOLD_W-1:0] picked_q;
  logic [MAG_W-1:0] negated_i;
  logic [MAG_W-1:0] negated_q;

  assign cluster_taken = cluster_valid & (~cluster_valid + CLUSTERS'(1));

  always_comb begin
    picked_sum = '0;
    picked_v = '0;
    picked_lane = '0;
    picked_first = 1'b0;
    picked_last = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      picked_sum |= cluster_sum[c] & {SUM_W{cluster_taken[c]}};
      picked_v |= cluster_v[c] & {3{cluster_taken[c]}};
      picked_lane |= cluster_lane[c] & {LANE_W{cluster_taken[c]}};
      picked_first |= cluster_first[c] & cluster_taken[c];
      picked_last |= cluster_last[c] & cluster_taken[c];
    end
  end

  // Magnitudes; the bound on S keeps them below 2^14
  assign picked_i = picked_sum[SUM_W-1:HOLD_W];
  assign picked_q = picked_sum[HOLD_W-1:0];
  assign negated_i = ~picked_i[MAG_W-1:0] + MAG_W'(1);
  assign negated_q = ~picked_q[MAG_W-1:0] + MAG_W'(1);

  logic sq1_valid;
  logic sq2_valid;
  logic acc_valid;

  clock_gate u_pipe_gate (
    .clk(clk),
    .en(rst | (|cluster_valid) | root_valid | sq1_valid | sq2_valid | acc_valid),
    .test_en(scan_en),
    .gclk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= |cluster_valid;
    end
    root_mag_i <= picked_i[HOLD_W-1] ? negated_i : picked_i[MAG_W-1:0];
    root_mag_q <= picked_q[HOLD_W-1] ? negated_q : picked_q[MAG_W-1:0];
    root_lane <= picked_lane;
    root_v <= picked_v;
    root_first <= picked_first;
    root_last <= picked_last;
  end

  // Squarer stage one: with m = 128 h + l, the products h h, h l and l l.
  // Bit 1 of a square is always zero, so the two squares leave it out.
  localparam int HALF = MAG_W / 2;

  typedef struct packed {
    logic [2*HALF-1:2] high;
    logic high_odd;
    logic [2*HALF-1:0] mixed;
    logic [2*HALF-1:2] low;
    logic low_odd;
  } parts_t;

  function automatic parts_t parts(input logic [MAG_W-1:0] magnitude);
    parts.high = (2 * HALF - 2)'((2 * HALF)'(magnitude[MAG_W-1:HALF] * magnitude[MAG_W-1:HALF]) >> 2);
    parts.high_odd = magnitude[HALF];
    parts.mixed = magnitude[MAG_W-1:HALF] * magnitude[HALF-1:0];
    parts.low = (2 * HALF - 2)'((2 * HALF)'(magnitude[HALF-1:0] * magnitude[HALF-1:0]) >> 2);
    parts.low_odd = magnitude[0];
  endfunction

  parts_t sq1_i;
  parts_t sq1_q;
  logic [LANE_W-1:0] sq1_lane;
  logic [2:0] sq1_v;
  logic sq1_first;
  logic sq1_last;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      sq1_valid <= 1'b0;
    end else begin
      sq1_valid <= root_valid;
    end
    sq1_i <= parts(root_mag_i);
    sq1_q <= parts(root_mag_q);
    sq1_lane <= root_lane;
    sq1_v <= root_v;
    sq1_first <= root_first;
    sq1_last <= root_last;
  end

  // Squarer stage two: the sum of both squares from their parts
  function automatic logic [SQ_W-1:0] square(input parts_t part);
    square = (SQ_W'({part.high, 1'b0, part.high_odd}) << (2 * HALF)) + (SQ_W'(part.mixed) << (HALF + 1))
      + SQ_W'({part.low, 1'b0, part.low_odd});
  endfunction

  logic [SQ_W-1:0] sq2_square;
  logic [LANE_W-1:0] sq2_lane;
  logic [2:0] sq2_v;
  logic sq2_last;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      sq2_valid <= 1'b0;
    end else begin
      sq2_valid <= sq1_valid;
    end
    sq2_square <= square(sq1_i) + square(sq1_q);
    sq2_lane <= sq1_lane;
    sq2_v <= sq1_v;
    sq2_last <= sq1_last;
  end

  // Lane metrics, read beside squarer stage two
  logic [NUM_LANES-1:0][METRIC_W-1:0] metric;
  logic [METRIC_W-1:0] metric_read;
  logic [LANE_W-1:0] read_lane;

  assign read_lane = sq1_valid ? sq1_lane : wb_lane;

  always_comb begin
    metric_read = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      if (read_lane == LANE_W'(j)) begin
        metric_read = metric[j];
      end
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .en(rst | sq1_valid | wb_read),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  // The first RB of a pass starts the metric from zero
  always_ff @(posedge read_clk) begin
    wb_metric <= metric_read & {METRIC_W{~(sq1_valid & sq1_first)}};
  end

  // Accumulate with saturation. The compare takes its own copy of the sum,
  // unsaturated, because the saturated one drives every metric word.
  logic [METRIC_W:0] total;
  logic [METRIC_W-1:0] acc_value;
  logic [METRIC_W:0] acc_compare;
  logic [LANE_W-1:0] acc_lane;
  logic [2:0] acc_v;
  logic acc_last;

  assign total = {1'b0, wb_metric} + (METRIC_W + 1)'(sq2_square);

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= sq2_valid;
    end
    acc_value <= total[METRIC_W] ? '1 : total[METRIC_W-1:0];
    acc_compare <= total;
    acc_lane <= sq2_lane;
    acc_v <= sq2_v;
    acc_last <= sq2_last;
  end

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_metric
    logic word_clk;
    logic [METRIC_W-1:0] word;

    clock_gate u_word_gate (
      .clk(clk),
      .en(rst | (acc_valid & (acc_lane == LANE_W'(j)))),
      .test_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= acc_value;
    end

    assign metric[j] = word;
  end

  // Compare and mask update in one cycle
  assign detect = acc_valid & acc_last & compare_q & (acc_compare >= {1'b0, threshold_q});
  assign detect_v = acc_v;

  // Busy is registered, so it lags by a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (|full) | (|cluster_valid) | root_valid | sq1_valid | sq2_valid | acc_valid;
    end
  end

  // A lone sum in holding in cycle 1 is accumulated into cycle 6, compared
  // there, and the mask bit it sets is in force from cycle 7
  for (genvar j = 0; j < NUM_LANES; j++) begin : g_loop_check
    lone_sum_loop : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
      $past(full[j] && !$past(full[j]) && (full == (NUM_LANES'(1) << j)) && !(|cluster_valid), 5)
      |-> (acc_valid && acc_lane == LANE_W'(j)));
  end

  // One sum of a lane at a time in the accumulate loop
  metric_read_hazard : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    sq1_valid |-> !((sq2_valid && sq2_lane == sq1_lane) || (acc_valid && acc_lane == sq1_lane)));

  // The pass write-back never meets a sum
  metric_port_free : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    wb_read |-> !sq1_valid);

endmodule
