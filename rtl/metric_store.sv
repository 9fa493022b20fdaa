// Metric macros and pass write-back

module metric_store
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

  // Write-back of a pass
  input logic wb_start,
  input pass_kind_t wb_kind,
  input logic [9:0] wb_base,
  input logic [5:0] wb_count,
  input logic [METRIC_W-1:0] nr_threshold,
  output logic wb_read,
  output logic [LANE_W-1:0] wb_lane,
  input logic [3:0][METRIC_W-1:0] wb_metric,
  output logic wb_busy,
  output logic nr_found,
  output logic [9:0] nr_found_id,

  // Report steps
  input logic crs_read,
  input logic [7:0] crs_addr,
  output logic [3:0][63:0] crs_rdata,
  input logic hist_ce,
  input logic hist_we,
  input logic [7:0] hist_addr,
  input logic [63:0] hist_wdata,
  output logic [63:0] hist_rdata,
  input logic nr_read,
  input logic [7:0] nr_addr,
  output logic [63:0] nr_rdata
);

  // Lane walk, one lane a cycle
  logic running;
  logic lte;
  logic sss;
  logic [5:0] lane;
  logic [5:0] last_lane;
  logic [9:0] id;
  logic [7:0] word;
  logic first_of_word;
  logic last_of_word;
  logic issue;
  logic store_clk;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic [7:0] word;
    logic [9:0] id;
  } step_t;

  step_t merge;
  step_t late;
  logic write_pending;
  logic [7:0] write_addr;

  always_comb begin
    if (lte) begin
      word = id[8:1];
      first_of_word = lane == '0 || id[0] == 1'b0;
      last_of_word = lane == last_lane || id[0] == 1'b1;
    end else if (sss) begin
      word = id[9:2];
      first_of_word = lane == '0 || id[1:0] == 2'd0;
      last_of_word = lane == last_lane || id[1:0] == 2'd3;
    end else begin
      word = {6'b111111, id[6:5]};
      first_of_word = lane == '0 || id[4:0] == 5'd0;
      last_of_word = lane == last_lane || id[4:0] == 5'd31;
    end
  end

  // A word read waits while the macro writes the word before it
  assign issue = running && !(first_of_word && write_pending);
  assign wb_read = issue;
  assign wb_lane = LANE_W'(lane);
  assign wb_busy = running | merge.valid | late.valid | write_pending;

  clock_gate u_store_gate (
    .clk(clk),
    .en(rst | wb_start | wb_busy),
    .test_en(scan_en),
    .gclk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (rst) begin
      running <= 1'b0;
      merge.valid <= 1'b0;
      late.valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (wb_start) begin
        running <= 1'b1;
        lte <= wb_kind == PASS_LTE;
        sss <= wb_kind == PASS_SSS;
        lane <= '0;
        last_lane <= wb_count - 6'd1;
        id <= wb_base;
      end else if (issue) begin
        lane <= lane + 6'd1;
        id <= id + 10'd1;
        if (lane == last_lane) begin
          running <= 1'b0;
        end
      end
      merge.valid <= issue;
      late.valid <= merge.valid && !lte;
      write_pending <= lte ? merge.valid && merge.last : late.valid && late.last;
    end
    merge.first <= first_of_word;
    merge.last <= last_of_word;
    merge.word <= word;
    merge.id <= id;
    late.first <= merge.first;
    late.last <= merge.last;
    late.word <= merge.word;
    late.id <= merge.id;
    write_addr <= lte ? merge.word : late.word;
  end

  // Macro access: word read with the first lane, write after the last
  logic read_word;
  logic write_word;
  logic [7:0] store_addr;

  assign read_word = issue && first_of_word;
  assign write_word = write_pending;
  assign store_addr = write_word ? write_addr : word;

  // Merge each lane into its word. An NR word compares with what the macro
  // holds, so its read data and new field are registered first, a cycle later.
  logic [3:0][63:0] working;
  logic [63:0] nr_held;
  logic [15:0] field_value;
  logic [12:0] best;
  logic [3:0] field_hot;
  logic write_always;
  logic [63:0] nr_base;
  logic [63:0] nr_merged;
  logic [12:0] stored;
  logic nr_hit;
  logic [1:0] field_now;

  assign field_now = sss ? merge.id[1:0] : merge.id[4:3];

  always_ff @(posedge store_clk) begin
    if (merge.valid && !lte) begin
      if (merge.first) begin
        nr_held <= nr_rdata;
      end
      best <= (wb_metric[1][31:29] != '0) ? '1 : wb_metric[1][28:16];
      if (sss) begin
        field_value <= (wb_metric[1][31:24] != '0) ? '1 : wb_metric[1][23:8];
      end else begin
        field_value <= {merge.id[2:0], (wb_metric[1][31:29] != '0) ? 13'h1FFF : wb_metric[1][28:16]};
      end
      field_hot <= 4'b1 << field_now;
      write_always <= sss || merge.id[2:0] == 3'd0;
      nr_hit <= sss && wb_metric[1] >= nr_threshold;
    end
  end

  assign nr_base = late.first ? nr_held : working[1];

  always_comb begin
    stored = '0;
    for (int f = 0; f < 4; f++) begin
      stored |= nr_base[16 * f +: 13] & {13{field_hot[f]}};
    end
    nr_merged = nr_base;
    for (int f = 0; f < 4; f++) begin
      if (field_hot[f] && (write_always || best > stored)) begin
        nr_merged[16 * f +: 16] = field_value;
      end
    end
  end

  logic [3:0][63:0] crs_merged;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      crs_merged[p] = merge.first ? crs_rdata[p] : working[p];
      if (merge.id[0]) begin
        crs_merged[p][63:32] = wb_metric[p];
      end else begin
        crs_merged[p][31:0] = wb_metric[p];
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (merge.valid && lte) begin
      working <= crs_merged;
    end else if (late.valid) begin
      working[1] <= nr_merged;
    end
  end

  // NR cells found, in lane order
  assign nr_found = late.valid && nr_hit;
  assign nr_found_id = late.id;

  // CRS macros of the four ports
  for (genvar p = 0; p < 4; p++) begin : g_crs
    sram_256x64 u_crs (
      .clk(clk),
      .scan_en(scan_en),
      .ce(crs_read | (lte & (read_word | write_word))),
      .we(lte & write_word),
      .addr(crs_read ? crs_addr : store_addr),
      .wdata(working[p]),
      .rdata(crs_rdata[p])
    );
  end

  // History macro beside unit 0
  sram_256x64 u_history (
    .clk(clk),
    .scan_en(scan_en),
    .ce(hist_ce),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata),
    .rdata(hist_rdata)
  );

  // NR macro beside unit 1
  sram_256x64 u_nr (
    .clk(clk),
    .scan_en(scan_en),
    .ce(nr_read | (!lte & (read_word | write_word))),
    .we(!lte & write_word),
    .addr(nr_read ? nr_addr : store_addr),
    .wdata(working[1]),
    .rdata(nr_rdata)
  );

  // Report steps and write-back take turns
  macro_turns : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    (crs_read || nr_read) |-> !wb_busy);

  // One macro access a cycle
  one_access : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    !(read_word && write_word));

endmodule
