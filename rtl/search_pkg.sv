// Search core definitions

package search_pkg;

  // Pass kinds
  typedef enum logic [1:0] {
    PASS_LTE = 2'd0,
    PASS_SSS = 2'd1,
    PASS_DMRS = 2'd2
  } pass_kind_t;

  // Datapath widths
  // A port collects at most nine pilots of magnitude 2^16 in an RB, so the
  // coherent sum stays below 2^20 and S >>> 6 below 2^14 in magnitude.
  localparam int ACC_W = 21;
  localparam int HOLD_W = ACC_W - 6;
  localparam int MAG_W = HOLD_W - 1;
  localparam int SQ_W = 2 * MAG_W;
  localparam int METRIC_W = 32;
  localparam int STATE_W = 31;
  localparam int SUM_W = 2 * HOLD_W;
  localparam int RING = 6;

  // Read schedule
  localparam int LTE_RBS = 100;
  localparam int NR_RBS = 20;
  localparam int NR_BUSY = 24;

  // Sequence ring controls of one read beat, one copy a lane
  typedef struct packed {
    logic load;
    logic step;
    logic rotate;
    logic ring3;
    logic sss;
  } ring_t;

  // One RE as the lanes take it: I, Q, I + Q and I - Q, whose last bits agree
  typedef struct packed {
    logic [16:1] diff;
    logic [16:0] sum;
    logic [15:0] q;
    logic [15:0] i;
  } element_t;

  // Position sets of a pair: RE1 and the far port of RE0 sit at odd k mod 6
  // and the far port of RE1 at even k mod 6, so those sets keep three bits
  // Odd positions in the upper half, even ones in the lower
  function automatic logic [5:0] by_parity(input logic [5:0] positions);
    by_parity = {positions[5], positions[3], positions[1], positions[4], positions[2], positions[0]};
  endfunction

  // Lane broadcast of one read beat
  typedef struct packed {
    logic [1:0] x1;
    logic [1:0] port;
    logic [5:0] near0;
    logic [2:0] far0;
    logic [2:0] near1;
    logic [2:0] far1;
    element_t re0;
    element_t re1;
  } beat_t;

  // Seed word for the lane shadows
  typedef struct packed {
    logic shift;
    logic [5:0] lane;
    logic active;
    logic [2:0] v;
    logic [STATE_W-1:0] state;
  } seed_t;

  // Gold x2 window after one step
  function automatic logic [STATE_W-1:0] x2_step(input logic [STATE_W-1:0] w);
    x2_step = {w[3] ^ w[2] ^ w[1] ^ w[0], w[STATE_W-1:1]};
  endfunction

  // Gold x1 window after one step
  function automatic logic [STATE_W-1:0] x1_step(input logic [STATE_W-1:0] w);
    x1_step = {w[3] ^ w[0], w[STATE_W-1:1]};
  endfunction

  // Gold x2 window after k steps, k at most 27
  function automatic logic [STATE_W-1:0] x2_jump(input logic [STATE_W-1:0] w, input int k);
    logic [STATE_W+26:0] ext;
    ext = '0;
    ext[STATE_W-1:0] = w;
    for (int i = 0; i < k; i++) begin
      ext[STATE_W+i] = ext[i+3] ^ ext[i+2] ^ ext[i+1] ^ ext[i];
    end
    x2_jump = ext[k +: STATE_W];
  endfunction

  // Gold x1 window after k steps, k at most 27
  function automatic logic [STATE_W-1:0] x1_jump(input logic [STATE_W-1:0] w, input int k);
    logic [STATE_W+26:0] ext;
    ext = '0;
    ext[STATE_W-1:0] = w;
    for (int i = 0; i < k; i++) begin
      ext[STATE_W+i] = ext[i+3] ^ ext[i];
    end
    x1_jump = ext[k +: STATE_W];
  endfunction

  // Gold x1 window at position n
  function automatic logic [STATE_W-1:0] x1_window(input int n);
    logic [STATE_W-1:0] w;
    w = STATE_W'(1);
    for (int i = 0; i < n; i++) begin
      w = x1_step(w);
    end
    x1_window = w;
  endfunction

  // Rows of the x2 advance by n steps over GF(2)
  function automatic logic [STATE_W-1:0][STATE_W-1:0] x2_matrix(input int n);
    logic [STATE_W-1:0] column;
    logic [STATE_W-1:0][STATE_W-1:0] rows;
    rows = '0;
    for (int i = 0; i < STATE_W; i++) begin
      column = STATE_W'(1) << i;
      for (int s = 0; s < n; s++) begin
        column = x2_step(column);
      end
      for (int b = 0; b < STATE_W; b++) begin
        rows[b][i] = column[b];
      end
    end
    x2_matrix = rows;
  endfunction

  // SSS x0 window at position m
  function automatic logic [6:0] x0_window(input int m);
    logic [6:0] w;
    w = 7'd1;
    for (int i = 0; i < m; i++) begin
      w = {w[4] ^ w[0], w[6:1]};
    end
    x0_window = w;
  endfunction

  // SSS x1 window after one step
  function automatic logic [6:0] x1s_step(input logic [6:0] w);
    x1s_step = {w[1] ^ w[0], w[6:1]};
  endfunction

endpackage
