// Ingest writer

module ingest_writer
  import griffon_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // The reset input as applied, for the checks only
  input  logic rst_core_n,
  input  logic scan_en,

  // FIFO read side
  input  logic fifo_valid,
  input  logic [64:0] fifo_data,
  output logic fifo_ready,
  input  logic fe_busy,

  // Grid write port
  output logic wr_valid,
  output logic wr_bank,
  output logic [3:0] wr_macro0,
  output logic [10:0] wr_addr0,
  output logic [38:0] wr_data0,
  output logic [3:0] wr_macro1,
  output logic [10:0] wr_addr1,
  output logic [38:0] wr_data1,

  // Bank handshake
  input  logic [1:0] bank_free,
  output logic fill_start,
  output logic fill_bank,
  output logic fill_end,
  output logic fill_ok,
  output bank_desc_t fill_desc,

  output logic [15:0] drop_count
);

  // Carrier register set, decoded
  typedef struct packed {
    logic lte_en;
    logic nr_en;
    logic [1:0] cfi;
    logic [2:0] bw_code;
    logic [8:0] lte_first;
    logic [8:0] lte_last;
    logic [9:0] nr_first;
    logic [9:0] nr_last;
    logic [6:0] ssb_rb;
    logic [3:0] ssb_sym;
    logic [31:0] lte_threshold;
    logic [31:0] mbsfn_threshold;
    logic [31:0] nr_threshold;
  } carrier_regs_t;

  localparam carrier_regs_t RESET_REGS = '{
    lte_en: RESET_CONTROL[0],
    nr_en: RESET_CONTROL[1],
    cfi: RESET_CONTROL[3:2],
    bw_code: RESET_CONTROL[6:4],
    lte_first: RESET_LTE_RANGE[8:0],
    lte_last: RESET_LTE_RANGE[24:16],
    nr_first: RESET_NR_RANGE[9:0],
    nr_last: RESET_NR_RANGE[25:16],
    ssb_rb: RESET_SSB_POS[6:0],
    ssb_sym: RESET_SSB_POS[11:8],
    lte_threshold: RESET_THRESHOLD,
    mbsfn_threshold: RESET_THRESHOLD,
    nr_threshold: RESET_THRESHOLD
  };

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    WAIT_BANK,
    SUBFRAME,
    CONFIG,
    DISCARD
  } state_t;

  state_t state;
  logic take;
  logic beat_last;

  assign fifo_ready = (state == IDLE) | (state == SUBFRAME) | (state == CONFIG) | (state == DISCARD);
  assign take = fifo_valid & fifo_ready & ~fe_busy;
  assign beat_last = fifo_data[64];

  // Header fields
  logic header_marker_ok;
  logic [1:0] header_type;
  logic [2:0] header_carrier;
  logic [9:0] header_frame;
  logic [3:0] header_subframe;
  logic header_ssb;
  logic [7:0] header_count;
  logic header_last;

  always_ff @(posedge clk) begin
    if (state == IDLE && take) begin
      header_marker_ok <= fifo_data[63:48] == MARKER;
      header_type <= fifo_data[47:46];
      header_carrier <= fifo_data[45:43];
      header_frame <= fifo_data[42:33];
      header_subframe <= fifo_data[32:29];
      header_ssb <= fifo_data[28];
      header_count <= fifo_data[7:0];
      header_last <= beat_last;
    end
  end

  // Check the header
  logic subframe_ok;
  logic config_ok;

  assign subframe_ok = header_marker_ok
                     & (header_type == TYPE_SUBFRAME)
                     & (header_subframe <= 4'd9)
                     & ~header_last;
  assign config_ok = header_marker_ok
                   & (header_type == TYPE_CONFIG)
                   & (header_count != 8'd0)
                   & (header_count <= 8'(MAX_CONFIG_WRITES))
                   & ~header_last;

  // Carrier register sets
  carrier_regs_t carrier_set [NUM_CARRIERS];
  logic [3:0] generation [NUM_CARRIERS];
  carrier_regs_t staging;
  logic commit_pending;
  carrier_regs_t selected;

  assign selected = carrier_set[header_carrier];

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : carrier
    logic set_clk;
    logic commit_here;
    carrier_regs_t registers;

    assign commit_here = commit_pending & (header_carrier == 3'(c));

    clock_gate gate (
      .clk(clk),
      .en(commit_here | rst),
      .test_en(scan_en),
      .gclk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (rst) begin
        registers <= RESET_REGS;
      end else begin
        registers <= staging;
      end
    end

    assign carrier_set[c] = registers;

    // Count configuration generations
    always_ff @(posedge clk) begin
      if (rst) begin
        generation[c] <= '0;
      end else if (commit_here) begin
        generation[c] <= generation[c] + 4'd1;
      end
    end
  end

  // Stage configuration writes
  logic [2:0] write_address;
  logic [31:0] write_value;
  logic config_take;

  assign write_address = fifo_data[34:32];
  assign write_value = fifo_data[31:0];
  assign config_take = (state == CONFIG) & take;

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      staging <= selected;
    end else if (config_take) begin
      case (write_address)
        REG_CONTROL: begin
          staging.lte_en <= write_value[0];
          staging.nr_en <= write_value[1];
          staging.cfi <= (write_value[3:2] == 2'd0) ? 2'd1 : write_value[3:2];
          staging.bw_code <= write_value[6:4];
        end
        REG_LTE_RANGE: begin
          staging.lte_first <= (write_value[8:0] > 9'(LTE_MAX_ID)) ? 9'(LTE_MAX_ID) : write_value[8:0];
          staging.lte_last <= (write_value[24:16] > 9'(LTE_MAX_ID)) ? 9'(LTE_MAX_ID) : write_value[24:16];
        end
        REG_NR_RANGE: begin
          staging.nr_first <= (write_value[9:0] > 10'(NR_MAX_ID)) ? 10'(NR_MAX_ID) : write_value[9:0];
          staging.nr_last <= (write_value[25:16] > 10'(NR_MAX_ID)) ? 10'(NR_MAX_ID) : write_value[25:16];
        end
        REG_SSB_POS: begin
          staging.ssb_rb <= (write_value[6:0] > 7'(SSB_MAX_RB)) ? 7'(SSB_MAX_RB) : write_value[6:0];
          staging.ssb_sym <= (write_value[11:8] > 4'(SSB_MAX_SYMBOL)) ? 4'(SSB_MAX_SYMBOL) : write_value[11:8];
        end
        REG_LTE_THRESHOLD: begin
          staging.lte_threshold <= write_value;
        end
        REG_MBSFN_THRESHOLD: begin
          staging.mbsfn_threshold <= write_value;
        end
        REG_NR_THRESHOLD: begin
          staging.nr_threshold <= write_value;
        end
        default: begin
        end
      endcase
    end
  end

  // Snapshot the descriptor at a good subframe header
  logic desc_clk;
  bank_desc_t desc;

  clock_gate desc_gate (
    .clk(clk),
    .en(((state == HEADER) & subframe_ok) | rst),
    .test_en(scan_en),
    .gclk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc.carrier <= header_carrier;
    desc.frame <= header_frame;
    desc.subframe <= header_subframe;
    desc.ssb <= header_ssb;
    desc.lte_en <= selected.lte_en;
    desc.nr_en <= selected.nr_en;
    desc.cfi <= selected.cfi;
    desc.nrb <= bw_to_nrb(selected.bw_code);
    desc.lte_first <= selected.lte_first;
    desc.lte_last <= selected.lte_last;
    desc.nr_first <= selected.nr_first;
    desc.nr_last <= selected.nr_last;
    desc.ssb_rb <= selected.ssb_rb;
    desc.ssb_sym <= selected.ssb_sym;
    desc.lte_threshold <= selected.lte_threshold;
    desc.mbsfn_threshold <= selected.mbsfn_threshold;
    desc.nr_threshold <= selected.nr_threshold;
    desc.generation <= generation[header_carrier];
  end

  assign fill_desc = desc;

  // Derive the static flag regions while waiting for a bank
  logic region_clk;
  logic [10:0] guard_low;
  logic [10:0] guard_high;
  logic [10:0] ssb_low;
  logic [10:0] ssb_high;
  logic [SYMBOLS-1:0] control_symbols;
  logic [SYMBOLS-1:0] lte_sync_symbols;
  logic [SYMBOLS-1:0] lte_pbch_symbols;
  logic [SYMBOLS-1:0] pss_symbols;
  logic [SYMBOLS-1:0] sss_symbols;
  logic [SYMBOLS-1:0] pbch_symbols;
  logic [10:0] guard_width;
  logic [10:0] ssb_start;

  assign guard_width = 11'(desc.nrb) * 11'd6;
  assign ssb_start = 11'(desc.ssb_rb) * 11'd12;

  clock_gate region_gate (
    .clk(clk),
    .en((state == WAIT_BANK) | rst),
    .test_en(scan_en),
    .gclk(region_clk)
  );

  always_ff @(posedge region_clk) begin
    guard_low <= 11'd600 - guard_width;
    guard_high <= 11'd600 + guard_width;
    ssb_low <= ssb_start;
    ssb_high <= ssb_start + 11'd240;
    for (int l = 0; l < SYMBOLS; l++) begin
      control_symbols[l] <= 4'(l) < {2'b00, desc.cfi};
      lte_sync_symbols[l] <= (desc.subframe == 4'd0 || desc.subframe == 4'd5) && (l == 5 || l == 6);
      lte_pbch_symbols[l] <= (desc.subframe == 4'd0) && (l >= 7 && l <= 10);
      pss_symbols[l] <= desc.ssb && (4'(l) == desc.ssb_sym);
      sss_symbols[l] <= desc.ssb && (4'(l) == desc.ssb_sym + 4'd2);
      pbch_symbols[l] <= desc.ssb && (4'(l) == desc.ssb_sym + 4'd1 || 4'(l) == desc.ssb_sym + 4'd3);
    end
  end

  // Position of the beat at the FIFO head
  logic [3:0] symbol;
  logic [10:0] subcarrier;
  logic [3:0] macro0;
  logic [10:0] address0;
  logic [3:0] macro1;
  logic [10:0] address1;
  logic position_last;
  logic subframe_take;

  assign position_last = (symbol == 4'(SYMBOLS - 1)) & (subcarrier == 11'(SUBCARRIERS - 2));
  assign subframe_take = (state == SUBFRAME) & take;

  always_ff @(posedge clk) begin
    if (state == WAIT_BANK) begin
      symbol <= '0;
      subcarrier <= '0;
      macro0 <= 4'd0;
      address0 <= '0;
      macro1 <= 4'd1;
      address1 <= '0;
    end else if (subframe_take) begin
      if (subcarrier == 11'(SUBCARRIERS - 2)) begin
        subcarrier <= '0;
        symbol <= symbol + 4'd1;
      end else begin
        subcarrier <= subcarrier + 11'd2;
      end
      if (macro0 >= 4'(GRID_MACROS - 2)) begin
        macro0 <= macro0 - 4'(GRID_MACROS - 2);
        address0 <= address0 + 11'd1;
      end else begin
        macro0 <= macro0 + 4'd2;
      end
      if (macro1 >= 4'(GRID_MACROS - 2)) begin
        macro1 <= macro1 - 4'(GRID_MACROS - 2);
        address1 <= address1 + 11'd1;
      end else begin
        macro1 <= macro1 + 4'd2;
      end
    end
  end

  // Compute the static flags, equal for both REs of a beat
  logic [STATIC_FLAGS-1:0] flags;
  logic lte_center;
  logic ssb_band;

  assign lte_center = (subcarrier >= 11'd564) & (subcarrier <= 11'd635);
  assign ssb_band = (subcarrier >= ssb_low) & (subcarrier < ssb_high);

  assign flags[0] = (subcarrier < guard_low) | (subcarrier >= guard_high);
  assign flags[1] = lte_sync_symbols[symbol] & lte_center;
  assign flags[2] = lte_pbch_symbols[symbol] & lte_center;
  assign flags[3] = control_symbols[symbol];
  assign flags[4] = pss_symbols[symbol] & ssb_band;
  assign flags[5] = sss_symbols[symbol] & ssb_band;
  assign flags[6] = pbch_symbols[symbol] & ssb_band;

  // Write both REs of the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= subframe_take;
    end
  end

  always_ff @(posedge clk) begin
    wr_macro0 <= macro0;
    wr_addr0 <= address0;
    wr_data0 <= {flags, fifo_data[31:0]};
    wr_macro1 <= macro1;
    wr_addr1 <= address1;
    wr_data1 <= {flags, fifo_data[63:32]};
  end

  assign wr_bank = fill_bank;

  // Packet sequencing
  logic [4:0] beats_left;
  logic config_bad;
  logic config_complete;
  logic drop;

  assign config_complete = ~config_bad & (write_address != 3'd7) & (beats_left == 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fill_start <= 1'b0;
      fill_bank <= 1'b0;
      fill_end <= 1'b0;
      fill_ok <= 1'b0;
      commit_pending <= 1'b0;
      drop <= 1'b0;
      beats_left <= '0;
      config_bad <= 1'b0;
    end else begin
      fill_start <= 1'b0;
      fill_end <= 1'b0;
      fill_ok <= 1'b0;
      commit_pending <= 1'b0;
      drop <= 1'b0;

      if (fe_busy) begin
        // Abandon a packet cut by an FE reset, freeing its bank
        if (state == SUBFRAME) begin
          fill_end <= 1'b1;
        end
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (take) begin
              state <= HEADER;
            end
          end

          HEADER: begin
            beats_left <= header_count[4:0];
            config_bad <= 1'b0;
            if (subframe_ok) begin
              state <= WAIT_BANK;
            end else if (config_ok) begin
              state <= CONFIG;
            end else begin
              drop <= 1'b1;
              state <= header_last ? IDLE : DISCARD;
            end
          end

          WAIT_BANK: begin
            if (bank_free != 2'b00) begin
              fill_start <= 1'b1;
              fill_bank <= ~bank_free[0];
              state <= SUBFRAME;
            end
          end

          SUBFRAME: begin
            if (take) begin
              if (beat_last) begin
                fill_end <= 1'b1;
                fill_ok <= position_last;
                drop <= ~position_last;
                state <= IDLE;
              end else if (position_last) begin
                fill_end <= 1'b1;
                drop <= 1'b1;
                state <= DISCARD;
              end
            end
          end

          CONFIG: begin
            if (take) begin
              beats_left <= beats_left - 5'd1;
              if (beat_last) begin
                commit_pending <= config_complete;
                drop <= ~config_complete;
                state <= IDLE;
              end else if (write_address == 3'd7 || beats_left == 5'd1) begin
                config_bad <= 1'b1;
              end
            end
          end

          DISCARD: begin
            if (take && beat_last) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Count dropped packets, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Check the handshakes
  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    (state == WAIT_BANK && !fe_busy && bank_free != 2'b00) |=> fill_start)
    else $error("ingest_writer: free bank not taken");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    wr_valid |-> wr_addr0 < 11'(GRID_WORDS) && wr_addr1 < 11'(GRID_WORDS))
    else $error("ingest_writer: grid address out of range");

endmodule
