// Mask builder

module mask_builder (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // Mask set of the searched bank
  input logic clear,
  input logic search_bank,
  input logic lte_pass,
  input logic [3:0] detect,
  input logic [3:0][2:0] detect_v,
  input logic [3:0][5:0] ctrl_set,
  input logic mbsfn_set,

  // Exclusion flags of a search read pair
  input logic [3:0] search_symbol,
  input logic [2:0] search_k6,
  output logic search_crs0,
  output logic search_crs1,

  // Flags of a drained beat
  input logic drain_bank,
  input logic [3:0] drain_symbol,
  input logic [2:0] drain_k6,
  output logic drain_crs0,
  output logic drain_crs1,
  output logic drain_mbsfn,
  output logic drain_nr
);

  typedef struct packed {
    logic [3:0][5:0] full;
    logic [3:0][5:0] ctrl;
    logic mbsfn;
    logic nr;
  } mask_t;

  mask_t [1:0] mask;

  // Pilot positions of a symbol, bit x for k mod 6 = x
  function automatic logic [5:0] turn(input logic [5:0] by_v);
    turn = {by_v[2:0], by_v[5:3]};
  endfunction

  function automatic logic [5:0] pattern(input logic [3:0][5:0] full, input logic [3:0][5:0] ctrl, input logic [3:0] symbol);
    logic [3:0][5:0] ports;
    ports = full;
    if (symbol < 4'd2) begin
      ports = full | ctrl;
    end
    case (symbol)
      4'd0, 4'd7: pattern = ports[0] | turn(ports[1]);
      4'd4, 4'd11: pattern = turn(ports[0]) | ports[1];
      4'd1: pattern = ports[2] | turn(ports[3]);
      4'd8: pattern = turn(ports[2]) | ports[3];
      default: pattern = '0;
    endcase
  endfunction

  function automatic logic [1:0] pair_flags(input logic [5:0] positions, input logic [2:0] k6);
    logic [8:0] wrapped;
    wrapped = {positions[2:0], positions};
    pair_flags = wrapped[{1'b0, k6} +: 2];
  endfunction

  // Detections and the history step set flags of the searched bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic set_clk;
    logic mine;
    logic [3:0][5:0] found;
    mask_t flags;

    assign mine = search_bank == 1'(b);

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        found[p] = {6{detect[p] & lte_pass}} & (6'b1 << detect_v[p]);
      end
    end

    // Clock the searched bank's set; its detections come late in the cycle
    clock_gate u_set_gate (
      .clk(clk),
      .en(rst | mine),
      .test_en(scan_en),
      .gclk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (rst || clear) begin
        flags <= '0;
      end else begin
        flags.full <= flags.full | found;
        flags.ctrl <= flags.ctrl | ctrl_set;
        flags.mbsfn <= flags.mbsfn | mbsfn_set;
        flags.nr <= flags.nr | (detect[1] & !lte_pass);
      end
    end

    assign mask[b] = flags;
  end

  assign {search_crs1, search_crs0} = pair_flags(pattern(mask[search_bank].full, mask[search_bank].ctrl, search_symbol), search_k6);
  assign {drain_crs1, drain_crs0} = pair_flags(pattern(mask[drain_bank].full, mask[drain_bank].ctrl, drain_symbol), drain_k6);
  assign drain_mbsfn = mask[drain_bank].mbsfn && drain_symbol >= 4'd2;
  assign drain_nr = mask[drain_bank].nr;

endmodule
