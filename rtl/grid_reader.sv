// Grid reader and read broadcast

module grid_reader
  import griffon_pkg::*;
  import search_pkg::*;
#(
  parameter int NUM_LANES = 32,
  localparam int CLUSTERS = (NUM_LANES + 7) / 8
) (
  input logic clk,
  input logic rst,
  // The reset input as applied, for the checks only
  input logic rst_core_n,
  input logic scan_en,

  // Pass control
  input logic pass_start,
  input pass_kind_t pass_kind,
  input logic search_bank,
  input logic nr_setup,
  input logic [3:0] ssb_sym,
  input logic [6:0] ssb_rb,
  output logic nr_ready,
  output logic reading,

  // Exclusion flags of the searched bank
  output logic [3:0] search_symbol,
  output logic [2:0] search_k6,
  input logic search_crs0,
  input logic search_crs1,

  // Broadcast to the lanes and the metric units
  input seed_t seed,
  output beat_t [CLUSTERS-1:0] beat,
  output ring_t [NUM_LANES-1:0] lane_ring,
  output logic [CLUSTERS-1:0] acc_clear,
  output logic [CLUSTERS-1:0] rb_end,
  output seed_t [CLUSTERS-1:0] lane_seed,
  output logic [3:0] hold_load,
  output logic hold_first,
  output logic hold_last,

  // Grid search port
  output logic srd_bank,
  output logic srd_valid0,
  output logic [3:0] srd_macro0,
  output logic [10:0] srd_addr0,
  output logic srd_valid1,
  output logic [3:0] srd_macro1,
  output logic [10:0] srd_addr1,
  // Only the guard flag of the static bits excludes a search RE
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [GRID_WORD_BITS-1:0] srd_data0,
  input logic [GRID_WORD_BITS-1:0] srd_data1,
  /* verilator lint_on UNUSEDSIGNAL */

  // Drain
  input logic drain_start,
  input logic dreq_valid,
  input logic [13:0] dreq_beat,
  input logic dreq_bank,
  output logic drd_bank,
  output logic drd_valid0,
  output logic [3:0] drd_macro0,
  output logic [10:0] drd_addr0,
  output logic drd_valid1,
  output logic [3:0] drd_macro1,
  output logic [10:0] drd_addr1,
  input logic [GRID_WORD_BITS-1:0] drd_data0,
  input logic [GRID_WORD_BITS-1:0] drd_data1,
  output logic [3:0] drain_symbol,
  output logic [2:0] drain_k6,
  input logic drain_crs0,
  input logic drain_crs1,
  input logic drain_mbsfn,
  input logic drain_nr,
  output logic ann_valid,
  output logic [71:0] ann_data
);

  // Grid position as {macro, address} of RE n = 9*address + macro
  typedef logic [14:0] place_t;

  // Move a position by 9*quotient + rest REs
  function automatic place_t walk(input place_t place, input logic [10:0] quotient, input logic [3:0] rest);
    logic [4:0] macro;
    macro = {1'b0, place[14:11]} + {1'b0, rest};
    if (macro >= 5'd9) begin
      walk = {4'(macro - 5'd9), place[10:0] + quotient + 11'd1};
    end else begin
      walk = {macro[3:0], place[10:0] + quotient};
    end
  endfunction

  // Sum and difference of an RE's parts, shared by all lanes
  function automatic element_t element(input logic [31:0] re);
    element.i = re[15:0];
    element.q = re[31:16];
    element.sum = 17'(signed'(re[15:0])) + 17'(signed'(re[31:16]));
    element.diff = 16'((17'(signed'(re[15:0])) - 17'(signed'(re[31:16]))) >> 1);
  endfunction

  // Position of the first RE of symbol l
  function automatic place_t symbol_place(input int l);
    symbol_place = {4'((1200 * l) % 9), 11'((1200 * l) / 9)};
  endfunction

  localparam int GRID_LATENCY = GRID_RD_LAT + 1;
  localparam int DRAIN_LATENCY = DRAIN_LAT;
  localparam int IDLE_CYCLES = (NUM_LANES > NR_BUSY) ? NUM_LANES - NR_BUSY : 0;
  localparam logic [STATE_W-1:0] X1_LTE = x1_window(1620);
  localparam logic [STATE_W-1:0] X1_T1 = x1_window(1600);
  localparam logic [STATE_W-1:0] X1_T2 = x1_window(1720);
  localparam logic [STATE_W-1:0] X1_T3 = x1_window(1768);

  // NR start position, found by walking RB by RB
  place_t nr_base;
  logic [6:0] setup_rbs;
  logic [3:0] setup_symbols;

  always_ff @(posedge clk) begin
    if (rst) begin
      nr_ready <= 1'b0;
      setup_rbs <= '0;
      setup_symbols <= '0;
      nr_base <= '0;
    end else if (nr_setup) begin
      nr_ready <= 1'b0;
      setup_rbs <= ssb_rb;
      setup_symbols <= ssb_sym + 4'd1;
      nr_base <= '0;
    end else if (setup_rbs != '0) begin
      setup_rbs <= setup_rbs - 7'd1;
      nr_base <= walk(nr_base, 1, 3);
    end else if (setup_symbols != '0) begin
      setup_symbols <= setup_symbols - 4'd1;
      nr_base <= walk(nr_base, 133, 3);
    end else begin
      nr_ready <= 1'b1;
    end
  end

  // Read schedule
  typedef enum logic [1:0] {
    SCHEDULE_IDLE,
    SCHEDULE_LOAD,
    SCHEDULE_READ
  } schedule_t;

  schedule_t schedule;
  logic lte;
  logic sss;
  logic [6:0] rb;
  logic [2:0] section;
  logic [3:0] index;
  logic last_rb;
  logic section_end;
  logic rb_done;
  logic single;
  logic idle_cycle;
  place_t [RING-1:0] walker;
  logic [STATE_W-1:0] x1_head;
  logic [STATE_W-1:0] x1_second;
  logic [STATE_W-1:0] x1_third;
  logic [STATE_W-1:0] x1_next;

  assign last_rb = rb == (lte ? 7'(LTE_RBS - 1) : 7'(NR_RBS - 1));
  assign single = !lte && section == 3'd2;
  assign idle_cycle = !lte && section == 3'd3;
  assign section_end = single ? index == 4'd11 : (idle_cycle ? index == 4'(IDLE_CYCLES - 1) : index == 4'd5);
  assign rb_done = section_end && (lte ? section == 3'd5 : (section == 3'(IDLE_CYCLES > 0 ? 3 : 2)));

  // Beat description of this cycle
  logic read_now;
  logic [7:0] kk;
  logic dmrs_single;
  logic sss_single;
  logic [2:0] k6;
  logic [1:0] k4;
  logic step_now;
  logic rotate_now;
  logic [1:0] x1_bits;
  logic [1:0] lte_port;
  logic [5:0] near0;
  logic [2:0] far0;
  logic [2:0] near1;
  logic [2:0] far1;
  logic [2:0] third;
  place_t place0;
  place_t place1;

  assign read_now = schedule == SCHEDULE_READ && !idle_cycle;
  assign kk = 8'(12 * rb) + 8'(index);
  assign dmrs_single = rb < 7'd4 || rb >= 7'd16;
  assign sss_single = kk >= 8'd56 && kk <= 8'd182;
  assign k6 = single ? ((index >= 4'd6) ? 3'(index - 4'd6) : index[2:0]) : ((index >= 4'd3) ? {index[1:0] - 2'd3, 1'b0} : {index[1:0], 1'b0});
  assign k4 = single ? index[1:0] : {index[0], 1'b0};

  // Pair position k mod 6 = 0, 2, 4 as one of three
  assign third = 3'b1 << k6[2:1];

  always_comb begin
    step_now = 1'b0;
    rotate_now = 1'b0;
    near0 = '0;
    far0 = '0;
    near1 = '0;
    far1 = '0;
    x1_bits = x1_head[1:0];
    case (section)
      3'd0: lte_port = 2'd0;
      3'd1: lte_port = 2'd2;
      3'd2: lte_port = 2'd1;
      3'd3: lte_port = 2'd0;
      3'd4: lte_port = 2'd3;
      default: lte_port = 2'd1;
    endcase
    if (lte) begin
      step_now = index == 4'd2 || index == 4'd5;
      rotate_now = index == 4'd5;
      near0 = 6'b1 << k6;
      near1 = third;
      far0 = {third[1:0], third[2]};
      far1 = {third[0], third[2:1]};
      if (index >= 4'd3) begin
        x1_bits = x1_head[3:2];
      end
    end else if (sss) begin
      step_now = single && sss_single;
      if (single && sss_single) begin
        near0 = '1;
      end
    end else if (single) begin
      step_now = dmrs_single && index[1:0] == 2'd3;
      rotate_now = index == 4'd11;
      if (dmrs_single) begin
        near0 = 6'b1 << k4;
      end
    end else begin
      step_now = index[0];
      rotate_now = index == 4'd5;
      near0 = 6'b1 << k4;
      near1 = {2'b00, k4 == 2'd0} | {1'b0, k4 == 2'd2, 1'b0};
    end
  end

  always_comb begin
    case (section)
      3'd0: place0 = walker[0];
      3'd1: place0 = walker[1];
      3'd2: place0 = walker[2];
      3'd3: place0 = walker[3];
      3'd4: place0 = walker[4];
      default: place0 = walker[5];
    endcase
  end
  assign place1 = walk(place0, 0, 1);

  // Symbol of this cycle for the exclusion flags
  assign search_symbol = ssb_sym + ((section == 3'd0) ? 4'd1 : (section == 3'd1) ? 4'd3 : 4'd2);
  assign search_k6 = k6;

  assign x1_next = x1_jump(x1_head, 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      schedule <= SCHEDULE_IDLE;
      lte <= 1'b0;
      sss <= 1'b0;
      rb <= '0;
      section <= '0;
      index <= '0;
    end else begin
      case (schedule)
        SCHEDULE_IDLE: begin
          if (pass_start) begin
            schedule <= SCHEDULE_LOAD;
            lte <= pass_kind == PASS_LTE;
            sss <= pass_kind == PASS_SSS;
          end
        end
        SCHEDULE_LOAD: begin
          schedule <= SCHEDULE_READ;
          rb <= '0;
          section <= '0;
          index <= '0;
        end
        default: begin
          if (!section_end) begin
            index <= index + 4'd1;
          end else begin
            index <= '0;
            if (rb_done) begin
              section <= '0;
              rb <= rb + 7'd1;
              if (last_rb) begin
                schedule <= SCHEDULE_IDLE;
              end
            end else begin
              section <= section + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // Walkers and the x1 streams
  logic walk_clk;

  clock_gate u_walk_gate (
    .clk(clk),
    .en(rst | schedule != SCHEDULE_IDLE | srd_valid0),
    .test_en(scan_en),
    .gclk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (schedule == SCHEDULE_LOAD) begin
      if (lte) begin
        walker <= {symbol_place(11), symbol_place(8), symbol_place(7), symbol_place(4), symbol_place(1), symbol_place(0)};
        x1_head <= X1_LTE;
      end else begin
        walker[0] <= nr_base;
        walker[1] <= walk(nr_base, 266, 6);
        walker[2] <= walk(nr_base, 133, 3);
        x1_head <= X1_T1;
        x1_second <= X1_T3;
        x1_third <= X1_T2;
      end
    end else if (read_now) begin
      for (int w = 0; w < RING; w++) begin
        if (section == 3'(w)) begin
          walker[w] <= walk(walker[w], 0, single ? 4'd1 : 4'd2);
        end
      end
      if (lte) begin
        if (rb_done) begin
          x1_head <= x1_jump(x1_head, 4);
        end
      end else if (rotate_now) begin
        x1_head <= x1_second;
        x1_second <= x1_third;
        x1_third <= step_now ? x1_next : x1_head;
      end else if (step_now) begin
        x1_head <= x1_next;
      end
    end
  end

  // Search requests
  // Search requests leave from a register; the side information waits a
  // cycle more than the grid's latency for it
  always_ff @(posedge walk_clk) begin
    if (rst) begin
      srd_valid0 <= 1'b0;
      srd_valid1 <= 1'b0;
    end else begin
      srd_valid0 <= read_now;
      srd_valid1 <= read_now && !single;
    end
    srd_macro0 <= place0[14:11];
    srd_addr0 <= place0[10:0];
    srd_macro1 <= place1[14:11];
    srd_addr1 <= place1[10:0];
  end

  assign srd_bank = search_bank;

  // Beat side information, in step with the grid read
  typedef struct packed {
    logic live;
    logic load;
    logic rb_end;
    logic first;
    logic last;
    logic nr;
    logic crs0;
    logic crs1;
    logic step;
    logic rotate;
    logic sss;
    logic [1:0] x1;
    logic [1:0] port;
    logic [5:0] near0;
    logic [2:0] far0;
    logic [2:0] near1;
    logic [2:0] far1;
  } side_t;

  side_t side_now;
  side_t [GRID_LATENCY:1] side;
  logic side_live;

  always_comb begin
    side_live = 1'b0;
    for (int i = 1; i <= GRID_LATENCY; i++) begin
      side_live |= side[i].live;
    end
  end
  logic side_clk;

  always_comb begin
    side_now.rb_end = schedule == SCHEDULE_READ && rb_done;
    side_now.live = read_now || side_now.rb_end || schedule == SCHEDULE_LOAD;
    side_now.load = schedule == SCHEDULE_LOAD;
    side_now.first = rb == '0;
    side_now.last = last_rb;
    side_now.nr = !lte;
    side_now.crs0 = search_crs0;
    side_now.crs1 = search_crs1;
    side_now.step = read_now && step_now;
    side_now.rotate = read_now && rotate_now;
    side_now.sss = sss;
    side_now.x1 = x1_bits;
    side_now.port = lte ? lte_port : 2'd1;
    side_now.near0 = near0 & {6{read_now}};
    side_now.far0 = far0 & {3{read_now}};
    side_now.near1 = near1 & {3{read_now}};
    side_now.far1 = far1 & {3{read_now}};
  end

  clock_gate u_side_gate (
    .clk(clk),
    .en(rst | side_now.live | side_live),
    .test_en(scan_en),
    .gclk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (rst) begin
      side <= '0;
    end else begin
      side <= {side[GRID_LATENCY-1:1], side_now};
    end
  end

  // Broadcast root
  beat_t root_beat;
  ring_t root_ring;
  logic root_live;
  logic root_rb_end;
  logic root_first;
  logic root_last;
  logic root_clk;
  logic use0;
  logic use1;
  side_t arrived;

  assign arrived = side[GRID_LATENCY];
  assign use0 = !srd_data0[32] && !(arrived.nr && arrived.crs0);
  assign use1 = !srd_data1[32] && !(arrived.nr && arrived.crs1);

  clock_gate u_root_gate (
    .clk(clk),
    .en(rst | arrived.live | root_live),
    .test_en(scan_en),
    .gclk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (rst) begin
      root_live <= 1'b0;
      root_rb_end <= 1'b0;
      root_ring.load <= 1'b0;
      root_ring.step <= 1'b0;
      root_ring.rotate <= 1'b0;
      root_beat.near0 <= '0;
      root_beat.far0 <= '0;
      root_beat.near1 <= '0;
      root_beat.far1 <= '0;
    end else begin
      root_live <= arrived.live;
      root_rb_end <= arrived.rb_end;
      root_ring.load <= arrived.load;
      root_ring.step <= arrived.step;
      root_ring.rotate <= arrived.rotate;
      root_beat.near0 <= arrived.near0 & {6{use0}};
      root_beat.far0 <= arrived.far0 & {3{use0}};
      root_beat.near1 <= arrived.near1 & {3{use1}};
      root_beat.far1 <= arrived.far1 & {3{use1}};
    end
    root_first <= arrived.first;
    root_last <= arrived.last;
    root_ring.ring3 <= arrived.nr;
    root_ring.sss <= arrived.sss;
    root_beat.x1 <= arrived.x1;
    root_beat.port <= arrived.port;
    root_beat.re0 <= element(srd_data0[31:0]);
    root_beat.re1 <= element(srd_data1[31:0]);
  end

  // Holding loads of the metric units, in step with the lanes
  logic [2:1] hold_pipe;
  logic [2:1] first_pipe;
  logic [2:1] last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pipe <= '0;
    end else begin
      hold_pipe <= {hold_pipe[1], root_rb_end};
    end
    first_pipe <= {first_pipe[1], root_first};
    last_pipe <= {last_pipe[1], root_last};
  end

  assign hold_load = {4{hold_pipe[2]}} & (lte ? 4'b1111 : 4'b0010);
  assign hold_first = first_pipe[2];
  assign hold_last = last_pipe[2];

  // A pass reads until its last RB sums reach the holding registers, and a
  // cycle more, in which the metric units' registered busy rises
  logic read_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_tail <= 1'b0;
    end else begin
      read_tail <= hold_pipe[2] && last_pipe[2];
      if (pass_start) begin
        reading <= 1'b1;
      end else if (read_tail) begin
        reading <= 1'b0;
      end
    end
  end

  // Seed bus root
  seed_t root_seed;
  logic seed_clk;

  clock_gate u_seed_gate (
    .clk(clk),
    .en(rst | seed.shift | root_seed.shift),
    .test_en(scan_en),
    .gclk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (rst) begin
      root_seed.shift <= 1'b0;
    end else begin
      root_seed.shift <= seed.shift;
    end
    root_seed.lane <= seed.lane;
    root_seed.active <= seed.active;
    root_seed.v <= seed.v;
    root_seed.state <= seed.state;
  end

  // Cluster repeaters; the ring controls get a register for each lane, as
  // each of them steers some two hundred flops there
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_repeater
    localparam int BASE = 8 * c;
    localparam int WIDTH = (NUM_LANES - BASE < 8) ? NUM_LANES - BASE : 8;
    logic repeat_clk;
    logic repeat_seed_clk;
    logic live;
    logic rb_end_beat;
    logic clear_q;
    logic rb_end_q;
    beat_t beat_q;
    ring_t [WIDTH-1:0] ring_q;
    seed_t seed_q;

    clock_gate u_repeat_gate (
      .clk(clk),
      .en(rst | root_live | live | clear_q | rb_end_q),
      .test_en(scan_en),
      .gclk(repeat_clk)
    );

    always_ff @(posedge repeat_clk) begin
      if (rst) begin
        live <= 1'b0;
        rb_end_beat <= 1'b0;
        clear_q <= 1'b0;
        rb_end_q <= 1'b0;
        beat_q.near0 <= '0;
        beat_q.far0 <= '0;
        beat_q.near1 <= '0;
        beat_q.far1 <= '0;
        for (int j = 0; j < WIDTH; j++) begin
          ring_q[j].load <= 1'b0;
          ring_q[j].step <= 1'b0;
          ring_q[j].rotate <= 1'b0;
        end
      end else begin
        live <= root_live;
        rb_end_beat <= root_rb_end;
        clear_q <= ring_q[0].load;
        rb_end_q <= rb_end_beat;
        beat_q.near0 <= root_beat.near0;
        beat_q.far0 <= root_beat.far0;
        beat_q.near1 <= root_beat.near1;
        beat_q.far1 <= root_beat.far1;
        for (int j = 0; j < WIDTH; j++) begin
          ring_q[j].load <= root_ring.load;
          ring_q[j].step <= root_ring.step;
          ring_q[j].rotate <= root_ring.rotate;
        end
      end
      for (int j = 0; j < WIDTH; j++) begin
        ring_q[j].ring3 <= root_ring.ring3;
        ring_q[j].sss <= root_ring.sss;
      end
      beat_q.x1 <= root_beat.x1;
      beat_q.port <= root_beat.port;
      beat_q.re0 <= root_beat.re0;
      beat_q.re1 <= root_beat.re1;
    end

    clock_gate u_repeat_seed_gate (
      .clk(clk),
      .en(rst | root_seed.shift | seed_q.shift),
      .test_en(scan_en),
      .gclk(repeat_seed_clk)
    );

    always_ff @(posedge repeat_seed_clk) begin
      if (rst) begin
        seed_q.shift <= 1'b0;
      end else begin
        seed_q.shift <= root_seed.shift;
      end
      seed_q.lane <= root_seed.lane;
      seed_q.active <= root_seed.active;
      seed_q.v <= root_seed.v;
      seed_q.state <= root_seed.state;
    end

    assign beat[c] = beat_q;
    assign lane_ring[BASE +: WIDTH] = ring_q;
    assign acc_clear[c] = clear_q;
    assign rb_end[c] = rb_end_q;
    assign lane_seed[c] = seed_q;
  end

  // Drain position of the requested beat
  place_t drain_place;
  logic [3:0] drain_l;
  logic [9:0] drain_pair;
  logic [1:0] drain_third;
  logic request_bank;
  logic drain_clk;
  logic [DRAIN_LATENCY-1:1] drain_valid;

  clock_gate u_drain_gate (
    .clk(clk),
    .en(rst | drain_start | dreq_valid | (|drain_valid) | ann_valid),
    .test_en(scan_en),
    .gclk(drain_clk)
  );

  // Step to the next beat after each request
  always_ff @(posedge drain_clk) begin
    if (rst || drain_start) begin
      drain_place <= '0;
      drain_l <= '0;
      drain_pair <= '0;
      drain_third <= '0;
    end else if (drain_valid[1]) begin
      drain_place <= walk(drain_place, 0, 2);
      drain_third <= (drain_third == 2'd2) ? 2'd0 : drain_third + 2'd1;
      if (drain_pair == 10'd599) begin
        drain_pair <= '0;
        drain_l <= drain_l + 4'd1;
      end else begin
        drain_pair <= drain_pair + 10'd1;
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= {drain_valid[DRAIN_LATENCY-2:1], dreq_valid};
    end
    request_bank <= dreq_bank;
  end

  // Drain requests come straight from the position registers
  assign drd_bank = request_bank;
  assign drd_valid0 = drain_valid[1];
  assign drd_macro0 = drain_place[14:11];
  assign drd_addr0 = drain_place[10:0];
  assign drd_valid1 = drain_valid[1];
  assign drd_macro1 = walk(drain_place, 0, 1)[14:11];
  assign drd_addr1 = walk(drain_place, 0, 1)[10:0];
  assign drain_symbol = drain_l;
  assign drain_k6 = {drain_third, 1'b0};

  // Mask flags ride beside the grid read
  logic [DRAIN_LATENCY-1:2][3:0] flag_pipe;

  always_ff @(posedge drain_clk) begin
    flag_pipe <= {flag_pipe[DRAIN_LATENCY-2:2], {drain_nr, drain_mbsfn, drain_crs1, drain_crs0}};
  end

  // Merge the flags into the annotated beat
  logic [3:0] mask_flags;
  logic [3:0] flags0;
  logic [3:0] flags1;

  assign mask_flags = flag_pipe[DRAIN_LATENCY-1];
  assign flags0 = {|drd_data0[35:32], mask_flags[3] & (|drd_data0[38:36]), mask_flags[2], mask_flags[0]};
  assign flags1 = {|drd_data1[35:32], mask_flags[3] & (|drd_data1[38:36]), mask_flags[2], mask_flags[1]};

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      ann_valid <= 1'b0;
    end else begin
      ann_valid <= drain_valid[DRAIN_LATENCY-1];
    end
    ann_data <= {flags1, drd_data1[31:0], flags0, drd_data0[31:0]};
  end

  // Beats are requested in order from the first
  drain_order : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    drain_valid[1] |-> !$past(drain_start) && $past(dreq_beat) == 14'(600 * drain_l + drain_pair));

endmodule
