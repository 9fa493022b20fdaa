// Seed engine

module seed_engine
  import search_pkg::*;
#(
  parameter int NUM_LANES = 32
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic start,
  input pass_kind_t kind,
  input logic [9:0] base,
  input logic [5:0] count,
  input logic [3:0] subframe,
  output logic [3:0] list_index,
  input logic [9:0] list_id,
  output logic busy,
  output seed_t seed
);

  localparam logic [STATE_W-1:0][STATE_W-1:0] ADVANCE = x2_matrix(1600);
  localparam int DMRS_STEPS = 13;

  // Token of one shadow word
  typedef struct packed {
    logic valid;
    logic gold;
    logic dmrs;
    logic [5:0] lane;
    logic active;
    logic [2:0] v;
    logic [7:0] factor;
    logic [9:0] odd;
    logic [13:0] windows;
  } token_t;

  typedef struct packed {
    logic valid;
    logic gold;
    logic dmrs;
    logic [5:0] lane;
    logic active;
    logic [2:0] v;
    logic [3:0] index;
    logic [9:0] odd;
    logic [13:0] windows;
  } product_t;

  typedef struct packed {
    logic valid;
    logic gold;
    logic dmrs;
    logic [5:0] lane;
    logic active;
    logic [2:0] v;
    logic [STATE_W-1:0] state;
  } ready_t;

  // Lane and word sequence
  logic running;
  logic lte;
  logic sss;
  logic [5:0] lane;
  logic [2:0] word;
  // Identities run past 1023 in the lanes after the last one
  logic [10:0] identity;
  logic [2:0] lte_v;
  logic [6:0] factor_half;
  logic front_ready;
  logic last_word;
  logic dmrs_wait;
  token_t front;
  token_t issued;
  logic engine_clk;

  // SSS window walk, kept across passes
  logic [10:0] walk_id;
  logic [1:0] walk_n2;
  logic [6:0] walk_m1;
  logic [1:0] walk_high;
  logic [6:0] walk_x1;
  logic walk_reset;
  logic walk_step;
  logic [6:0] x0_now;

  assign walk_reset = sss && walk_id > identity && running && word == '0;
  assign walk_step = sss && running && (walk_id < identity || (front_ready && word == 3'd5));

  always_comb begin
    case (4'(3 * walk_high) + 4'(walk_n2))
      4'd0: x0_now = x0_window(0);
      4'd1: x0_now = x0_window(5);
      4'd2: x0_now = x0_window(10);
      4'd3: x0_now = x0_window(15);
      4'd4: x0_now = x0_window(20);
      4'd5: x0_now = x0_window(25);
      4'd6: x0_now = x0_window(30);
      4'd7: x0_now = x0_window(35);
      default: x0_now = x0_window(40);
    endcase
  end

  clock_gate u_engine_gate (
    .clk(clk),
    .en(rst | start | busy | seed.shift),
    .test_en(scan_en),
    .gclk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (rst || walk_reset) begin
      walk_id <= '0;
      walk_n2 <= '0;
      walk_m1 <= '0;
      walk_high <= '0;
      walk_x1 <= 7'd1;
    end else if (walk_step) begin
      walk_id <= walk_id + 11'd1;
      if (walk_n2 != 2'd2) begin
        walk_n2 <= walk_n2 + 2'd1;
      end else begin
        walk_n2 <= '0;
        if (walk_m1 != 7'd111) begin
          walk_m1 <= walk_m1 + 7'd1;
          walk_x1 <= x1s_step(walk_x1);
        end else begin
          walk_m1 <= '0;
          walk_high <= walk_high + 2'd1;
          walk_x1 <= 7'd1;
        end
      end
    end
  end

  // LTE symbols of the six ring words
  function automatic logic [3:0] lte_symbol(input logic [2:0] index);
    case (index)
      3'd0: lte_symbol = 4'd0;
      3'd1: lte_symbol = 4'd1;
      3'd2: lte_symbol = 4'd4;
      3'd3: lte_symbol = 4'd7;
      3'd4: lte_symbol = 4'd8;
      default: lte_symbol = 4'd11;
    endcase
  endfunction

  logic dmrs_busy;
  logic [3:0] dmrs_phase;
  product_t product;
  ready_t advanced;

  assign dmrs_wait = !lte && !sss && (dmrs_busy || issued.valid || product.valid || advanced.valid);
  assign front_ready = running && !dmrs_wait && !(sss && walk_id != identity);
  assign last_word = lte || sss ? word == 3'd5 : 1'b1;
  assign list_index = identity[6:3];

  always_comb begin
    front = '0;
    front.valid = front_ready;
    front.lane = lane;
    front.active = lane < count;
    front.gold = !sss;
    front.dmrs = !lte && !sss;
    if (lte) begin
      front.v = lte_v;
      front.factor = {factor_half, 1'b0} + 8'(lte_symbol(word));
      front.odd = {identity[8:0], 1'b1};
    end else if (sss) begin
      front.windows = {walk_x1, x0_now};
    end else begin
      front.v = {1'b0, list_id[1:0]};
      front.factor = 8'(identity[2:0]) + 8'd1;
      front.odd = 10'(list_id[9:2]) + 10'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      lte <= kind == PASS_LTE;
      sss <= kind == PASS_SSS;
      lane <= '0;
      word <= '0;
      identity <= 11'(base);
      lte_v <= 3'(base % 10'd6);
      factor_half <= 7'(7 * subframe) + 7'd4;
    end else if (front_ready) begin
      word <= last_word ? '0 : word + 3'd1;
      if (last_word) begin
        lane <= lane + 6'd1;
        identity <= identity + 11'd1;
        lte_v <= (lte_v == 3'd5) ? 3'd0 : lte_v + 3'd1;
        if (lane == 6'(NUM_LANES - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Products of c_init in two stages
  logic [12:0] product_low;
  logic [12:0] product_high;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      issued.valid <= 1'b0;
      product.valid <= 1'b0;
    end else begin
      issued.valid <= front.valid;
      product.valid <= issued.valid;
    end
    issued.gold <= front.gold;
    issued.dmrs <= front.dmrs;
    issued.lane <= front.lane;
    issued.active <= front.active;
    issued.v <= front.v;
    issued.factor <= front.factor;
    issued.odd <= front.odd;
    issued.windows <= front.windows;
    product_low <= 13'(issued.factor * issued.odd[4:0]);
    product_high <= 13'(issued.factor * issued.odd[9:5]);
    product.gold <= issued.gold;
    product.dmrs <= issued.dmrs;
    product.lane <= issued.lane;
    product.active <= issued.active;
    product.v <= issued.v;
    product.index <= issued.factor[3:0];
    product.odd <= issued.odd;
    product.windows <= issued.windows;
  end

  // Initial x2 state of the token
  logic [17:0] factor_product;
  logic [STATE_W-1:0] init;

  assign factor_product = 18'(product_low) + (18'(product_high) << 5);

  always_comb begin
    if (product.dmrs) begin
      init = STATE_W'({factor_product[10:0], 1'b0, product.index, 4'd0, product.v[1:0]});
    end else begin
      init = STATE_W'({factor_product, product.odd});
    end
  end

  // Advance x2 by 1600 steps
  logic [STATE_W-1:0] jumped;

  always_comb begin
    for (int b = 0; b < STATE_W; b++) begin
      jumped[b] = ^(init & ADVANCE[b]);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      advanced.valid <= 1'b0;
    end else begin
      advanced.valid <= product.valid;
    end
    advanced.gold <= product.gold;
    advanced.dmrs <= product.dmrs;
    advanced.lane <= product.lane;
    advanced.active <= product.active;
    advanced.v <= product.v;
    advanced.state <= product.gold ? jumped : STATE_W'(product.windows);
  end

  // Emit; DMRS steps on to symbols 3 and 2 of the SSB
  logic [STATE_W-1:0] dmrs_state;
  logic [STATE_W-1:0] dmrs_symbol2;
  logic [5:0] dmrs_lane;
  logic dmrs_active;
  logic [2:0] dmrs_v;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      dmrs_busy <= 1'b0;
      dmrs_phase <= '0;
      seed.shift <= 1'b0;
    end else begin
      seed.shift <= 1'b0;
      if (advanced.valid && advanced.dmrs) begin
        dmrs_busy <= 1'b1;
        dmrs_phase <= 4'd1;
        seed.shift <= 1'b1;
      end else if (advanced.valid) begin
        seed.shift <= 1'b1;
      end else if (dmrs_busy) begin
        dmrs_phase <= dmrs_phase + 4'd1;
        seed.shift <= dmrs_phase >= 4'd8;
        if (dmrs_phase == 4'(DMRS_STEPS - 1)) begin
          dmrs_busy <= 1'b0;
        end
      end
    end
    if (advanced.valid) begin
      dmrs_state <= advanced.state;
      dmrs_lane <= advanced.lane;
      dmrs_active <= advanced.active;
      dmrs_v <= advanced.v;
      seed.lane <= advanced.lane;
      seed.active <= advanced.active;
      seed.v <= advanced.v;
      seed.state <= advanced.dmrs ? advanced.state : (advanced.gold ? x2_jump(advanced.state, 20) : advanced.state);
    end else if (dmrs_busy) begin
      dmrs_state <= x2_jump(dmrs_state, 24);
      if (dmrs_phase == 4'd6) begin
        dmrs_symbol2 <= dmrs_state;
      end
      seed.lane <= dmrs_lane;
      seed.active <= dmrs_active;
      seed.v <= dmrs_v;
      seed.state <= (dmrs_phase == 4'd8) ? dmrs_state : dmrs_symbol2;
    end
  end

  assign busy = running | issued.valid | product.valid | advanced.valid | dmrs_busy;

endmodule
