// Output unit

module output_unit
  import griffon_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // The reset input as applied, for the checks only
  input  logic rst_core_n,
  input  logic scan_en,

  // Drain control
  input  logic drain_start,
  input  logic drain_bank,
  output logic drain_done,

  // Drain reads and annotated beats
  output logic dreq_valid,
  output logic [13:0] dreq_beat,
  output logic dreq_bank,
  input  logic ann_valid,
  input  logic [71:0] ann_data,

  // Report buffer write
  input  logic rptw_valid,
  input  logic [63:0] rptw_data,
  input  logic rptw_last,
  output logic rpt_empty,

  // Annotated grid stream
  output logic [71:0] grid_tdata,
  output logic grid_tvalid,
  output logic grid_tlast,
  input  logic grid_tready,

  // Report stream
  output logic [63:0] rpt_tdata,
  output logic rpt_tvalid,
  output logic rpt_tlast,
  input  logic rpt_tready
);

  localparam int SKID_DEPTH = 8;
  localparam int CAPACITY = SKID_DEPTH + 1;
  localparam int SKID_BITS = $clog2(SKID_DEPTH);
  localparam int REPORT_BITS = $clog2(REPORT_DEPTH);

  // Grid stream: count beats between read issue and the east edge

  logic active;
  logic [13:0] beat_count;
  logic [3:0] outstanding;
  logic transferred;
  logic issue;
  logic dreq_last;

  // Leave room for every beat in flight
  assign issue = (drain_start | active) & ((outstanding - 4'(transferred)) < 4'(CAPACITY));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beat_count <= '0;
      outstanding <= '0;
      transferred <= 1'b0;
      dreq_valid <= 1'b0;
      dreq_last <= 1'b0;
      dreq_bank <= 1'b0;
    end else begin
      transferred <= grid_tvalid & grid_tready;
      outstanding <= outstanding + 4'(issue) - 4'(transferred);
      dreq_valid <= issue;
      if (drain_start) begin
        active <= 1'b1;
        dreq_bank <= drain_bank;
      end
      if (issue) begin
        dreq_last <= beat_count == 14'(LAST_BEAT);
        if (beat_count == 14'(LAST_BEAT)) begin
          beat_count <= '0;
          active <= 1'b0;
        end else begin
          beat_count <= beat_count + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dreq_beat <= beat_count;
    end
  end

  // Mark the last beat on its way back
  logic [DRAIN_LAT-1:0] last_pipe;
  logic arrival_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pipe <= '0;
      drain_done <= 1'b0;
    end else begin
      last_pipe <= {last_pipe[DRAIN_LAT-2:0], dreq_valid & dreq_last};
      drain_done <= ann_valid & arrival_last;
    end
  end

  assign arrival_last = last_pipe[DRAIN_LAT-1];

  // Skid buffer in front of the output register
  logic [SKID_BITS:0] skid_write;
  logic [SKID_BITS:0] skid_read;
  logic skid_empty;
  logic grid_load;
  logic skid_push;
  logic skid_pop;
  logic [72:0] skid_entry [SKID_DEPTH];
  logic [72:0] skid_head;

  assign skid_empty = skid_write == skid_read;
  assign grid_load = grid_tready | ~grid_tvalid;
  assign skid_pop = grid_load & ~skid_empty;
  assign skid_push = ann_valid & (~skid_empty | ~grid_load);
  assign skid_head = skid_entry[skid_read[SKID_BITS-1:0]];

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : skid
    logic entry_clk;
    logic [72:0] entry;

    clock_gate gate (
      .clk(clk),
      .en((skid_push & (skid_write[SKID_BITS-1:0] == SKID_BITS'(e))) | rst),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {arrival_last, ann_data};
    end

    assign skid_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= skid_write + (SKID_BITS + 1)'(1);
      end
      if (skid_pop) begin
        skid_read <= skid_read + (SKID_BITS + 1)'(1);
      end
    end
  end

  // Load the grid output register on ready
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_tvalid <= 1'b0;
    end else if (grid_load) begin
      grid_tvalid <= ~skid_empty | ann_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_load) begin
      grid_tdata <= skid_empty ? ann_data : skid_head[71:0];
      grid_tlast <= skid_empty ? arrival_last : skid_head[72];
    end
  end

  // Report buffer: one report at a time

  logic [REPORT_BITS-1:0] report_write;
  logic [REPORT_BITS-1:0] report_read;
  logic report_write_wrap;
  logic report_read_wrap;
  logic [REPORT_BITS-1:0] last_index;
  logic last_pending;
  logic report_empty;
  logic report_load;
  logic report_pop;
  logic [63:0] report_entry [REPORT_DEPTH];

  assign report_empty = (report_write == report_read) & (report_write_wrap == report_read_wrap);
  assign report_load = rpt_tready | ~rpt_tvalid;
  assign report_pop = report_load & ~report_empty;
  assign rpt_empty = report_empty & ~rpt_tvalid;

  for (genvar e = 0; e < REPORT_DEPTH; e++) begin : report
    logic entry_clk;
    logic [63:0] entry;

    clock_gate gate (
      .clk(clk),
      .en((rptw_valid & (report_write == REPORT_BITS'(e))) | rst),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rptw_data;
    end

    assign report_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_write <= '0;
      report_write_wrap <= 1'b0;
      report_read <= '0;
      report_read_wrap <= 1'b0;
      last_index <= '0;
      last_pending <= 1'b0;
    end else begin
      if (rptw_valid) begin
        if (report_write == REPORT_BITS'(REPORT_DEPTH - 1)) begin
          report_write <= '0;
          report_write_wrap <= ~report_write_wrap;
        end else begin
          report_write <= report_write + REPORT_BITS'(1);
        end
        if (rptw_last) begin
          last_index <= report_write;
        end
      end
      if (report_pop) begin
        if (report_read == REPORT_BITS'(REPORT_DEPTH - 1)) begin
          report_read <= '0;
          report_read_wrap <= ~report_read_wrap;
        end else begin
          report_read <= report_read + REPORT_BITS'(1);
        end
      end
      if (rptw_valid && rptw_last) begin
        last_pending <= 1'b1;
      end else if (report_pop && report_read == last_index) begin
        last_pending <= 1'b0;
      end
    end
  end

  // Load the report output register on ready
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_tvalid <= 1'b0;
    end else if (report_load) begin
      rpt_tvalid <= ~report_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (report_load) begin
      rpt_tdata <= report_entry[report_read];
      rpt_tlast <= last_pending & (report_read == last_index);
    end
  end

  // Check the streams and the buffers
  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    (grid_tvalid && !grid_tready) |=> grid_tvalid && $stable(grid_tdata) && $stable(grid_tlast))
    else $error("output_unit: grid beat changed while stalled");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    (rpt_tvalid && !rpt_tready) |=> rpt_tvalid && $stable(rpt_tdata) && $stable(rpt_tlast))
    else $error("output_unit: report beat changed while stalled");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    !(skid_push && !skid_empty && skid_write[SKID_BITS-1:0] == skid_read[SKID_BITS-1:0]))
    else $error("output_unit: skid buffer overflow");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    outstanding <= 4'(CAPACITY))
    else $error("output_unit: more beats in flight than room");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    $past(rst, DRAIN_LAT) || ann_valid == $past(dreq_valid, DRAIN_LAT))
    else $error("output_unit: annotated beat not DRAIN_LAT after its request");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    drain_start |-> !active)
    else $error("output_unit: drain started while draining");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    !(rptw_valid && !report_empty && report_write == report_read))
    else $error("output_unit: report buffer overflow");

endmodule
