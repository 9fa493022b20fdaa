// Griffon-CSD cell search engine

module griffon_csd
  import griffon_pkg::*;
  import search_pkg::*;
#(
  parameter int NUM_LANES = 19
) (
  input logic clk_core,
  input logic clk_fe,
  input logic rst_core_n,
  input logic rst_fe_n,

  input logic [63:0] in_tdata,
  input logic in_tvalid,
  input logic in_tlast,
  output logic in_tready,

  output logic [71:0] grid_tdata,
  output logic grid_tvalid,
  output logic grid_tlast,
  input logic grid_tready,

  output logic [63:0] rpt_tdata,
  output logic rpt_tvalid,
  output logic rpt_tlast,
  input logic rpt_tready,

  input logic scan_en,
  // The scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam int CLUSTERS = (NUM_LANES + 7) / 8;
  localparam int LANE_W = $clog2(NUM_LANES);

  assign scan_out = '0;

  // Resets
  logic rst_fe_n_sync;
  logic rst_fe;
  logic core_reset_n;
  logic rst_core_n_sync;
  logic rst;

  reset_sync u_fe_reset (
    .clk(clk_fe),
    .arst_n(rst_fe_n),
    .rst_n_out(rst_fe_n_sync)
  );

  reset_sync u_core_reset (
    .clk(clk_core),
    .arst_n(core_reset_n),
    .rst_n_out(rst_core_n_sync)
  );

  assign rst_fe = !rst_fe_n_sync;

  // The core reset acts only after the front end has lowered in_tready, so the
  // checks of the core units also stop on rst_core_n itself
  assign rst = !rst_core_n_sync;

  // Input stream and FIFO
  logic fifo_valid;
  logic [64:0] fifo_data;
  logic fifo_ready;
  logic fe_busy;

  fe_ingress u_fe_ingress (
    .clk_fe(clk_fe),
    .rst_fe(rst_fe),
    .rst_fe_n_sync(rst_fe_n_sync),
    .rst_core_n(rst_core_n),
    .core_reset_n(core_reset_n),
    .clk_core(clk_core),
    .rst_core(rst),
    .scan_en(scan_en),
    .in_tdata(in_tdata),
    .in_tvalid(in_tvalid),
    .in_tlast(in_tlast),
    .in_tready(in_tready),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_ready(fifo_ready),
    .fe_busy_core(fe_busy)
  );

  // Ingest
  logic wr_valid;
  logic wr_bank;
  logic [3:0] wr_macro0;
  logic [10:0] wr_addr0;
  logic [38:0] wr_data0;
  logic [3:0] wr_macro1;
  logic [10:0] wr_addr1;
  logic [38:0] wr_data1;
  logic [1:0] bank_free;
  logic fill_start;
  logic fill_bank;
  logic fill_end;
  logic fill_ok;
  bank_desc_t fill_desc;
  logic [15:0] drop_count;

  ingest_writer u_ingest_writer (
    .clk(clk_core),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_ready(fifo_ready),
    .fe_busy(fe_busy),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_macro0(wr_macro0),
    .wr_addr0(wr_addr0),
    .wr_data0(wr_data0),
    .wr_macro1(wr_macro1),
    .wr_addr1(wr_addr1),
    .wr_data1(wr_data1),
    .bank_free(bank_free),
    .fill_start(fill_start),
    .fill_bank(fill_bank),
    .fill_end(fill_end),
    .fill_ok(fill_ok),
    .fill_desc(fill_desc),
    .drop_count(drop_count)
  );

  // Grid
  logic srd_bank;
  logic srd_valid0;
  logic [3:0] srd_macro0;
  logic [10:0] srd_addr0;
  logic srd_valid1;
  logic [3:0] srd_macro1;
  logic [10:0] srd_addr1;
  logic [38:0] srd_data0;
  logic [38:0] srd_data1;
  logic drd_bank;
  logic drd_valid0;
  logic [3:0] drd_macro0;
  logic [10:0] drd_addr0;
  logic drd_valid1;
  logic [3:0] drd_macro1;
  logic [10:0] drd_addr1;
  logic [38:0] drd_data0;
  logic [38:0] drd_data1;

  grid u_grid (
    .clk(clk_core),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_macro0(wr_macro0),
    .wr_addr0(wr_addr0),
    .wr_data0(wr_data0),
    .wr_macro1(wr_macro1),
    .wr_addr1(wr_addr1),
    .wr_data1(wr_data1),
    .srd_bank(srd_bank),
    .srd_valid0(srd_valid0),
    .srd_macro0(srd_macro0),
    .srd_addr0(srd_addr0),
    .srd_valid1(srd_valid1),
    .srd_macro1(srd_macro1),
    .srd_addr1(srd_addr1),
    .srd_data0(srd_data0),
    .srd_data1(srd_data1),
    .drd_bank(drd_bank),
    .drd_valid0(drd_valid0),
    .drd_macro0(drd_macro0),
    .drd_addr0(drd_addr0),
    .drd_valid1(drd_valid1),
    .drd_macro1(drd_macro1),
    .drd_addr1(drd_addr1),
    .drd_data0(drd_data0),
    .drd_data1(drd_data1)
  );

  // Output streams
  logic drain_start;
  logic drain_bank;
  logic drain_done;
  logic dreq_valid;
  logic [13:0] dreq_beat;
  logic dreq_bank;
  logic ann_valid;
  logic [71:0] ann_data;
  logic rptw_valid;
  logic [63:0] rptw_data;
  logic rptw_last;
  logic rpt_empty;

  output_unit u_output_unit (
    .clk(clk_core),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_bank(drain_bank),
    .drain_done(drain_done),
    .dreq_valid(dreq_valid),
    .dreq_beat(dreq_beat),
    .dreq_bank(dreq_bank),
    .ann_valid(ann_valid),
    .ann_data(ann_data),
    .rptw_valid(rptw_valid),
    .rptw_data(rptw_data),
    .rptw_last(rptw_last),
    .rpt_empty(rpt_empty),
    .grid_tdata(grid_tdata),
    .grid_tvalid(grid_tvalid),
    .grid_tlast(grid_tlast),
    .grid_tready(grid_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tlast(rpt_tlast),
    .rpt_tready(rpt_tready)
  );

  // Search control
  logic pass_start;
  pass_kind_t pass_kind;
  logic search_bank;
  logic nr_setup;
  logic [3:0] ssb_sym;
  logic [6:0] ssb_rb;
  logic nr_ready;
  logic reading;
  seed_t seed;
  logic unit_setup;
  logic compare_en;
  logic [METRIC_W-1:0] pass_threshold;
  logic [NUM_LANES-1:0] lane_active;
  logic [3:0] unit_busy;
  logic mask_clear;
  logic lte_pass;
  logic [3:0][5:0] ctrl_set;
  logic mbsfn_set;
  logic wb_start;
  pass_kind_t wb_kind;
  logic [9:0] wb_base;
  logic [5:0] wb_count;
  logic [METRIC_W-1:0] nr_threshold;
  logic wb_busy;
  logic nr_found;
  logic [9:0] nr_found_id;
  logic crs_read;
  logic [7:0] crs_addr;
  logic [3:0][63:0] crs_rdata;
  logic hist_ce;
  logic hist_we;
  logic [7:0] hist_addr;
  logic [63:0] hist_wdata;
  logic [63:0] hist_rdata;
  logic nr_read;
  logic [7:0] nr_addr;
  logic [63:0] nr_rdata;

  search_ctrl #(
    .NUM_LANES(NUM_LANES)
  ) u_search_ctrl (
    .clk(clk_core),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .bank_free(bank_free),
    .fill_start(fill_start),
    .fill_bank(fill_bank),
    .fill_end(fill_end),
    .fill_ok(fill_ok),
    .fill_desc(fill_desc),
    .drop_count(drop_count),
    .drain_start(drain_start),
    .drain_bank(drain_bank),
    .drain_done(drain_done),
    .rptw_valid(rptw_valid),
    .rptw_data(rptw_data),
    .rptw_last(rptw_last),
    .rpt_empty(rpt_empty),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .search_bank(search_bank),
    .nr_setup(nr_setup),
    .ssb_sym(ssb_sym),
    .ssb_rb(ssb_rb),
    .nr_ready(nr_ready),
    .reading(reading),
    .seed(seed),
    .unit_setup(unit_setup),
    .compare_en(compare_en),
    .pass_threshold(pass_threshold),
    .lane_active(lane_active),
    .unit_busy(unit_busy),
    .mask_clear(mask_clear),
    .lte_pass(lte_pass),
    .ctrl_set(ctrl_set),
    .mbsfn_set(mbsfn_set),
    .wb_start(wb_start),
    .wb_kind(wb_kind),
    .wb_base(wb_base),
    .wb_count(wb_count),
    .nr_threshold(nr_threshold),
    .wb_busy(wb_busy),
    .nr_found(nr_found),
    .nr_found_id(nr_found_id),
    .crs_read(crs_read),
    .crs_addr(crs_addr),
    .crs_rdata(crs_rdata),
    .hist_ce(hist_ce),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .nr_read(nr_read),
    .nr_addr(nr_addr),
    .nr_rdata(nr_rdata)
  );

  // Grid reader and broadcast
  logic [3:0] search_symbol;
  logic [2:0] search_k6;
  logic search_crs0;
  logic search_crs1;
  beat_t [CLUSTERS-1:0] beat;
  ring_t [NUM_LANES-1:0] lane_ring;
  logic [CLUSTERS-1:0] acc_clear;
  logic [CLUSTERS-1:0] rb_end;
  seed_t [CLUSTERS-1:0] lane_seed;
  logic [3:0] hold_load;
  logic hold_first;
  logic hold_last;
  logic [3:0] drain_symbol;
  logic [2:0] drain_k6;
  logic drain_crs0;
  logic drain_crs1;
  logic drain_mbsfn;
  logic drain_nr;

  grid_reader #(
    .NUM_LANES(NUM_LANES)
  ) u_grid_reader (
    .clk(clk_core),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .search_bank(search_bank),
    .nr_setup(nr_setup),
    .ssb_sym(ssb_sym),
    .ssb_rb(ssb_rb),
    .nr_ready(nr_ready),
    .reading(reading),
    .search_symbol(search_symbol),
    .search_k6(search_k6),
    .search_crs0(search_crs0),
    .search_crs1(search_crs1),
    .seed(seed),
    .beat(beat),
    .lane_ring(lane_ring),
    .acc_clear(acc_clear),
    .rb_end(rb_end),
    .lane_seed(lane_seed),
    .hold_load(hold_load),
    .hold_first(hold_first),
    .hold_last(hold_last),
    .srd_bank(srd_bank),
    .srd_valid0(srd_valid0),
    .srd_macro0(srd_macro0),
    .srd_addr0(srd_addr0),
    .srd_valid1(srd_valid1),
    .srd_macro1(srd_macro1),
    .srd_addr1(srd_addr1),
    .srd_data0(srd_data0),
    .srd_data1(srd_data1),
    .drain_start(drain_start),
    .dreq_valid(dreq_valid),
    .dreq_beat(dreq_beat),
    .dreq_bank(dreq_bank),
    .drd_bank(drd_bank),
    .drd_valid0(drd_valid0),
    .drd_macro0(drd_macro0),
    .drd_addr0(drd_addr0),
    .drd_valid1(drd_valid1),
    .drd_macro1(drd_macro1),
    .drd_addr1(drd_addr1),
    .drd_data0(drd_data0),
    .drd_data1(drd_data1),
    .drain_symbol(drain_symbol),
    .drain_k6(drain_k6),
    .drain_crs0(drain_crs0),
    .drain_crs1(drain_crs1),
    .drain_mbsfn(drain_mbsfn),
    .drain_nr(drain_nr),
    .ann_valid(ann_valid),
    .ann_data(ann_data)
  );

  // Mask sets
  logic [3:0] detect;
  logic [3:0][2:0] detect_v;

  mask_builder u_mask_builder (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .clear(mask_clear),
    .search_bank(search_bank),
    .lte_pass(lte_pass),
    .detect(detect),
    .detect_v(detect_v),
    .ctrl_set(ctrl_set),
    .mbsfn_set(mbsfn_set),
    .search_symbol(search_symbol),
    .search_k6(search_k6),
    .search_crs0(search_crs0),
    .search_crs1(search_crs1),
    .drain_bank(drd_bank),
    .drain_symbol(drain_symbol),
    .drain_k6(drain_k6),
    .drain_crs0(drain_crs0),
    .drain_crs1(drain_crs1),
    .drain_mbsfn(drain_mbsfn),
    .drain_nr(drain_nr)
  );

  // Hypothesis lanes
  logic [NUM_LANES-1:0][3:0][SUM_W-1:0] lane_hold;
  logic [NUM_LANES-1:0][2:0] lane_v;

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_lane
    hyp_lane #(
      .LANE(j)
    ) u_lane (
      .clk(clk_core),
      .rst(rst),
      .scan_en(scan_en),
      .beat(beat[j/8]),
      .ring(lane_ring[j]),
      .acc_clear(acc_clear[j/8]),
      .rb_end(rb_end[j/8]),
      .seed(lane_seed[j/8]),
      .hold(lane_hold[j]),
      .v(lane_v[j])
    );
  end

  // Metric units, one a port
  logic wb_read;
  logic [LANE_W-1:0] wb_lane;
  logic [3:0][METRIC_W-1:0] wb_metric;

  for (genvar p = 0; p < 4; p++) begin : g_unit
    logic [NUM_LANES-1:0][SUM_W-1:0] port_hold;

    for (genvar j = 0; j < NUM_LANES; j++) begin : g_hold
      assign port_hold[j] = lane_hold[j][p];
    end

    metric_unit #(
      .NUM_LANES(NUM_LANES)
    ) u_unit (
      .clk(clk_core),
      .rst(rst),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .hold(port_hold),
      .lane_v(lane_v),
      .lane_active(lane_active),
      .hold_load(hold_load[p]),
      .hold_first(hold_first),
      .hold_last(hold_last),
      .setup(unit_setup),
      .compare_en(compare_en),
      .threshold(pass_threshold),
      .detect(detect[p]),
      .detect_v(detect_v[p]),
      .busy(unit_busy[p]),
      .wb_read(wb_read),
      .wb_lane(wb_lane),
      .wb_metric(wb_metric[p])
    );
  end

  metric_store #(
    .NUM_LANES(NUM_LANES)
  ) u_metric_store (
    .clk(clk_core),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .wb_start(wb_start),
    .wb_kind(wb_kind),
    .wb_base(wb_base),
    .wb_count(wb_count),
    .nr_threshold(nr_threshold),
    .wb_read(wb_read),
    .wb_lane(wb_lane),
    .wb_metric(wb_metric),
    .wb_busy(wb_busy),
    .nr_found(nr_found),
    .nr_found_id(nr_found_id),
    .crs_read(crs_read),
    .crs_addr(crs_addr),
    .crs_rdata(crs_rdata),
    .hist_ce(hist_ce),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .nr_read(nr_read),
    .nr_addr(nr_addr),
    .nr_rdata(nr_rdata)
  );

  // Two grid ports never share a bank
  grid_banks : assert property (@(posedge clk_core) disable iff (rst || !rst_core_n)
    !(wr_valid && srd_valid0 && wr_bank == srd_bank) &&
    !(wr_valid && drd_valid0 && wr_bank == drd_bank) &&
    !(srd_valid0 && drd_valid0 && srd_bank == drd_bank));

endmodule
