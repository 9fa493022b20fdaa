// NR report step

module nr_report_step
  import griffon_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic start,
  input logic [4:0] cells,
  output logic [3:0] list_index,
  input logic [9:0] list_id,
  output logic nr_read,
  output logic [7:0] nr_addr,
  input logic [63:0] nr_rdata,
  output logic entry_valid,
  output logic [63:0] entry,
  output logic busy
);

  logic step_clk;
  logic running;
  logic best_phase;
  logic [4:0] current;
  logic emit;
  logic [9:0] previous_id;
  logic [1:0] cell_field;
  logic [15:0] sss_metric;

  // Two reads a current: SSS word, then best SSB word
  assign list_index = current[3:0];
  assign nr_read = running && (best_phase || current != cells);
  assign nr_addr = best_phase ? {6'b111111, current[3:2]} : list_id[9:2];
  assign busy = running;

  // The entry of a current leaves while the next one is read
  assign entry_valid = running && !best_phase && emit;
  assign entry = {ENTRY_NR, previous_id, nr_rdata[16 * cell_field +: 16], 20'd0, sss_metric};

  clock_gate u_step_gate (
    .clk(clk),
    .en(rst | start | running),
    .test_en(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= cells != '0;
      best_phase <= 1'b0;
      current <= '0;
      emit <= 1'b0;
    end else if (running) begin
      best_phase <= !best_phase && current != cells;
      if (best_phase) begin
        sss_metric <= nr_rdata[16 * previous_id[1:0] +: 16];
        cell_field <= current[1:0];
        current <= current + 5'd1;
        emit <= 1'b1;
      end else begin
        previous_id <= list_id;
        if (current == cells) begin
          running <= 1'b0;
        end
      end
    end
  end

endmodule
