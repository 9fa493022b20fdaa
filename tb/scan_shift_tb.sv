// Scan shift of the gate netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam realtime SHIFT_PERIOD = 5.0ns;
  localparam realtime INPUT_DELAY = 1.0ns;
  localparam realtime OUTPUT_DELAY = 1.0ns;
  localparam int REPORTED_MISMATCHES = 5;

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  griffon_csd dut (.*);

  // Run both clocks at the shift rate
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2) clk_fe = ~clk_fe;

  // Chain table
  int chain_clock [CHAINS];
  int chain_length [CHAINS];
  int chain_polarity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Read the chain table
  // One line a chain: chain, clock (0 clk_core, 1 clk_fe), flops, link inverters, polarity.
  task automatic read_chains(string path);
    int file;
    int chain;
    int clock;
    int length;
    int inverters;
    int polarity;
    int lines;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open chain table %s", path);
    end
    lines = 0;
    while ($fscanf(file, "%d %d %d %d %d", chain, clock, length, inverters, polarity) == 5) begin
      if (chain < 0 || chain >= CHAINS || length < 1) begin
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, path);
      end
      chain_clock[chain] = clock;
      chain_length[chain] = length;
      chain_polarity[chain] = polarity;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      $fatal(1, "scan shift: %s lists %0d chains, the block has %0d", path, lines, CHAINS);
    end
  endtask

  task automatic wait_rise(int clock);
    if (clock == 0) begin
      @(posedge clk_core);
    end else begin
      @(posedge clk_fe);
    end
  endtask

  // Shift a random pattern through one chain
  // The bit taken at rise k must leave at scan_out after rise k + length - 1, so every
  // output from that rise on is checked, one pattern bit for every flop of the chain.
  task automatic shift_chain(int chain);
    bit pattern [];
    int length;
    logic expected;
    logic seen;

    length = chain_length[chain];
    pattern = new[length];
    foreach (pattern[bit_index]) begin
      pattern[bit_index] = 1'($urandom);
    end

    scan_in[chain] = pattern[0];
    for (int rise = 0; rise < 2 * length - 1; rise++) begin
      wait_rise(chain_clock[chain]);

      // Drive the next bit
      #(INPUT_DELAY);
      scan_in[chain] = rise + 1 < length ? pattern[rise + 1] : 1'b0;

      // Check the output
      #(SHIFT_PERIOD - INPUT_DELAY - OUTPUT_DELAY);
      if (rise >= length - 1) begin
        expected = pattern[rise - length + 1] ^ 1'(chain_polarity[chain]);
        seen = scan_out[chain];
        checked[chain]++;
        if (seen !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED_MISMATCHES) begin
            $error("scan shift: chain %0d cycle %0d (bit %0d of %0d): expected %b, seen %b",
                   chain, rise + 1, rise - length + 2, length, expected, seen);
          end
        end
      end
    end
  endtask

  initial begin
    string chains_path;
    int failed;

    // Hold the functional inputs quiet
    // Both resets stay released: their synchronizers are not in the chains, and the
    // scan flops have no asynchronous reset, so shift does not depend on them.
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    in_tdata = '0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    grid_tready = 1'b0;
    rpt_tready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "scan shift: give the chain table as +chains=FILE");
    end
    read_chains(chains_path);

    // Shift every chain at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int this_chain = chain;
        shift_chain(this_chain);
      join_none
    end
    wait fork;

    // Sum up by chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d %s length %4d polarity %0d: %4d bits checked, %0d mismatches",
               chain, chain_clock[chain] == 0 ? "clk_core" : "clk_fe  ", chain_length[chain],
               chain_polarity[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != chain_length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
