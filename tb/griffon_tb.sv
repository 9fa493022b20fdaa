// Griffon-CSD testbench

`timescale 1ns/1ps

module griffon_tb;

  localparam real FE_PERIOD_NS = 2.0345;
  localparam real FE_FASTEST_NS = 0.5;
  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int GRID_DEPTH = 1 << 18;
  localparam int REPORT_DEPTH = 1 << 13;
  localparam int RESULT_DEPTH = 1 << 10;
  localparam int PARAMETER_COUNT = 10;
  localparam int FEWEST_LANES = 16;
  localparam int MOST_LANES = 36;
  localparam int TIMING_LINES = MOST_LANES - FEWEST_LANES + 2;
  localparam int EXTRA_BASE = STIMULUS_DEPTH - 64;
  localparam int GRID_PACKET_BEATS = 8400;
  localparam int RESET_MIN_FE_CYCLES = 16;
  localparam int READY_LOW_FE_EDGE = 7;
  localparam int CORE_RESET_FE_EDGE = 7;
  localparam int VALID_LOW_CORE_EDGE = 2;
  localparam int WATCHDOG_MOST = 200000;
  localparam int ERROR_LIMIT = 40;
  localparam int DRAIN_CYCLES = 200;
  localparam int MID_PASS_CYCLES = 1800;
  localparam int SHIFT_START_BEATS = 64;
  localparam int SHIFT_MARGIN_CYCLES = 400;
  localparam int SHIFT_SETTLE_CYCLES = 4;

  localparam logic [2:0] READY_ALWAYS = 3'd0;
  localparam logic [2:0] READY_RARE = 3'd1;
  localparam logic [2:0] READY_RANDOM = 3'd2;
  localparam logic [2:0] READY_BURSTS = 3'd3;
  localparam logic [2:0] READY_PACKET_START = 3'd4;
  localparam logic [2:0] READY_MIXED = 3'd5;

  // Ports
  logic        clk_core;
  logic        clk_fe;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic [63:0] in_tdata;
  logic        in_tvalid;
  logic        in_tlast;
  wire         in_tready;
  wire  [71:0] grid_tdata;
  wire         grid_tvalid;
  wire         grid_tlast;
  wire         grid_tready;
  wire  [63:0] rpt_tdata;
  wire         rpt_tvalid;
  wire         rpt_tlast;
  wire         rpt_tready;
  logic        scan_en;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  griffon_csd dut (
    .clk_core    (clk_core),
    .clk_fe      (clk_fe),
    .rst_core_n  (rst_core_n),
    .rst_fe_n    (rst_fe_n),
    .in_tdata    (in_tdata),
    .in_tvalid   (in_tvalid),
    .in_tlast    (in_tlast),
    .in_tready   (in_tready),
    .grid_tdata  (grid_tdata),
    .grid_tvalid (grid_tvalid),
    .grid_tlast  (grid_tlast),
    .grid_tready (grid_tready),
    .rpt_tdata   (rpt_tdata),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tlast   (rpt_tlast),
    .rpt_tready  (rpt_tready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name;
  string case_folder;
  int    seed;
  real   core_period_ns;
  real   fe_period_ns;

  // East ready sources
  logic [2:0]  grid_ready_mode;
  logic [2:0]  report_ready_mode;
  logic        grid_hold_low;
  logic        report_hold_low;
  logic [31:0] grid_ready_seed;
  logic [31:0] report_ready_seed;

  ready_source grid_ready_source (
    .clk      (clk_core),
    .mode     (grid_ready_mode),
    .seed     (grid_ready_seed),
    .hold_low (grid_hold_low),
    .valid    (grid_tvalid),
    .last     (grid_tlast),
    .ready    (grid_tready)
  );

  ready_source report_ready_source (
    .clk      (clk_core),
    .mode     (report_ready_mode),
    .seed     (report_ready_seed),
    .hold_low (report_hold_low),
    .valid    (rpt_tvalid),
    .last     (rpt_tlast),
    .ready    (rpt_tready)
  );

  // Handshake monitors
  logic monitors_enable;
  wire  monitors_active = monitors_enable && rst_core_n === 1'b1;
  int   grid_protocol_errors;
  int   report_protocol_errors;

  stream_monitor #(.WIDTH(72), .GAPLESS(1'b1), .NAME("grid")) grid_monitor (
    .clk    (clk_core),
    .enable (monitors_active),
    .valid  (grid_tvalid),
    .ready  (grid_tready),
    .last   (grid_tlast),
    .data   (grid_tdata),
    .errors (grid_protocol_errors)
  );

  stream_monitor #(.WIDTH(64), .GAPLESS(1'b0), .NAME("report")) report_monitor (
    .clk    (clk_core),
    .enable (monitors_active),
    .valid  (rpt_tvalid),
    .ready  (rpt_tready),
    .last   (rpt_tlast),
    .data   (rpt_tdata),
    .errors (report_protocol_errors)
  );

  // Case vectors
  logic [64:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [72:0] grid_expected [0:GRID_DEPTH-1];
  logic [64:0] report_expected [0:REPORT_DEPTH-1];
  logic [31:0] drop_expected [0:RESULT_DEPTH-1];
  logic [31:0] case_parameters [0:PARAMETER_COUNT-1];
  logic [31:0] subframe_timing [0:RESULT_DEPTH*TIMING_LINES-1];
  string       case_name;
  int          stimulus_count;
  int          packet_count;
  int          result_count;
  int          grid_count;
  int          report_count;
  int          case_repeats;

  // Checker state
  logic     compare_enable;
  logic     outputs_armed;
  int       grid_index;
  int       report_index;
  int       report_packet;
  int       report_packet_beat;
  int       grid_errors;
  int       report_errors;
  int       rule_errors;
  longint   core_cycle;
  longint   progress_cycle;
  longint   first_release_cycle;
  longint   last_output_cycle;
  int       core_reset_core_edges;
  int       core_reset_fe_edges;
  logic     core_reset_entered;
  realtime  core_reset_entered_time;
  int       valid_late_edge;
  int       ready_late_edge;
  longint   watchdog_cycles;
  longint   trailer_cycle [0:RESULT_DEPTH-1];
  longint   packet_end_cycle [int];
  int       drop_offset;

  logic     run_completed;
  logic     verdict_printed;

  // Driver state
  logic        staged_valid;
  logic [63:0] staged_data;
  logic        staged_last;
  int          fe_falls;
  logic     driver_in_packet;
  logic     driver_busy;
  logic     core_reset_cut;
  logic     fe_reset_cut;
  int       accepted_beats;
  int       phase_accepted;
  int       gap_rate;
  logic [31:0] random_state;

  // Generic random numbers
  function automatic int draw(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  function automatic int total_errors();
    return grid_errors + report_errors + rule_errors + grid_protocol_errors + report_protocol_errors;
  endfunction

  task automatic rule_error(string text);
    rule_errors = rule_errors + 1;
    if (rule_errors <= 10 && !verdict_printed) $display("ERROR cycle %0d %s", core_cycle, text);
  endtask

  // Print the verdict and stop
  task automatic end_run();
    if (verdict_printed) return;
    verdict_printed = 1'b1;
    $display("checked %0d grid beats and %0d report beats of case %s, %0d input beats accepted",
             grid_index, report_index, case_name, accepted_beats);
    $display("errors: grid data %0d, report data %0d, grid handshake %0d, report handshake %0d, rules %0d",
             grid_errors, report_errors, grid_protocol_errors, report_protocol_errors, rule_errors);
    if (!run_completed) $display("the run did not reach its end");
    if (run_completed && total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic abort_run(string text);
    rule_error(text);
    end_run();
  endtask

  // Clocks
  // Runs that time nothing may take a faster clk_fe with +fe_period_ns. The input FIFO
  // is asynchronous, so any ratio of the clocks is legal. Reset lengths stay in real
  // clk_fe cycles, and above 0.5 ns the FE reset's 8-cycle hold still outlasts the
  // core's synchronizer.
  initial begin
    clk_core = 1'b0;
    clk_fe = 1'b0;
    core_period_ns = 0.7407;
    fe_period_ns = FE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fe_period_ns=%f", fe_period_ns));
    $display("clk_core period %.4f ns, clk_fe period %.4f ns", core_period_ns, fe_period_ns);
    if (fe_period_ns < FE_FASTEST_NS || fe_period_ns > FE_PERIOD_NS) begin
      $display("ERROR clk_fe period %.4f ns is outside %.1f to %.4f ns", fe_period_ns, FE_FASTEST_NS, FE_PERIOD_NS);
      $display("BENCH FAIL");
      $finish;
    end
    staged_valid = 1'b0;
    staged_data = '0;
    staged_last = 1'b0;
    fe_falls = 0;
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      forever begin
        #(fe_period_ns / 2.0) clk_fe = 1'b1;
        #(fe_period_ns / 2.0) clk_fe = 1'b0;
        in_tvalid = staged_valid;
        in_tdata = staged_data;
        in_tlast = staged_last;
        fe_falls = fe_falls + 1;
      end
    join_none
  end

  // Count core cycles
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Load one case from its folder
  task automatic load_case(string name);
    string folder;
    folder = {case_folder, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < PARAMETER_COUNT; i++) case_parameters[i] = '0;
    $readmemh({folder, "param.hex"}, case_parameters);
    stimulus_count = int'(case_parameters[0]);
    packet_count = int'(case_parameters[1]);
    result_count = int'(case_parameters[2]);
    grid_count = int'(case_parameters[3]);
    report_count = int'(case_parameters[4]);

    // Allow twice the model's search cycles at 16 lanes without progress
    watchdog_cycles = 20000 + 2 * longint'(case_parameters[7]);
    if (watchdog_cycles > WATCHDOG_MOST) watchdog_cycles = WATCHDOG_MOST;

    // Refuse a case that does not fit
    if (stimulus_count <= 0 || stimulus_count > EXTRA_BASE || grid_count > GRID_DEPTH
        || report_count > REPORT_DEPTH || result_count > RESULT_DEPTH
        || grid_count != result_count * GRID_PACKET_BEATS)
    begin
      abort_run($sformatf("case %s has unusable sizes: %0d input, %0d grid, %0d report beats, %0d results",
                          name, stimulus_count, grid_count, report_count, result_count));
      return;
    end

    $readmemh({folder, "stim.hex"}, stimulus);
    if (grid_count > 0) $readmemh({folder, "grid.hex"}, grid_expected);
    if (report_count > 0) $readmemh({folder, "rpt.hex"}, report_expected);
    if (result_count > 0) $readmemh({folder, "drops.hex"}, drop_expected);
    if (result_count > 0) $readmemh({folder, "timing.hex"}, subframe_timing);
    case_repeats = 1;

    // Check the files ended where the parameters say
    if (stimulus[stimulus_count-1][64] !== 1'b1
        || (grid_count > 0 && grid_expected[grid_count-1][72] !== 1'b1)
        || (report_count > 0 && report_expected[report_count-1][64] !== 1'b1))
    begin
      abort_run($sformatf("case %s: a vector file does not end with tlast where param.hex says", name));
      return;
    end
    $display("case %s: %0d input beats in %0d packets, %0d subframes searched, %0d grid and %0d report beats",
             name, stimulus_count, packet_count, result_count, grid_count, report_count);
  endtask

  // Start a phase of expected outputs
  task automatic restart_expected();
    grid_index = 0;
    report_index = 0;
    report_packet = 0;
    report_packet_beat = 0;
  endtask

  // Expected beats of a phase, the case sent case_repeats times
  function automatic int grid_total();
    return grid_count * case_repeats;
  endfunction

  function automatic int report_total();
    return report_count * case_repeats;
  endfunction

  // Compare one grid beat
  task automatic check_grid_beat();
    logic [72:0] got;
    logic [72:0] want;
    got = {grid_tlast, grid_tdata};
    progress_cycle = core_cycle;
    last_output_cycle = core_cycle;
    if (grid_index >= grid_total()) begin
      grid_errors = grid_errors + 1;
      if (grid_errors <= 10) $display("ERROR cycle %0d grid beat %0d is beyond the %0d expected: got %h", core_cycle,
                                      grid_index, grid_total(), got);
    end else begin
      want = grid_expected[grid_index % grid_count];
      if (got !== want) begin
        grid_errors = grid_errors + 1;
        if (grid_errors <= 10)
          $display("ERROR cycle %0d grid beat %0d (packet %0d beat %0d): expected %h got %h", core_cycle, grid_index,
                   grid_index / GRID_PACKET_BEATS, grid_index % GRID_PACKET_BEATS, want, got);
      end
      if (want[72]) $display("grid packet %0d done at cycle %0d", grid_index / GRID_PACKET_BEATS, core_cycle);
    end
    grid_index = grid_index + 1;
  endtask

  // Compare one report beat
  task automatic check_report_beat();
    logic [64:0] got;
    logic [64:0] want;
    logic [15:0] least;
    logic [15:0] most;
    logic        bad;
    got = {rpt_tlast, rpt_tdata};
    progress_cycle = core_cycle;
    last_output_cycle = core_cycle;
    if (report_index >= report_total()) begin
      report_errors = report_errors + 1;
      if (report_errors <= 10) $display("ERROR cycle %0d report beat %0d is beyond the %0d expected: got %h", core_cycle,
                                        report_index, report_total(), got);
    end else begin
      want = report_expected[report_index % report_count];

      // Time the trailer of each report packet
      if (want[64] && report_packet < RESULT_DEPTH) trailer_cycle[report_packet] = core_cycle;

      // Compare the drop count of a trailer against its window
      if (want[64] && want[63:62] == 2'b11) begin
        least = drop_expected[report_packet % result_count][15:0] + 16'(drop_offset);
        most = drop_expected[report_packet % result_count][31:16] + 16'(drop_offset);
        bad = got[64:16] !== want[64:16] || got[15:0] < least || got[15:0] > most || $isunknown(got[15:0]);
      end else begin
        least = 16'd0;
        most = 16'd0;
        bad = got !== want;
      end
      if (bad) begin
        report_errors = report_errors + 1;
        if (report_errors <= 10 && want[64] && want[63:62] == 2'b11)
          $display("ERROR cycle %0d report beat %0d (trailer of packet %0d): expected %h with drop count %0d..%0d, got %h with drop count %0d",
                   core_cycle, report_index, report_packet, want, least, most, got, got[15:0]);
        else if (report_errors <= 10)
          $display("ERROR cycle %0d report beat %0d (packet %0d beat %0d): expected %h got %h", core_cycle,
                   report_index, report_packet, report_packet_beat, want, got);
      end
      if (want[64]) begin
        $display("report packet %0d done at cycle %0d", report_packet, core_cycle);
        report_packet = report_packet + 1;
        report_packet_beat = 0;
      end else begin
        report_packet_beat = report_packet_beat + 1;
      end
    end
    report_index = report_index + 1;
  endtask

  // Compare output beats
  always @(posedge clk_core) begin
    if (compare_enable) begin
      if (grid_tvalid === 1'b1 && grid_tready === 1'b1) check_grid_beat();
      if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) check_report_beat();
      if (total_errors() >= ERROR_LIMIT) abort_run("too many errors");
    end
  end

  // Check outputs are known once reset has acted
  always @(posedge clk_core) begin
    if (outputs_armed && ($isunknown(grid_tvalid) || $isunknown(rpt_tvalid)))
      rule_error($sformatf("unknown tvalid: grid %b report %b", grid_tvalid, rpt_tvalid));
  end

  always @(posedge clk_fe) begin
    if (outputs_armed && $isunknown(in_tready)) rule_error("in_tready is unknown");
  end

  // Check in_tready and the east outputs during a core reset
  // The FE takes rst_core_n through three synchronizer stages (up to four clk_fe
  // edges) and lowers in_tready two edges later, so in_tready may be high up to the
  // sixth edge. core_go clears the core's reset synchronizer at the seventh edge, and
  // the output registers take the reset at the next clk_core edge, so tvalid must
  // be low from the second clk_core edge after the seventh clk_fe edge.
  always @(posedge clk_fe) begin
    if (outputs_armed && rst_core_n === 1'b0) begin
      core_reset_fe_edges = core_reset_fe_edges + 1;
      if (core_reset_fe_edges >= READY_LOW_FE_EDGE && in_tready !== 1'b0 && ready_late_edge == 0)
        ready_late_edge = core_reset_fe_edges;
      if (core_reset_fe_edges == CORE_RESET_FE_EDGE) begin
        core_reset_entered = 1'b1;
        core_reset_entered_time = $realtime;
      end
    end else begin
      if (ready_late_edge > 0)
        rule_error($sformatf("in_tready was high at clk_fe edge %0d after rst_core_n fell (must be low from edge %0d)",
                             ready_late_edge, READY_LOW_FE_EDGE));
      core_reset_fe_edges = 0;
      ready_late_edge = 0;
      core_reset_entered = 1'b0;
    end
    if (outputs_armed && rst_fe_n === 1'b0 && in_tready !== 1'b0) rule_error("in_tready high while rst_fe_n is low");
  end

  // Count clk_core edges strictly after the seventh clk_fe edge
  always @(posedge clk_core) begin
    if (outputs_armed && rst_core_n === 1'b0) begin
      if (core_reset_entered && $realtime > core_reset_entered_time) begin
        core_reset_core_edges = core_reset_core_edges + 1;
        if (core_reset_core_edges >= VALID_LOW_CORE_EDGE && (grid_tvalid !== 1'b0 || rpt_tvalid !== 1'b0)
            && valid_late_edge == 0)
          valid_late_edge = core_reset_core_edges;
      end
    end else begin
      if (valid_late_edge > 0)
        rule_error($sformatf("tvalid was high at clk_core edge %0d after clk_fe edge %0d of a core reset (must be low from edge %0d)",
                             valid_late_edge, CORE_RESET_FE_EDGE, VALID_LOW_CORE_EDGE));
      core_reset_core_edges = 0;
      valid_late_edge = 0;
    end
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (core_cycle - progress_cycle > watchdog_cycles)
      abort_run($sformatf("watchdog: nothing moved for %0d clk_core cycles (input %0d of %0d, grid %0d of %0d, report %0d of %0d)",
                          watchdog_cycles, phase_accepted, stimulus_count, grid_index, grid_count,
                          report_index, report_count));
  end

  // Wait for the staged input signals to go out
  // The clk_fe process applies them on its falling edge, and the wait ends on the
  // rising edge after that. The bench waits on no falling edge, because any such wait
  // costs one more evaluation pass in Verilator at every falling edge of that clock.
  task automatic wait_staged();
    int falls;
    falls = fe_falls;
    while (fe_falls == falls) @(posedge clk_fe);
  endtask

  // Drive a range of input beats
  task automatic send_beats(int first, int count);
    int index;
    logic accepted;
    logic withdrawn;
    driver_busy = 1'b1;
    index = first;
    while (index < first + count) begin

      // Stop at a packet boundary after a core reset
      if (core_reset_cut && !driver_in_packet) break;

      // Insert an idle cycle now and then
      if (gap_rate > 0 && draw(gap_rate) == 0) begin
        staged_valid = 1'b0;
        wait_staged();
      end

      // Present the beat until it is taken
      staged_valid = 1'b1;
      staged_data = stimulus[index][63:0];
      staged_last = stimulus[index][64];
      wait_staged();
      accepted = 1'b0;
      withdrawn = 1'b0;
      forever begin
        if (in_tready === 1'b1) begin
          accepted = 1'b1;
        end else if (fe_reset_cut && driver_in_packet) begin
          withdrawn = 1'b1;
        end else if (core_reset_cut && !driver_in_packet) begin
          withdrawn = 1'b1;
        end
        if (accepted || withdrawn) break;
        @(posedge clk_fe);
      end

      if (accepted) begin
        accepted_beats = accepted_beats + 1;
        phase_accepted = phase_accepted + 1;
        progress_cycle = core_cycle;
        if (stimulus[index][64]) packet_end_cycle[index] = core_cycle;
        driver_in_packet = !stimulus[index][64];
        index = index + 1;
      end else if (driver_in_packet) begin

        // Skip the rest of a packet cut by an FE reset
        while (!stimulus[index][64]) index = index + 1;
        index = index + 1;
        driver_in_packet = 1'b0;
        fe_reset_cut = 1'b0;
        staged_valid = 1'b0;
        wait_staged();
      end else begin
        staged_valid = 1'b0;
        wait_staged();
      end
    end

    staged_valid = 1'b0;
    wait_staged();
    driver_busy = 1'b0;
  endtask

  // Pulse one or both resets, asserted and released off the clock edges
  task automatic pulse_reset(logic core, logic fe, int fe_cycles);
    $display("reset at cycle %0d: core %b fe %b for %0d clk_fe cycles", core_cycle, core, fe, fe_cycles);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_cut = 1'b1;
    end
    if (fe) begin
      rst_fe_n = 1'b0;
      if (driver_in_packet) fe_reset_cut = 1'b1;
      #0.010;
      if (outputs_armed && in_tready !== 1'b0) rule_error("in_tready still high 10 ps after rst_fe_n fell");
    end
    #(fe_cycles * FE_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    if (core) restart_expected();
  endtask

  // Judge the outputs from here on
  task automatic arm_checks();
    outputs_armed = 1'b1;
    monitors_enable = 1'b1;
    compare_enable = 1'b1;
    progress_cycle = core_cycle;
  endtask

  // Power up with both resets
  // The resets start high and fall at 0.1 ns, ahead of the first clock edge, so that
  // the asynchronous clears see an edge.
  task automatic power_up(int fe_cycles);
    #0.1;
    pulse_reset(1'b1, 1'b1, fe_cycles);
    arm_checks();
    first_release_cycle = core_cycle;
    core_reset_cut = 1'b0;
  endtask

  // Wait until every expected beat of the phase is out
  // A stray beat would follow the last one from the skid or report buffer within a few
  // dozen cycles, so the drain is kept short. A spurious search takes thousands of cycles,
  // longer than any drain, and shows in the next phase or in the watchdog instead.
  task automatic wait_outputs();
    while (!(!driver_busy && grid_index >= grid_total() && report_index >= report_total())) @(posedge clk_core);
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (grid_index != grid_total() || report_index != report_total())
      rule_error($sformatf("phase ended with %0d of %0d grid and %0d of %0d report beats", grid_index,
                           grid_total(), report_index, report_total()));
  endtask

  // Send a whole case and check all of it
  task automatic run_case(string name);
    load_case(name);
    power_up(20);
    send_beats(0, stimulus_count);
    wait_outputs();
  endtask

  // Send a case several times back to back
  // The streams are compared against the case's files over and over, so the case
  // must give the same outputs again, as one without drops or MBSFN does.
  task automatic run_case_repeated(string name, int times);
    load_case(name);
    power_up(20);
    case_repeats = times;
    for (int i = 0; i < times; i++) send_beats(0, stimulus_count);
    wait_outputs();
  endtask

  // Start a new phase of a case
  // An FE reset keeps the drop counter, so a case sent again after one shows the
  // earlier drops in its trailers. The offset adds them to the expected window.
  // A packet cut by the FE reset itself is not counted.
  task automatic start_phase(int offset);
    restart_expected();
    drop_offset = offset;
    core_reset_cut = 1'b0;
    phase_accepted = 0;
    $display("phase of case %s starts at cycle %0d, drop count offset %0d", case_name, core_cycle, offset);
  endtask

  // Find the last beat of a packet
  function automatic int subframe_end(int number);
    int found;
    logic header;
    found = 0;
    header = 1'b1;
    for (int i = 0; i < stimulus_count; i++) begin
      if (header && stimulus[i][63:46] == {16'h6C5D, 2'b01}) begin
        if (found == number) begin
          for (int j = i; j < stimulus_count; j++) if (stimulus[j][64]) return j;
        end
        found = found + 1;
      end
      header = stimulus[i][64];
    end
    return -1;
  endfunction

  // Place a configuration packet among the extra beats
  function automatic int put_config(int at, logic [2:0] carrier, int writes, logic [31:0] values [7]);
    stimulus[EXTRA_BASE + at] = {1'b0, 16'h6C5D, 2'b10, carrier, 35'd0, 8'(writes)};
    for (int i = 0; i < writes; i++)
      stimulus[EXTRA_BASE + at + 1 + i] = {i == writes - 1, 29'd0, 3'(i % 7), values[i % 7]};
    return at + 1 + writes;
  endfunction

  // Send a configuration packet and cut it with an FE reset
  task automatic cut_config(int first, int before_beat, real offset_ns, logic core, int fe_cycles);
    int start;
    start = phase_accepted;
    fork
      send_beats(EXTRA_BASE + first, 17);
    join_none
    while (!(phase_accepted >= start + before_beat)) @(posedge clk_core);
    #(0.3 + offset_ns);
    pulse_reset(core, 1'b1, fe_cycles);
    while (!(!driver_busy)) @(posedge clk_core);
  endtask

  // Core reset at several points of the traffic
  task automatic run_core_reset();
    int cut_at;

    // Cut a configuration in mid input
    load_case("smoke");
    power_up(20);
    fork
      send_beats(0, stimulus_count);
    join_none
    while (!(phase_accepted >= 4)) @(posedge clk_core);
    #0.7;
    pulse_reset(1'b1, 1'b0, 20);
    while (!(!driver_busy)) @(posedge clk_core);

    // Cut the grid stream and a held report, then offer a header right after the reset
    start_phase(0);
    send_beats(0, stimulus_count);
    while (!(report_index >= 1)) @(posedge clk_core);
    report_hold_low = 1'b1;
    while (!(grid_index >= 3000)) @(posedge clk_core);
    #0.2;
    pulse_reset(1'b1, 1'b0, 24);
    report_hold_low = 1'b0;

    // Reset in the middle of smoke's only LTE pass, which leaves lanes idle at every
    // lane count, while the subframe is sent again
    start_phase(0);
    cut_at = subframe_end(0);
    fork
      begin
        send_beats(0, stimulus_count);
        send_beats(0, stimulus_count);
      end
    join_none
    while (!(phase_accepted > cut_at)) @(posedge clk_core);
    repeat (MID_PASS_CYCLES) @(posedge clk_core);
    #0.3;
    pulse_reset(1'b1, 1'b0, 20);
    while (!(!driver_busy)) @(posedge clk_core);

    // Check a whole case after the last reset, with every lane in use
    load_case("odd_lanes");
    start_phase(0);
    send_beats(0, stimulus_count);
    wait_outputs();
  endtask

  // FE reset in mid packet
  task automatic run_fe_reset();
    logic [31:0] junk [7];
    int cut_at;
    int extra;
    int header_at;
    for (int i = 0; i < 7; i++) junk[i] = 32'h0000_0000;
    extra = put_config(0, 3'd0, 16, junk);

    // Cut a configuration of carrier 0 while the subframe is searched
    load_case("smoke");
    header_at = subframe_end(0) - 8400;
    power_up(20);
    start_phase(0);
    send_beats(0, stimulus_count);
    cut_config(0, 5, 0.0, 1'b0, 20);

    // Cut a subframe while the grid streams
    cut_at = phase_accepted + 4000;
    fork
      send_beats(header_at, 8401);
    join_none
    while (!(phase_accepted >= cut_at)) @(posedge clk_core);
    #0.4;
    pulse_reset(1'b0, 1'b1, 20);
    while (!(!driver_busy)) @(posedge clk_core);

    // Send the subframe alone, which a committed junk configuration would change
    // It fills the free bank while the first subframe is still searched or drained, so
    // the phase expects the case's outputs twice. Smoke drops nothing, so both copies
    // take the same drop count.
    if (case_parameters[5] != 0) abort_run("fe_reset needs a case without drops");
    case_repeats = 2;
    $display("subframe of case %s sent again at cycle %0d", case_name, core_cycle);
    send_beats(header_at, 8401);
    wait_outputs();
  endtask

  // Raise scan_en over traffic, then reset both domains
  // In the RTL scan_en opens every clock gate and keeps the macros idle, and in a
  // netlist with chains it shifts them, so the outputs mean nothing from the window
  // on. The checks are armed again once both resets have acted, as at power-up.
  task automatic shift_then_reset(int window_cycles);
    outputs_armed = 1'b0;
    monitors_enable = 1'b0;
    compare_enable = 1'b0;

    // Hold scan_en high, changing it a quarter cycle after rising clk_core edges
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    scan_en = 1'b1;
    $display("scan_en high at cycle %0d for %0d clk_core cycles", core_cycle, window_cycles);
    repeat (window_cycles) @(posedge clk_core);
    #(core_period_ns / 4.0);
    scan_en = 1'b0;
    $display("scan_en low at cycle %0d", core_cycle);

    // Apply both resets at their minimum length and drop the cut subframe
    repeat (SHIFT_SETTLE_CYCLES) @(posedge clk_core);
    #0.3;
    pulse_reset(1'b1, 1'b1, RESET_MIN_FE_CYCLES);
    arm_checks();
    while (!(!driver_busy)) @(posedge clk_core);
  endtask

  // Minimum-length resets swept across a beat
  task automatic run_reset_min();
    logic [31:0] junk [7];
    int extra;
    int header_at;
    int window;
    for (int i = 0; i < 7; i++) junk[i] = 32'h0000_0003 + 32'(i);
    extra = put_config(0, 3'd0, 16, junk);

    // Fill bank 1 with the subframe again while bank 0 is searched, after a minimum power-up reset
    load_case("smoke");
    header_at = subframe_end(0) - 8400;
    power_up(RESET_MIN_FE_CYCLES);
    start_phase(0);
    fork
      begin
        send_beats(0, stimulus_count);
        send_beats(header_at, 8401);
      end
    join_none
    while (!(phase_accepted >= stimulus_count + SHIFT_START_BEATS)) @(posedge clk_core);

    // Shift over the whole search of bank 0, which reaches the NR metric store
    window = 0;
    for (int line = 1; line < TIMING_LINES; line++)
      if (int'(subframe_timing[line]) > window) window = int'(subframe_timing[line]);
    shift_then_reset(window + SHIFT_MARGIN_CYCLES);

    // Sweep a core reset, then both, across the last beat of a configuration
    for (int k = 0; k < 3; k++) begin
      start_phase(0);
      fork
        send_beats(0, header_at);
      join_none
      while (!(phase_accepted >= 5)) @(posedge clk_core);
      #(0.3 + 2.4 * k);
      pulse_reset(1'b1, k == 2, RESET_MIN_FE_CYCLES);
      while (!(!driver_busy)) @(posedge clk_core);
    end

    // Sweep an FE reset across a beat of a junk configuration of carrier 0, then search
    start_phase(0);
    send_beats(0, header_at);
    for (int k = 0; k < 8; k++) cut_config(0, 6, 0.8 * k, 1'b0, RESET_MIN_FE_CYCLES);
    send_beats(header_at, 8401);
    wait_outputs();
  endtask

  // MBSFN history, then a core reset that must clear it
  task automatic run_mbsfn();
    run_case("mbsfn");
    pulse_reset(1'b1, 1'b0, 20);
    load_case("mbsfn_reset");
    start_phase(0);
    send_beats(0, stimulus_count);
    wait_outputs();
  endtask

  // Flag a wrong outcome of the FE reset window
  task automatic window_error(string text);
    rule_error(text);
    $error("%s", text);
  endtask

  // Send a tlast and drop rst_fe_n near its clk_fe edge
  // The edge is one whose first clk_core edge follows it by gap_low_ns to gap_high_ns,
  // and rst_fe_n falls offset_ns after it (before it when negative). The window commits
  // the packet when the tlast is transferred and the second clk_core edge after its edge
  // comes before the first clk_fe edge after the fall.
  task automatic reset_at_tlast(string label, int index, real gap_low_ns, real gap_high_ns, real offset_ns,
                                logic want_committed, output longint tlast_cycle);
    localparam int PHASE_TRIES = 64;
    realtime core_edge;
    realtime core_period;
    realtime fe_period;
    realtime candidate;
    realtime tlast_edge;
    realtime first_core_edge;
    realtime second_core_edge;
    realtime fall_time;
    realtime fe_edge_after;
    logic    taken;
    logic    committed;
    string   transfer;
    string   verdict;
    int      tries;
    driver_busy = 1'b1;
    tlast_cycle = 0;
    taken = 1'b0;

    // Measure both clocks
    @(posedge clk_core);
    core_edge = $realtime;
    @(posedge clk_core);
    core_period = $realtime - core_edge;
    core_edge = $realtime;
    @(posedge clk_fe);
    candidate = $realtime;
    @(posedge clk_fe);
    fe_period = $realtime - candidate;

    // Wait for a clk_fe edge with the wanted phase
    tries = 0;
    forever begin
      candidate = $realtime + fe_period;
      while (core_edge <= candidate) core_edge = core_edge + core_period;
      if (core_edge - candidate >= gap_low_ns && core_edge - candidate < gap_high_ns) break;
      tries = tries + 1;
      if (tries > PHASE_TRIES) break;
      @(posedge clk_fe);
    end
    if (tries > PHASE_TRIES) begin
      abort_run($sformatf("%s: none of %0d clk_fe edges has its first clk_core edge %.3f to %.3f ns after it",
                          label, PHASE_TRIES, gap_low_ns, gap_high_ns));
      return;
    end

    // Present the tlast and reset around its edge
    staged_valid = 1'b1;
    staged_data = stimulus[index][63:0];
    staged_last = stimulus[index][64];
    fork
      begin
        wait_staged();
        tlast_edge = $realtime;
        tlast_cycle = core_cycle;
        taken = in_tready === 1'b1;
        staged_valid = 1'b0;
        if (taken) begin
          accepted_beats = accepted_beats + 1;
          phase_accepted = phase_accepted + 1;
          progress_cycle = core_cycle;
          driver_in_packet = 1'b0;
        end
        @(posedge clk_core);
        first_core_edge = $realtime;
        @(posedge clk_core);
        second_core_edge = $realtime;
      end
      begin
        #(fe_period + offset_ns);
        fall_time = $realtime;
        pulse_reset(1'b0, 1'b1, 20);
      end
      begin
        wait (rst_fe_n === 1'b0);
        @(posedge clk_fe);
        fe_edge_after = $realtime;
      end
    join
    driver_in_packet = 1'b0;
    fe_reset_cut = 1'b0;
    driver_busy = 1'b0;

    // Apply the window to the measured edges
    committed = taken && second_core_edge < fe_edge_after;
    transfer = "refused";
    if (taken) transfer = "transferred";
    verdict = "discards";
    if (committed) verdict = "commits";
    $display("%s: rst_fe_n falls at %.3f ns from the tlast edge, tlast %s, clk_core edges at %.3f and %.3f ns, first clk_fe edge after the fall at %.3f ns: the window %s it",
             label, fall_time - tlast_edge, transfer, first_core_edge - tlast_edge, second_core_edge - tlast_edge,
             fe_edge_after - tlast_edge, verdict);
    if (first_core_edge - tlast_edge < gap_low_ns || first_core_edge - tlast_edge >= gap_high_ns
        || (offset_ns > 0.0 && !taken) || committed != want_committed)
      abort_run($sformatf("%s: the reset fell on the wrong side of the window for this point", label));
  endtask

  // Reset the FE at a one-write configuration of the case's carrier
  // Where the window must commit the write, a wrong value is committed first and the
  // point writes the case's own value. Elsewhere the point writes the wrong value. The
  // next searched subframe matches the case only if every point went as the window says.
  task automatic window_config(string label, int address, logic [31:0] wrong, real gap_low_ns, real gap_high_ns,
                               real offset_ns, logic want_committed);
    logic [64:0] case_write;
    longint      tlast_cycle;

    // Find the case's own value
    case_write = stimulus[1 + address];
    if (case_write[34:32] != 3'(address) || wrong == case_write[31:0]) begin
      abort_run($sformatf("%s: write %0d of the case is not to address %0d, or it writes the wrong value", label,
                          address + 1, address));
      return;
    end

    // Commit the wrong value first where the point must commit
    stimulus[EXTRA_BASE] = {1'b0, stimulus[0][63:8], 8'd1};
    stimulus[EXTRA_BASE + 1] = {1'b1, 29'd0, 3'(address), wrong};
    if (want_committed) begin
      send_beats(EXTRA_BASE, 2);
      stimulus[EXTRA_BASE + 1] = {1'b1, 29'd0, 3'(address), case_write[31:0]};
    end

    // Send the header, then the write at the reset
    send_beats(EXTRA_BASE, 1);
    reset_at_tlast(label, EXTRA_BASE + 1, gap_low_ns, gap_high_ns, offset_ns, want_committed, tlast_cycle);
  endtask

  // Check the reports after a subframe point
  // A discarded subframe would have been searched at once, because the engine is idle
  // by then, so its report would be out within one search. The wait ends at the first
  // error too, because a wrong report may never count as a packet.
  task automatic window_reports(string label, int reports, longint tlast_cycle, logic want_committed, longint limit);
    string outcome;
    outcome = "discarded";
    if (want_committed) outcome = "committed";
    while (core_cycle < tlast_cycle + limit && total_errors() == 0 && !(want_committed && report_packet >= reports))
      @(posedge clk_core);
    if (total_errors() != 0)
      window_error($sformatf("%s: the outputs already differ from the case (%0d errors)", label, total_errors()));
    else if (report_packet != reports || report_index != reports * report_count)
      window_error($sformatf("%s: the subframe must be %s, but %0d report beats are out where %0d are expected",
                             label, outcome, report_index, reports * report_count));
    else
      $display("%s: %s, %0d report packets out as the case gives them", label, outcome, report_packet);
  endtask

  // Check the configuration points through the grid of the subframe after them
  task automatic window_registers(string label, int errors_before, int grid_beats, longint limit_cycle);
    while (core_cycle < limit_cycle && grid_index < grid_beats) @(posedge clk_core);
    if (grid_index < grid_beats || total_errors() != errors_before)
      window_error($sformatf("%s: the grid after the configuration points differs from the case (%0d errors, %0d of %0d beats out)",
                             label, total_errors() - errors_before, grid_index, grid_beats));
    else
      $display("%s: the grid after the configuration points matches the case", label);
  endtask

  // Reset the FE on both sides of the window, at configurations and subframes
  // In the late phase the first clk_core edge after the tlast edge comes just too late
  // for a second one before the next clk_fe edge, and in the early phase just in time.
  task automatic run_fe_reset_window();
    localparam real EDGE_NS = 0.05;
    localparam real FAR_NS = 4.4;
    localparam real BAND_NS = 0.02;
    realtime start;
    realtime core_period;
    realtime fe_period;
    real     margin;
    real     late_low;
    real     late_high;
    real     early_low;
    real     early_high;
    longint  limit;
    int      header_at;
    int      errors_before;
    longint  committed_tlast;
    longint  discarded_tlast;
    longint  last_tlast;
    logic [31:0] control;

    load_case("smoke");
    header_at = subframe_end(0) - 8400;
    if (case_parameters[5] != 0) abort_run("fe_reset_window needs a case without drops");
    if (stimulus[0][47:46] != 2'b10 || stimulus[0][45:43] != stimulus[header_at][45:43])
      abort_run("fe_reset_window needs a case that configures its subframe's carrier first");
    limit = longint'(case_parameters[7]) + 1000;
    power_up(20);
    start_phase(0);
    case_repeats = 3;

    // Measure the clocks and place the phases around the window's edge
    @(posedge clk_core);
    start = $realtime;
    @(posedge clk_core);
    core_period = $realtime - start;
    @(posedge clk_fe);
    start = $realtime;
    @(posedge clk_fe);
    fe_period = $realtime - start;

    // Keep both phases at least a picosecond off the edge, where the second clk_core
    // edge would meet the next clk_fe edge.
    margin = fe_period - core_period;
    if (margin <= BAND_NS || margin + BAND_NS >= core_period)
      abort_run("fe_reset_window needs a clk_fe period between one and two clk_core periods, 0.02 ns from either");
    late_low = margin + 0.001;
    late_high = margin + BAND_NS;
    early_low = margin - BAND_NS;
    early_high = margin - 0.001;
    $display("fe_reset_window: clk_fe %.3f ns, clk_core %.3f ns, two clk_core edges fit in a clk_fe cycle when the first comes within %.3f ns",
             fe_period, core_period, margin);

    // Configure the carrier and search one subframe
    send_beats(0, stimulus_count);

    // Reset at configurations in the late phase
    control = stimulus[1][31:0];
    errors_before = total_errors();
    window_config("late, control", 0, control & ~32'h3, late_low, late_high, -EDGE_NS, 1'b0);
    window_config("late, LTE range", 1, {stimulus[2][15:0], stimulus[2][31:16]}, late_low, late_high, EDGE_NS, 1'b0);
    window_config("late, NR range", 2, {stimulus[3][15:0], stimulus[3][31:16]}, late_low, late_high,
                  fe_period - EDGE_NS, 1'b0);
    window_config("late, LTE threshold", 4, 32'hFFFF_FFFF, late_low, late_high, fe_period + EDGE_NS, 1'b1);
    window_config("late, NR threshold", 6, 32'hFFFF_FFFF, late_low, late_high, FAR_NS, 1'b1);

    // Reset at subframes in the late phase, after and before the next clk_fe edge
    send_beats(header_at, 8400);
    reset_at_tlast("late, subframe", header_at + 8400, late_low, late_high, fe_period + EDGE_NS, 1'b1,
                   committed_tlast);
    window_reports("late, subframe after the next clk_fe edge", 2, committed_tlast, 1'b1, limit);
    send_beats(header_at, 8400);
    reset_at_tlast("late, subframe", header_at + 8400, late_low, late_high, fe_period - EDGE_NS, 1'b0,
                   discarded_tlast);

    // Check the late points, then cut a subframe in the early phase just before its tlast
    send_beats(header_at, 8400);
    window_reports("late, subframe before the next clk_fe edge", 2, discarded_tlast, 1'b0, limit);
    window_registers("late phase", errors_before, 2 * GRID_PACKET_BEATS,
                     committed_tlast + 2 * limit + longint'(GRID_PACKET_BEATS));
    reset_at_tlast("early, subframe", header_at + 8400, early_low, early_high, -EDGE_NS, 1'b0, discarded_tlast);

    // Reset at configurations in the early phase
    errors_before = total_errors();
    window_config("early, control", 0, control & ~32'h3, early_low, early_high, -EDGE_NS, 1'b0);
    window_config("early, LTE range", 1, {stimulus[2][15:0], stimulus[2][31:16]}, early_low, early_high, EDGE_NS,
                  1'b1);
    window_config("early, NR range", 2, {stimulus[3][15:0], stimulus[3][31:16]}, early_low, early_high,
                  fe_period - EDGE_NS, 1'b1);
    window_config("early, LTE threshold", 4, 32'hFFFF_FFFF, early_low, early_high, fe_period + EDGE_NS, 1'b1);
    window_config("early, NR threshold", 6, 32'hFFFF_FFFF, early_low, early_high, FAR_NS, 1'b1);

    // Check the cut subframe, then reset a subframe in the early phase just after its tlast
    send_beats(header_at, 8400);
    window_reports("early, subframe cut before its tlast", 2, discarded_tlast, 1'b0, limit);
    reset_at_tlast("early, subframe", header_at + 8400, early_low, early_high, EDGE_NS, 1'b1, last_tlast);
    window_reports("early, subframe after its tlast", 3, last_tlast, 1'b1, limit);

    // Drain the outputs unless a point already failed
    if (total_errors() != 0) return;
    wait_outputs();
    window_registers("early phase", errors_before, 3 * GRID_PACKET_BEATS,
                     last_tlast + 2 * limit + longint'(GRID_PACKET_BEATS));
  endtask

  // Print the throughput figures
  // A subframe's search time at the ports runs from the later of two transfers, its own
  // last input beat and the previous report's trailer, to its own report's trailer. The
  // search cannot start before either, so the window holds all of it, with its wait for
  // an empty report buffer.
  task automatic print_figures();
    longint largest;
    longint start;
    longint took;
    longint model_cycles;
    longint model_largest;
    int     largest_at;
    int     model_largest_at;
    string  model_text;
    int     last_beat;
    int     line;
    largest = 0;
    model_largest = 0;
    largest_at = -1;
    model_largest_at = -1;
    for (int k = 0; k < result_count && k < report_packet; k++) begin
      line = k * TIMING_LINES;
      last_beat = int'(subframe_timing[line]);
      model_cycles = longint'(subframe_timing[line + 1]);
      if (!packet_end_cycle.exists(last_beat)) begin
        rule_error($sformatf("no transfer of beat %0d, the last of subframe %0d", last_beat, k));
        continue;
      end
      start = packet_end_cycle[last_beat];
      if (k > 0 && trailer_cycle[k-1] > start) start = trailer_cycle[k-1];
      took = trailer_cycle[k] - start;
      $display("subframe %0d: search %0d clk_core cycles at the ports, model %0d at 16 lanes", k, took, model_cycles);
      if (took > largest) begin
        largest = took;
        largest_at = k;
      end
      if (model_cycles > model_largest) begin
        model_largest = model_cycles;
        model_largest_at = k;
      end
    end
    if (report_packet < 2 || report_packet != result_count) rule_error("not every report packet was timed");
    if (largest_at != model_largest_at)
      rule_error($sformatf("the longest search at the ports is subframe %0d, in the model subframe %0d", largest_at,
                           model_largest_at));
    if (largest_at < 0) return;

    // Print the model's figures for that subframe at every lane count
    model_cycles = longint'(subframe_timing[largest_at * TIMING_LINES + 1]);
    $display("longest search: subframe %0d, %0d cycles at the ports, model %0d at 16 lanes, %0.2f%% apart",
             largest_at, largest, model_cycles, 100.0 * (real'(largest) - real'(model_cycles)) / real'(model_cycles));
    model_text = "model cycles of that subframe by NUM_LANES:";
    for (int lanes = FEWEST_LANES; lanes <= MOST_LANES; lanes++)
      model_text = {model_text, $sformatf(" %0d:%0d", lanes,
                                          subframe_timing[largest_at * TIMING_LINES + 1 + lanes - FEWEST_LANES])};
    $display("%s", model_text);
    $display("FIGURE subframe_cycles %0d", largest);
    $display("FIGURE cycles %0d", last_output_cycle - first_release_cycle);
  endtask

  // Select the run
  initial begin
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    grid_ready_mode = READY_ALWAYS;
    report_ready_mode = READY_ALWAYS;
    grid_hold_low = 1'b0;
    report_hold_low = 1'b0;
    monitors_enable = 1'b0;
    run_completed = 1'b0;
    verdict_printed = 1'b0;
    compare_enable = 1'b0;
    outputs_armed = 1'b0;
    grid_errors = 0;
    report_errors = 0;
    rule_errors = 0;
    core_cycle = 0;
    progress_cycle = 0;
    first_release_cycle = 0;
    last_output_cycle = 0;
    core_reset_core_edges = 0;
    core_reset_fe_edges = 0;
    core_reset_entered = 1'b0;
    core_reset_entered_time = 0;
    valid_late_edge = 0;
    ready_late_edge = 0;
    watchdog_cycles = WATCHDOG_MOST;
    driver_in_packet = 1'b0;
    driver_busy = 1'b0;
    core_reset_cut = 1'b0;
    fe_reset_cut = 1'b0;
    accepted_beats = 0;
    phase_accepted = 0;
    gap_rate = 0;
    drop_offset = 0;
    stimulus_count = 0;
    grid_count = 0;
    report_count = 0;
    result_count = 0;
    case_repeats = 1;
    case_name = "none";
    restart_expected();

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = "tests/cases";
    random_state = 32'(seed) ^ 32'h2545_F491;
    grid_ready_seed = 32'(seed) * 32'd7919 + 32'd1;
    report_ready_seed = 32'(seed) * 32'd104729 + 32'd3;
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "smoke", "config_order", "malformed", "nr_many", "mask_loop", "odd_lanes": begin
        grid_ready_mode = READY_RARE;
        report_ready_mode = READY_RARE;
        gap_rate = 64;
        run_case(test_name);
      end

      "workload": begin
        grid_ready_mode = READY_RARE;
        report_ready_mode = READY_RARE;
        run_case("workload");
        print_figures();
      end

      "mbsfn": begin
        grid_ready_mode = READY_RARE;
        report_ready_mode = READY_RARE;
        gap_rate = 64;
        run_mbsfn();
      end

      "east_stalls": begin
        grid_ready_mode = READY_MIXED;
        report_ready_mode = READY_MIXED;
        run_case_repeated("smoke", 2);
      end

      "core_reset": begin
        grid_ready_mode = READY_RARE;
        report_ready_mode = READY_RARE;
        run_core_reset();
      end

      "fe_reset": begin
        grid_ready_mode = READY_RARE;
        report_ready_mode = READY_RARE;
        run_fe_reset();
      end

      "reset_min": begin
        grid_ready_mode = READY_RARE;
        report_ready_mode = READY_RARE;
        run_reset_min();
      end

      "fe_reset_window": begin
        grid_ready_mode = READY_RARE;
        report_ready_mode = READY_RARE;
        run_fe_reset_window();
      end

      default: abort_run({"unknown test ", test_name});
    endcase

    run_completed = 1'b1;
    end_run();
  end

endmodule
