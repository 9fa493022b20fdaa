// Four-state reset of the gate netlist

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.7407ns;
  localparam realtime FE_PERIOD = 2.0345ns;
  localparam int RESET_FE_CYCLES = 16;
  localparam int UNKNOWN_FE_CYCLES = 4;
  localparam int READY_LIMIT_FE_CYCLES = 200;
  localparam int AFTER_READY_FE_CYCLES = 32;
  localparam int REPORTED_UNKNOWNS = 10;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n;
  logic rst_fe_n;
  logic [63:0] in_tdata;
  logic in_tvalid;
  logic in_tlast;
  logic in_tready;
  logic [71:0] grid_tdata;
  logic grid_tvalid;
  logic grid_tlast;
  logic grid_tready;
  logic [63:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tlast;
  logic rpt_tready;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  griffon_csd dut (.*);

  // Run both clocks at their functional rates
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FE_PERIOD / 2) clk_fe = ~clk_fe;

  // Check state
  bit checking = 1'b0;
  int unknowns = 0;
  int faults = 0;
  int core_samples = 0;
  int fe_samples = 0;

  task automatic report_unknown(string port, logic value, string clock);
    unknowns++;
    if (unknowns <= REPORTED_UNKNOWNS) begin
      $error("reset: %s is %b at %0t (%s edge)", port, value, $realtime, clock);
    end
  endtask

  task automatic expect_low(string port, logic value);
    if (value !== 1'b0) begin
      faults++;
      $error("reset: %s is %b at the end of the reset, not 0", port, value);
    end
  endtask

  // Check the core outputs at every clk_core edge
  always @(posedge clk_core) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(grid_tvalid)) report_unknown("grid_tvalid", grid_tvalid, "clk_core");
      if ($isunknown(grid_tlast)) report_unknown("grid_tlast", grid_tlast, "clk_core");
      if ($isunknown(rpt_tvalid)) report_unknown("rpt_tvalid", rpt_tvalid, "clk_core");
      if ($isunknown(rpt_tlast)) report_unknown("rpt_tlast", rpt_tlast, "clk_core");
    end
  end

  // Check the FE output at every clk_fe edge
  always @(posedge clk_fe) begin
    if (checking) begin
      fe_samples++;
      if ($isunknown(in_tready)) report_unknown("in_tready", in_tready, "clk_fe");
    end
  end

  initial begin
    int ready_cycle;

    // Print times in picoseconds
    $timeformat(-12, 0, " ps", 0);

    // Hold the functional inputs quiet
    // The resets are unknown at first, so nothing but the reset sequence sets the state.
    rst_core_n = 1'bx;
    rst_fe_n = 1'bx;
    in_tdata = '0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    grid_tready = 1'b1;
    rpt_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (UNKNOWN_FE_CYCLES) @(posedge clk_fe);

    // Show the start state
    $display("reset: before the reset in_tready %b, grid_tvalid %b, grid_tlast %b, rpt_tvalid %b, rpt_tlast %b",
             in_tready, grid_tvalid, grid_tlast, rpt_tvalid, rpt_tlast);

    // Assert both resets for the minimum length
    #(FE_PERIOD / 4);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #(RESET_FE_CYCLES * FE_PERIOD);

    // Check the outputs at the end of the reset
    checking = 1'b1;
    expect_low("in_tready", in_tready);
    expect_low("grid_tvalid", grid_tvalid);
    expect_low("rpt_tvalid", rpt_tvalid);

    // Release both resets and wait for in_tready
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    ready_cycle = -1;
    for (int cycle = 1; cycle <= READY_LIMIT_FE_CYCLES; cycle++) begin
      @(posedge clk_fe);
      if (in_tready === 1'b1) begin
        ready_cycle = cycle;
        break;
      end
    end
    if (ready_cycle < 0) begin
      faults++;
      $error("reset: in_tready did not rise within %0d clk_fe cycles of the release", READY_LIMIT_FE_CYCLES);
    end else begin
      $display("reset: in_tready rose %0d clk_fe cycles after the release", ready_cycle);
    end

    // Keep checking a while after in_tready rose
    repeat (AFTER_READY_FE_CYCLES) @(posedge clk_fe);
    checking = 1'b0;

    // Report the data outputs for information
    $display("reset: unknown bits after the run, for information: grid_tdata %0d, rpt_tdata %0d, scan_out %0d",
             $countbits(grid_tdata, 1'bx, 1'bz), $countbits(rpt_tdata, 1'bx, 1'bz),
             $countbits(scan_out, 1'bx, 1'bz));
    $display("reset: %0d clk_core and %0d clk_fe samples of the control outputs, %0d unknown",
             core_samples, fe_samples, unknowns);
    if (unknowns != 0 || faults != 0) begin
      $fatal(1, "reset: FAIL");
    end
    $display("reset: PASS");
    $finish;
  end

endmodule
