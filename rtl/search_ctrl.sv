// Search control

module search_ctrl
  import griffon_pkg::*;
  import search_pkg::*;
#(
  parameter int NUM_LANES = 32
) (
  input logic clk,
  input logic rst,
  // The reset input as applied, for the checks only
  input logic rst_core_n,
  input logic scan_en,

  // Bank handshake with the ingest writer
  output logic [1:0] bank_free,
  input logic fill_start,
  input logic fill_bank,
  input logic fill_end,
  input logic fill_ok,
  // The control region and bandwidth serve the static flags only
  /* verilator lint_off UNUSEDSIGNAL */
  input bank_desc_t fill_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [15:0] drop_count,

  // Drain and report
  output logic drain_start,
  output logic drain_bank,
  input logic drain_done,
  output logic rptw_valid,
  output logic [63:0] rptw_data,
  output logic rptw_last,
  input logic rpt_empty,

  // Grid reader
  output logic pass_start,
  output pass_kind_t pass_kind,
  output logic search_bank,
  output logic nr_setup,
  output logic [3:0] ssb_sym,
  output logic [6:0] ssb_rb,
  input logic nr_ready,
  input logic reading,
  output seed_t seed,

  // Metric units and mask builder
  output logic unit_setup,
  output logic compare_en,
  output logic [METRIC_W-1:0] pass_threshold,
  output logic [NUM_LANES-1:0] lane_active,
  input logic [3:0] unit_busy,
  output logic mask_clear,
  output logic lte_pass,
  output logic [3:0][5:0] ctrl_set,
  output logic mbsfn_set,

  // Metric store
  output logic wb_start,
  output pass_kind_t wb_kind,
  output logic [9:0] wb_base,
  output logic [5:0] wb_count,
  output logic [METRIC_W-1:0] nr_threshold,
  input logic wb_busy,
  input logic nr_found,
  input logic [9:0] nr_found_id,
  output logic crs_read,
  output logic [7:0] crs_addr,
  input logic [3:0][63:0] crs_rdata,
  output logic hist_ce,
  output logic hist_we,
  output logic [7:0] hist_addr,
  output logic [63:0] hist_wdata,
  input logic [63:0] hist_rdata,
  output logic nr_read,
  output logic [7:0] nr_addr,
  input logic [63:0] nr_rdata
);

  localparam int LIST_SIZE = 16;
  localparam int SEED_DELAY = 16;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_FILLING,
    BANK_FULL,
    BANK_SEARCHING,
    BANK_DRAINING
  } bank_state_t;

  typedef enum logic [3:0] {
    SEARCH_IDLE,
    SEARCH_OPEN,
    SEARCH_HEADER,
    SEARCH_PASS,
    SEARCH_RUN,
    SEARCH_FINISH,
    SEARCH_WRITE_BACK,
    SEARCH_HISTORY,
    SEARCH_NR_REPORT,
    SEARCH_TRAILER,
    SEARCH_DRAIN
  } search_t;

  // Bank states in acceptance order
  // Descriptor fields of the search
  typedef struct packed {
    logic [2:0] carrier;
    logic [9:0] frame;
    logic [3:0] subframe;
    logic ssb;
    logic lte_en;
    logic nr_en;
    logic [8:0] lte_first;
    logic [8:0] lte_last;
    logic [9:0] nr_first;
    logic [9:0] nr_last;
    logic [6:0] ssb_rb;
    logic [3:0] ssb_sym;
    logic [31:0] lte_threshold;
    logic [31:0] mbsfn_threshold;
    logic [31:0] nr_threshold;
    logic [3:0] generation;
  } search_desc_t;

  bank_state_t [1:0] bank_state;
  search_desc_t waiting;
  search_desc_t desc;
  logic oldest;
  logic draining_bank;
  search_t search;
  logic search_open;
  logic desc_clk;
  logic search_desc_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state <= {BANK_FREE, BANK_FREE};
      oldest <= 1'b0;
    end else begin
      if (fill_start) begin
        bank_state[fill_bank] <= BANK_FILLING;
      end
      if (fill_end) begin
        bank_state[fill_bank] <= fill_ok ? BANK_FULL : BANK_FREE;
        if (fill_ok && bank_state[!fill_bank] != BANK_FULL) begin
          oldest <= fill_bank;
        end
      end
      if (search_open) begin
        bank_state[oldest] <= BANK_SEARCHING;
        oldest <= !oldest;
      end
      if (drain_start) begin
        bank_state[search_bank] <= BANK_DRAINING;
      end
      if (drain_done) begin
        bank_state[draining_bank] <= BANK_FREE;
      end
    end
  end

  assign bank_free = {bank_state[1] == BANK_FREE, bank_state[0] == BANK_FREE};

  clock_gate u_desc_gate (
    .clk(clk),
    .en(rst | (fill_end & fill_ok)),
    .test_en(scan_en),
    .gclk(desc_clk)
  );

  clock_gate u_search_desc_gate (
    .clk(clk),
    .en(rst | search_open),
    .test_en(scan_en),
    .gclk(search_desc_clk)
  );

  always_ff @(posedge search_desc_clk) begin
    desc <= waiting;
  end

  // A full bank waits only while the other one is searched, so one register holds it
  always_ff @(posedge desc_clk) begin
    waiting <= '{
      carrier: fill_desc.carrier,
      frame: fill_desc.frame,
      subframe: fill_desc.subframe,
      ssb: fill_desc.ssb,
      lte_en: fill_desc.lte_en,
      nr_en: fill_desc.nr_en,
      lte_first: fill_desc.lte_first,
      lte_last: fill_desc.lte_last,
      nr_first: fill_desc.nr_first,
      nr_last: fill_desc.nr_last,
      ssb_rb: fill_desc.ssb_rb,
      ssb_sym: fill_desc.ssb_sym,
      lte_threshold: fill_desc.lte_threshold,
      mbsfn_threshold: fill_desc.mbsfn_threshold,
      nr_threshold: fill_desc.nr_threshold,
      generation: fill_desc.generation
    };
  end

  // Search sequence of one bank
  logic written_back;
  logic ssb_next;
  logic lte_run;
  logic nr_run;
  logic lte_done;
  logic nr_done;
  logic mbsfn_declared;

  assign search_open = search == SEARCH_IDLE && bank_state[oldest] == BANK_FULL;
  assign lte_run = desc.lte_en && desc.lte_first <= desc.lte_last;
  assign nr_run = desc.nr_en && desc.ssb && desc.nr_first <= desc.nr_last;
  assign ssb_sym = desc.ssb_sym;
  assign ssb_rb = desc.ssb_rb;
  assign nr_threshold = desc.nr_threshold;

  // NR list
  logic [LIST_SIZE-1:0][9:0] nr_list;
  logic [9:0] nr_total;
  logic [4:0] cells;
  logic [3:0] seed_list_index;
  logic [3:0] report_list_index;
  logic list_clk;

  assign cells = (nr_total > 10'(LIST_SIZE)) ? 5'(LIST_SIZE) : nr_total[4:0];

  clock_gate u_list_gate (
    .clk(clk),
    .en(rst | search_open | nr_found),
    .test_en(scan_en),
    .gclk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst || search_open) begin
      nr_total <= '0;
    end else begin
      nr_total <= nr_total + 10'd1;
      if (nr_total < 10'(LIST_SIZE)) begin
        nr_list[nr_total[3:0]] <= nr_found_id;
      end
    end
  end

  // Passes: the kind in progress, its identity range and the pass at hand
  pass_kind_t kind;
  logic [9:0] first_id;
  logic [9:0] remaining;
  logic [9:0] base;
  logic [9:0] next_base;
  logic [5:0] count;
  logic more;

  // Lanes of a pass with so many identities after its first
  function automatic logic [5:0] lanes_of(input logic [9:0] rest);
    lanes_of = (rest >= 10'(NUM_LANES - 1)) ? 6'(NUM_LANES) : 6'(rest + 10'd1);
  endfunction

  assign next_base = base + 10'(NUM_LANES);
  assign more = remaining >= 10'(NUM_LANES);
  assign count = lanes_of(remaining);

  // Seed preparation of the coming pass
  logic prep_pending;
  logic [4:0] prep_delay;
  pass_kind_t prep_kind;
  logic [9:0] prep_base;
  logic [5:0] prep_count;
  logic seed_start;
  logic seed_busy;
  logic seeding;
  logic seeds_ready;

  assign seed_start = prep_pending && prep_delay == '0 && !seed_busy;

  seed_engine #(
    .NUM_LANES(NUM_LANES)
  ) u_seed_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(seed_start),
    .kind(prep_kind),
    .base(prep_base),
    .count(prep_count),
    .subframe(desc.subframe),
    .list_index(seed_list_index),
    .list_id(nr_list[seed_list_index]),
    .busy(seed_busy),
    .seed(seed)
  );

  // Report steps
  logic history_start;
  logic history_busy;
  logic history_entry_valid;
  logic [63:0] history_entry;
  logic [8:0] lte_total;
  logic usable;
  logic nr_report_start;
  logic nr_report_busy;
  logic nr_entry_valid;
  logic [63:0] nr_entry;
  logic [7:0] hist_valid;
  logic [7:0][3:0] hist_gen;

  assign usable = hist_valid[desc.carrier] && hist_gen[desc.carrier] == desc.generation;

  history_step u_history_step (
    .clk(clk),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .start(history_start),
    .carrier(desc.carrier),
    .lte_first(desc.lte_first),
    .lte_last(desc.lte_last),
    .lte_threshold(desc.lte_threshold),
    .mbsfn_threshold(desc.mbsfn_threshold),
    .usable(usable),
    .crs_read(crs_read),
    .crs_addr(crs_addr),
    .crs_rdata(crs_rdata),
    .hist_ce(hist_ce),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .entry_valid(history_entry_valid),
    .entry(history_entry),
    .ctrl_set(ctrl_set),
    .mbsfn_set(mbsfn_set),
    .lte_total(lte_total),
    .busy(history_busy)
  );

  nr_report_step u_nr_report_step (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(nr_report_start),
    .cells(cells),
    .list_index(report_list_index),
    .list_id(nr_list[report_list_index]),
    .nr_read(nr_read),
    .nr_addr(nr_addr),
    .nr_rdata(nr_rdata),
    .entry_valid(nr_entry_valid),
    .entry(nr_entry),
    .busy(nr_report_busy)
  );

  // Report writes
  logic header;
  logic trailer;

  logic report_clk;
  logic report_write;

  assign report_write = header | trailer | history_entry_valid | nr_entry_valid;

  clock_gate u_report_gate (
    .clk(clk),
    .en(rst | report_write | rptw_valid),
    .test_en(scan_en),
    .gclk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (rst) begin
      rptw_valid <= 1'b0;
    end else begin
      rptw_valid <= report_write;
    end
    rptw_last <= trailer;
    if (header) begin
      rptw_data <= {MARKER, TYPE_REPORT, desc.carrier, desc.frame, desc.subframe, desc.ssb, 28'd0};
    end else if (trailer) begin
      rptw_data <= {ENTRY_TRAILER, mbsfn_declared, nr_done, lte_done, lte_done ? lte_total : 9'd0, nr_total, 24'd0, drop_count};
    end else if (history_entry_valid) begin
      rptw_data <= history_entry;
    end else begin
      rptw_data <= nr_entry;
    end
  end

  // Lane 0 takes part in every pass
  logic [NUM_LANES-1:1] lanes_after_first;

  assign lane_active = {lanes_after_first, 1'b1};

  // Pass start and pass end
  logic units_busy;
  logic pass_ready;

  assign units_busy = reading | (|unit_busy);
  assign pass_ready = seeds_ready && !units_busy && (kind == PASS_LTE || nr_ready);
  assign header = search == SEARCH_HEADER && rpt_empty;
  assign trailer = search == SEARCH_TRAILER;
  assign pass_start = search == SEARCH_PASS && pass_ready;
  assign unit_setup = pass_start;
  assign pass_kind = kind;
  assign compare_en = kind != PASS_DMRS;
  assign pass_threshold = kind == PASS_LTE ? desc.lte_threshold : desc.nr_threshold;
  assign lte_pass = kind == PASS_LTE;
  assign written_back = search == SEARCH_WRITE_BACK && !wb_busy && !wb_start;
  assign ssb_next = kind == PASS_SSS && nr_total != '0;
  assign history_start = written_back && kind == PASS_LTE;
  assign nr_report_start = written_back && kind != PASS_LTE && !ssb_next;
  assign drain_start = search == SEARCH_DRAIN && bank_state[!search_bank] != BANK_DRAINING;
  assign drain_bank = search_bank;
  assign nr_setup = search == SEARCH_OPEN && nr_run;

  // Write-back of a finished pass while the next one starts
  logic have_previous;

  assign wb_start = have_previous && ((search == SEARCH_PASS && pass_ready) || (search == SEARCH_FINISH && !units_busy));

  // Start a kind of passes
  task automatic begin_passes(input pass_kind_t start_kind, input logic [9:0] from, input logic [9:0] upto);
    kind <= start_kind;
    first_id <= from;
    remaining <= upto - from;
    base <= from;
  endtask

  always_ff @(posedge clk) begin
    if (rst) begin
      search <= SEARCH_IDLE;
      search_bank <= 1'b0;
      have_previous <= 1'b0;
      prep_pending <= 1'b0;
      lte_done <= 1'b0;
      nr_done <= 1'b0;
      mbsfn_declared <= 1'b0;
      hist_valid <= '0;
      mask_clear <= 1'b0;
    end else begin
      mask_clear <= 1'b0;
      if (prep_delay != '0) begin
        prep_delay <= prep_delay - 5'd1;
      end
      if (seed_start) begin
        prep_pending <= 1'b0;
      end
      if (mbsfn_set) begin
        mbsfn_declared <= 1'b1;
      end
      if (wb_start) begin
        have_previous <= 1'b0;
      end
      if (pass_start) begin
        wb_kind <= kind;
        wb_base <= base;
        wb_count <= count;
      end
      case (search)
        SEARCH_IDLE: begin
          if (search_open) begin
            search <= SEARCH_OPEN;
            search_bank <= oldest;
            mask_clear <= 1'b1;
          end
        end

        // Clear the mask set, then prepare the first passes
        SEARCH_OPEN: begin
          search <= SEARCH_HEADER;
          lte_done <= lte_run;
          nr_done <= nr_run;
          mbsfn_declared <= 1'b0;
          if (lte_run) begin
            begin_passes(PASS_LTE, 10'(desc.lte_first), 10'(desc.lte_last));
            prep_pending <= 1'b1;
            prep_delay <= '0;
            prep_kind <= PASS_LTE;
            prep_base <= 10'(desc.lte_first);
            prep_count <= lanes_of(10'(desc.lte_last - desc.lte_first));
          end else if (nr_run) begin
            begin_passes(PASS_SSS, desc.nr_first, desc.nr_last);
            prep_pending <= 1'b1;
            prep_delay <= '0;
            prep_kind <= PASS_SSS;
            prep_base <= desc.nr_first;
            prep_count <= lanes_of(desc.nr_last - desc.nr_first);
          end
        end

        SEARCH_HEADER: begin
          if (rpt_empty) begin
            search <= (lte_run || nr_run) ? SEARCH_PASS : SEARCH_TRAILER;
          end
        end

        // Seeds in the shadows and the lanes free: start the pass
        SEARCH_PASS: begin
          if (pass_ready) begin
            search <= SEARCH_RUN;
            have_previous <= 1'b1;
            lanes_after_first <= (NUM_LANES - 1)'((64'd1 << (count - 6'd1)) - 64'd1);
            prep_delay <= 5'(SEED_DELAY);
            if (more) begin
              prep_pending <= 1'b1;
              prep_kind <= kind;
              prep_base <= next_base;
              prep_count <= lanes_of(remaining - 10'(NUM_LANES));
            end else if (kind == PASS_LTE && nr_run) begin
              prep_pending <= 1'b1;
              prep_kind <= PASS_SSS;
              prep_base <= desc.nr_first;
              prep_count <= lanes_of(desc.nr_last - desc.nr_first);
            end
          end
        end

        SEARCH_RUN: begin
          if (more) begin
            search <= SEARCH_PASS;
            base <= next_base;
            remaining <= remaining - 10'(NUM_LANES);
          end else begin
            search <= SEARCH_FINISH;
          end
        end

        // Last pass of a kind: write it back, then go on
        SEARCH_FINISH: begin
          if (!units_busy) begin
            search <= SEARCH_WRITE_BACK;
          end
        end

        SEARCH_WRITE_BACK: begin
          if (history_start) begin
            search <= SEARCH_HISTORY;
          end else if (nr_report_start) begin
            search <= SEARCH_NR_REPORT;
          end else if (written_back) begin
            search <= SEARCH_PASS;
            begin_passes(PASS_DMRS, '0, 10'(8 * cells - 1));
            prep_pending <= 1'b1;
            prep_delay <= '0;
            prep_kind <= PASS_DMRS;
            prep_base <= '0;
            prep_count <= lanes_of(10'(8 * cells - 1));
          end
        end

        // History step, then the NR passes or the NR report
        SEARCH_HISTORY: begin
          if (!history_busy && !history_start) begin
            hist_valid[desc.carrier] <= 1'b1;
            hist_gen[desc.carrier] <= desc.generation;
            if (nr_run) begin
              search <= SEARCH_PASS;
              begin_passes(PASS_SSS, desc.nr_first, desc.nr_last);
            end else begin
              search <= SEARCH_TRAILER;
            end
          end
        end

        SEARCH_NR_REPORT: begin
          if (!nr_report_busy && !nr_report_start) begin
            search <= SEARCH_TRAILER;
          end
        end

        SEARCH_TRAILER: begin
          search <= SEARCH_DRAIN;
        end

        // The previous bank drains first
        default: begin
          if (drain_start) begin
            search <= SEARCH_IDLE;
            draining_bank <= search_bank;
          end
        end
      endcase
    end
  end

  // Seeds reach the shadows only after the pass before has loaded its own
  always_ff @(posedge clk) begin
    if (rst) begin
      seeding <= 1'b0;
      seeds_ready <= 1'b0;
    end else begin
      seeding <= seed_start | (seeding & seed_busy);
      if (pass_start) begin
        seeds_ready <= 1'b0;
      end else if (seeding && !seed_busy) begin
        seeds_ready <= 1'b1;
      end
    end
  end

  // Count the quiet cycles between two passes of one kind for the gap check
  logic [6:0] quiet;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      quiet <= '0;
    end else if (!reading && quiet != '1) begin
      quiet <= quiet + 7'd1;
    end
  end

  // The gap from the last read to the next first read is at most 100 cycles:
  // nine cycles until reading falls, the quiet ones, and two to the first read
  pass_gap : assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    pass_start && base != first_id |-> 9 + quiet + 2 <= 100);

endmodule
