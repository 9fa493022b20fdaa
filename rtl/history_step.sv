// MBSFN history and LTE report step

module history_step
  import griffon_pkg::*;
(
  input logic clk,
  input logic rst,
  // The reset input as applied, for the checks only
  input logic rst_core_n,
  input logic scan_en,
  input logic start,
  input logic [2:0] carrier,
  input logic [8:0] lte_first,
  input logic [8:0] lte_last,
  input logic [31:0] lte_threshold,
  input logic [31:0] mbsfn_threshold,
  input logic usable,
  output logic crs_read,
  output logic [7:0] crs_addr,
  input logic [3:0][63:0] crs_rdata,
  output logic hist_ce,
  output logic hist_we,
  output logic [7:0] hist_addr,
  output logic [63:0] hist_wdata,
  input logic [63:0] hist_rdata,
  output logic entry_valid,
  output logic [63:0] entry,
  output logic [3:0][5:0] ctrl_set,
  output logic mbsfn_set,
  output logic [8:0] lte_total,
  output logic busy
);

  localparam int LTE_IDS = 504;

  logic step_clk;

  // Read stage: one CRS word, two identities, a cycle
  logic running;
  logic [7:0] read_q;
  logic read_valid;
  logic [7:0] arrived_q;

  // Compare stage
  typedef struct packed {
    logic valid;
    logic [7:0] q;
    logic [1:0] det;
    logic [1:0][1:0] code;
    logic [1:0] mbsfn_ok;
    logic [1:0] exists;
    logic [1:0] in_range;
    logic [1:0][3:0] old;
    logic [1:0][31:0] m0;
  } compared_t;

  compared_t compared;
  logic [1:0] det_now;
  logic [1:0][1:0] code_now;
  logic [1:0] mbsfn_now;
  logic [1:0] exists_now;
  logic [1:0] in_range_now;
  logic [1:0][3:0] old_now;
  logic [63:0] old_source;
  logic [63:8] old_word;

  // Old entries come with the first word read of a history word
  assign old_source = (arrived_q[2:0] == 3'd0) ? hist_rdata : {old_word, 8'd0};

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      exists_now[e] = {arrived_q, 1'(e)} < 9'(LTE_IDS);
      old_now[e] = usable ? old_source[{arrived_q[2:0], 1'(e), 2'd0} +: 4] : 4'd0;
      in_range_now[e] = exists_now[e] && {arrived_q, 1'(e)} >= lte_first && {arrived_q, 1'(e)} <= lte_last;
      det_now[e] = crs_rdata[0][32*e +: 32] >= lte_threshold;
      mbsfn_now[e] = crs_rdata[0][32*e +: 32] >= mbsfn_threshold;
      if (crs_rdata[2][32*e +: 32] >= lte_threshold && crs_rdata[3][32*e +: 32] >= lte_threshold) begin
        code_now[e] = 2'd2;
      end else if (crs_rdata[1][32*e +: 32] >= lte_threshold) begin
        code_now[e] = 2'd1;
      end else begin
        code_now[e] = 2'd0;
      end
    end
  end

  // Update stage: both identities of a word at once
  logic [63:0] new_word;
  logic [1:0][3:0] fresh;
  logic [1:0] reported;
  logic [1:0] counted;
  logic [1:0] mbsfn_entry;
  logic [4:0] report_count;
  logic second;
  logic double;
  logic write_pending;
  logic [4:0] write_word;
  logic [2:0] v_even;
  logic [1:0] q_third;

  assign q_third = 2'(compared.q % 8'd3);
  assign v_even = {q_third[1:0], 1'b0};

  always_comb begin
    ctrl_set = '0;
    for (int e = 0; e < 2; e++) begin
      logic [3:0] old;
      old = compared.old[e];
      mbsfn_entry[e] = 1'b0;
      if (!compared.exists[e]) begin
        fresh[e] = 4'd0;
      end else if (!compared.in_range[e]) begin
        fresh[e] = old;
      end else if (compared.det[e]) begin
        fresh[e] = {1'b0, compared.code[e], 1'b1};
      end else if (old[0] && compared.mbsfn_ok[e]) begin
        fresh[e] = {1'b1, old[2:1], 1'b1};
        mbsfn_entry[e] = 1'b1;
      end else begin
        fresh[e] = 4'd0;
      end
      counted[e] = compared.in_range[e] && compared.det[e];
      reported[e] = compared.in_range[e] && fresh[e][0];
      if (compared.valid && !second && mbsfn_entry[e]) begin
        ctrl_set[0] |= 6'b1 << (v_even + 3'(e));
        if (old[2:1] != 2'd0) begin
          ctrl_set[1] |= 6'b1 << (v_even + 3'(e));
        end
        if (old[2:1] == 2'd2) begin
          ctrl_set[2] |= 6'b1 << (v_even + 3'(e));
          ctrl_set[3] |= 6'b1 << (v_even + 3'(e));
        end
      end
    end
  end

  // Two report entries in one word take a second cycle; the reads behind it are replayed
  assign double = compared.valid && !second && reported[0] && reported[1] && report_count < 5'd15;
  assign mbsfn_set = compared.valid && !second && (|mbsfn_entry);

  always_comb begin
    logic odd;
    odd = second || !reported[0];
    entry_valid = compared.valid && (second || ((|reported) && report_count < 5'd16));
    entry = {ENTRY_LTE, fresh[odd][3:1], compared.q, odd, 18'd0, compared.m0[odd]};
  end

  // Read the CRS words and the history word of their identities
  assign crs_read = running;
  assign crs_addr = read_q;
  assign hist_ce = (running && read_q[2:0] == 3'd0) || write_pending;
  assign hist_we = write_pending;
  assign hist_addr = write_pending ? {carrier, write_word} : {carrier, read_q[7:3]};
  assign hist_wdata = new_word;
  assign busy = running | read_valid | compared.valid | write_pending;

  clock_gate u_step_gate (
    .clk(clk),
    .en(rst | start | busy),
    .test_en(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      running <= 1'b0;
      read_valid <= 1'b0;
      compared.valid <= 1'b0;
      second <= 1'b0;
      write_pending <= 1'b0;
      report_count <= '0;
      lte_total <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        read_q <= '0;
        report_count <= '0;
        lte_total <= '0;
      end else if (double) begin
        running <= 1'b1;
        read_q <= compared.q + 8'd1;
      end else if (running) begin
        read_q <= read_q + 8'd1;
        running <= read_q != 8'd255;
      end
      read_valid <= running && !double;
      arrived_q <= read_q;
      if (!double) begin
        compared.valid <= read_valid && !second;
        compared.q <= arrived_q;
        compared.det <= det_now;
        compared.code <= code_now;
        compared.mbsfn_ok <= mbsfn_now;
        compared.exists <= exists_now;
        compared.in_range <= in_range_now;
        compared.old <= old_now;
        compared.m0 <= {crs_rdata[0][63:32], crs_rdata[0][31:0]};
      end
      second <= double;
      write_pending <= compared.valid && !double && compared.q[2:0] == 3'd7;
      write_word <= compared.q[7:3];
      if (entry_valid) begin
        report_count <= report_count + 5'd1;
      end
      if (compared.valid && !second) begin
        lte_total <= lte_total + 9'(counted[0]) + 9'(counted[1]);
      end
    end
  end

  // History words: old one captured with its first identities, new one built
  always_ff @(posedge step_clk) begin
    if (read_valid && !second && !double && arrived_q[2:0] == 3'd0) begin
      old_word <= hist_rdata[63:8];
    end
    for (int b = 0; b < 8; b++) begin
      if (compared.valid && !second && compared.q[2:0] == 3'(b)) begin
        new_word[8 * b +: 8] <= {fresh[1], fresh[0]};
      end
    end
  end

  // The history macro reads and writes in different cycles
  history_port : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    !(write_pending && running && read_q[2:0] == 3'd0));

endmodule
