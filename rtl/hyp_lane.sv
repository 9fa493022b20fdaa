// Hypothesis lane

module hyp_lane
  import search_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input beat_t beat,
  input ring_t ring,
  input logic acc_clear,
  input logic rb_end,
  input seed_t seed,
  output logic [3:0][SUM_W-1:0] hold,
  output logic [2:0] v
);

  logic shadow_clk;
  logic head_clk;
  logic body_clk;
  logic flag_clk;
  logic lane_clk;
  logic hold_clk;
  logic [3:0] acc_clk;

  logic [RING-1:0][STATE_W-1:0] shadow;
  logic [2:0] shadow_v;
  logic shadow_active;
  logic [STATE_W-1:0] head;
  logic [RING-1:1][STATE_W-1:0] body;
  logic [5:0] vsel;
  logic active;

  logic [16:0] term_i;
  logic [16:0] term_q;
  logic neg_i;
  logic neg_q;
  logic pilot;
  logic [3:0] port;

  logic [3:0][ACC_W-1:0] acc_i;
  logic [3:0][ACC_W-1:0] acc_q;
  logic [ACC_W-1:0] sum_i;
  logic [ACC_W-1:0] sum_q;

  // Shadow shift from the seed bus
  clock_gate u_shadow_gate (
    .clk(clk),
    .en(rst | (seed.shift & (seed.lane == 6'(LANE)))),
    .test_en(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {seed.state, shadow[RING-1:1]};
    shadow_v <= seed.v;
    shadow_active <= seed.active;
  end

  // Sequence ring
  logic [STATE_W-1:0] advanced;
  logic [STATE_W-1:0] tail;

  always_comb begin
    if (ring.sss) begin
      advanced = {head[STATE_W-1:14], x1s_step(head[13:7]), head[4] ^ head[0], head[6:1]};
    end else begin
      advanced = x2_step(x2_step(head));
    end
    tail = ring.step ? advanced : head;
  end

  clock_gate u_head_gate (
    .clk(clk),
    .en(rst | ring.load | (active & (ring.step | ring.rotate))),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  clock_gate u_body_gate (
    .clk(clk),
    .en(rst | ring.load | (active & ring.rotate)),
    .test_en(scan_en),
    .gclk(body_clk)
  );

  always_ff @(posedge head_clk) begin
    if (ring.load) begin
      head <= shadow[0];
    end else if (ring.rotate) begin
      head <= body[1];
    end else begin
      head <= advanced;
    end
  end

  // Rotate the body; NR passes close the ring after three streams
  always_ff @(posedge body_clk) begin
    if (ring.load) begin
      body <= shadow[RING-1:1];
    end else begin
      body[1] <= body[2];
      body[2] <= ring.ring3 ? tail : body[3];
      body[3] <= body[4];
      body[4] <= body[5];
      body[5] <= tail;
    end
  end

  // Lane flags at pass start
  clock_gate u_flag_gate (
    .clk(clk),
    .en(rst | ring.load),
    .test_en(scan_en),
    .gclk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= shadow_active;
    end
    vsel <= 6'b1 << shadow_v;
  end

  assign v = {vsel[4] | vsel[5], vsel[2] | vsel[3], vsel[1] | vsel[3] | vsel[5]};

  // Pick the pilot of this lane from the beat
  logic hit0_near;
  logic hit0_far;
  logic hit1_near;
  logic hit1_far;

  logic [5:0] vsel_parity;

  assign vsel_parity = by_parity(vsel);
  assign hit0_near = |(beat.near0 & vsel);
  assign hit0_far = |(beat.far0 & vsel_parity[5:3]);
  assign hit1_near = |(beat.near1 & vsel_parity[5:3]);
  assign hit1_far = |(beat.far1 & vsel_parity[2:0]);

  clock_gate u_lane_gate (
    .clk(clk),
    .en(rst | active),
    .test_en(scan_en),
    .gclk(lane_clk)
  );

  // Pick the QPSK or SSS terms of the pilot; QPSK takes I + Q or I - Q
  element_t picked;
  logic c0;
  logic c1;
  logic d;

  assign picked = (hit1_near | hit1_far) ? beat.re1 : beat.re0;
  assign c0 = beat.x1[0] ^ head[0];
  assign c1 = beat.x1[1] ^ head[1];
  assign d = head[0] ^ head[7];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      pilot <= 1'b0;
    end else begin
      pilot <= hit0_near | hit0_far | hit1_near | hit1_far;
    end
    port <= 4'b1 << (beat.port ^ {1'b0, hit0_far | hit1_far});
    if (ring.sss) begin
      term_i <= 17'(signed'(picked.i));
      term_q <= 17'(signed'(picked.q));
      neg_i <= d;
      neg_q <= d;
    end else begin
      term_i <= (c0 ^ c1) ? {picked.diff, picked.sum[0]} : picked.sum;
      term_q <= (c0 ^ c1) ? picked.sum : {picked.diff, picked.sum[0]};
      neg_i <= c0;
      neg_q <= !c1;
    end
  end

  // Add the pilot contribution to its port; a negation enters as a carry
  logic [ACC_W-1:0] base_i;
  logic [ACC_W-1:0] base_q;
  logic zero;

  always_comb begin
    base_i = '0;
    base_q = '0;
    for (int p = 0; p < 4; p++) begin
      base_i |= acc_i[p] & {ACC_W{port[p]}};
      base_q |= acc_q[p] & {ACC_W{port[p]}};
    end
  end

  assign sum_i = base_i + (ACC_W'(signed'(term_i)) ^ {ACC_W{neg_i}}) + ACC_W'(neg_i);
  assign sum_q = base_q + (ACC_W'(signed'(term_q)) ^ {ACC_W{neg_q}}) + ACC_W'(neg_q);

  assign zero = rst | rb_end | acc_clear;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [ACC_W-1:0] port_i;
    logic [ACC_W-1:0] port_q;

    clock_gate u_acc_gate (
      .clk(clk),
      .en(zero | (active & pilot & port[p])),
      .test_en(scan_en),
      .gclk(acc_clk[p])
    );

    always_ff @(posedge acc_clk[p]) begin
      if (zero) begin
        port_i <= '0;
        port_q <= '0;
      end else begin
        port_i <= sum_i;
        port_q <= sum_q;
      end
    end

    assign acc_i[p] = port_i;
    assign acc_q[p] = port_q;
  end

  // Move the RB sums to the holding registers
  clock_gate u_hold_gate (
    .clk(clk),
    .en(rst | (active & rb_end)),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pilot && port[p]) begin
        hold[p] <= {sum_i[ACC_W-1:6], sum_q[ACC_W-1:6]};
      end else begin
        hold[p] <= {acc_i[p][ACC_W-1:6], acc_q[p][ACC_W-1:6]};
      end
    end
  end

endmodule
