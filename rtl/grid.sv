// Subframe grid

module grid
  import griffon_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // The reset input as applied, for the checks only
  input  logic rst_core_n,
  input  logic scan_en,

  // Write port
  input  logic wr_valid,
  input  logic wr_bank,
  input  logic [3:0] wr_macro0,
  input  logic [10:0] wr_addr0,
  input  logic [38:0] wr_data0,
  input  logic [3:0] wr_macro1,
  input  logic [10:0] wr_addr1,
  input  logic [38:0] wr_data1,

  // Search read port
  input  logic srd_bank,
  input  logic srd_valid0,
  input  logic [3:0] srd_macro0,
  input  logic [10:0] srd_addr0,
  input  logic srd_valid1,
  input  logic [3:0] srd_macro1,
  input  logic [10:0] srd_addr1,
  output logic [38:0] srd_data0,
  output logic [38:0] srd_data1,

  // Drain read port
  input  logic drd_bank,
  input  logic drd_valid0,
  input  logic [3:0] drd_macro0,
  input  logic [10:0] drd_addr0,
  input  logic drd_valid1,
  input  logic [3:0] drd_macro1,
  input  logic [10:0] drd_addr1,
  output logic [38:0] drd_data0,
  output logic [38:0] drd_data1
);

  localparam int SLOTS = GRID_BANKS * GRID_MACROS;
  localparam int READS = 4;

  // Read requests in output order
  logic read_valid [READS];
  logic read_bank [READS];
  logic [3:0] read_macro [READS];

  assign read_valid[0] = srd_valid0;
  assign read_valid[1] = srd_valid1;
  assign read_valid[2] = drd_valid0;
  assign read_valid[3] = drd_valid1;
  assign read_bank[0] = srd_bank;
  assign read_bank[1] = srd_bank;
  assign read_bank[2] = drd_bank;
  assign read_bank[3] = drd_bank;
  assign read_macro[0] = srd_macro0;
  assign read_macro[1] = srd_macro1;
  assign read_macro[2] = drd_macro0;
  assign read_macro[3] = drd_macro1;

  logic [38:0] read_data [SLOTS];

  for (genvar b = 0; b < GRID_BANKS; b++) begin : bank
    for (genvar m = 0; m < GRID_MACROS; m++) begin : column
      localparam int SLOT = b * GRID_MACROS + m;

      logic write0;
      logic write1;
      logic search0;
      logic search1;
      logic drain0;
      logic drain1;
      logic request_ce;
      logic request_we;
      logic [10:0] request_addr;
      logic [38:0] request_data;
      logic [38:0] macro_data;
      logic read_pending;
      logic read_clk;
      logic [38:0] read_register;

      // Match each port against this macro
      assign write0 = wr_valid & (wr_bank == 1'(b)) & (wr_macro0 == 4'(m));
      assign write1 = wr_valid & (wr_bank == 1'(b)) & (wr_macro1 == 4'(m));
      assign search0 = srd_valid0 & (srd_bank == 1'(b)) & (srd_macro0 == 4'(m));
      assign search1 = srd_valid1 & (srd_bank == 1'(b)) & (srd_macro1 == 4'(m));
      assign drain0 = drd_valid0 & (drd_bank == 1'(b)) & (drd_macro0 == 4'(m));
      assign drain1 = drd_valid1 & (drd_bank == 1'(b)) & (drd_macro1 == 4'(m));

      // Register the request beside the macro
      always_ff @(posedge clk) begin
        if (rst) begin
          request_ce <= 1'b0;
          request_we <= 1'b0;
        end else begin
          request_ce <= write0 | write1 | search0 | search1 | drain0 | drain1;
          request_we <= write0 | write1;
        end
      end

      always_ff @(posedge clk) begin
        request_addr <= ({11{write0}} & wr_addr0)
                      | ({11{write1}} & wr_addr1)
                      | ({11{search0}} & srd_addr0)
                      | ({11{search1}} & srd_addr1)
                      | ({11{drain0}} & drd_addr0)
                      | ({11{drain1}} & drd_addr1);
        request_data <= write0 ? wr_data0 : wr_data1;
      end

      sram_2048x39 memory (
        .clk(clk),
        .scan_en(scan_en),
        .ce(request_ce),
        .we(request_we),
        .addr(request_addr),
        .wdata(request_data),
        .rdata(macro_data)
      );

      // Capture read data only after a read
      always_ff @(posedge clk) begin
        if (rst) begin
          read_pending <= 1'b0;
        end else begin
          read_pending <= request_ce & ~request_we;
        end
      end

      clock_gate read_gate (
        .clk(clk),
        .en(read_pending | rst),
        .test_en(scan_en),
        .gclk(read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_register <= macro_data;
      end

      assign read_data[SLOT] = read_register;
    end
  end

  // Delay each read's selection to the read register
  logic [READS-1:0] valid_stage1;
  logic [READS-1:0] valid_stage2;
  logic [READS-1:0] bank_stage1;
  logic [READS-1:0] bank_stage2;
  logic [3:0] macro_stage1 [READS];
  logic [3:0] macro_stage2 [READS];
  logic [SLOTS-1:0] select [READS];
  logic [38:0] selected [READS];
  logic [38:0] result [READS];

  for (genvar r = 0; r < READS; r++) begin : read
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_stage1[r] <= 1'b0;
        valid_stage2[r] <= 1'b0;
        select[r] <= '0;
      end else begin
        valid_stage1[r] <= read_valid[r];
        valid_stage2[r] <= valid_stage1[r];
        for (int s = 0; s < SLOTS; s++) begin
          select[r][s] <= valid_stage2[r]
                        & (bank_stage2[r] == 1'(s / GRID_MACROS))
                        & (macro_stage2[r] == 4'(s % GRID_MACROS));
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_stage1[r] <= read_bank[r];
      bank_stage2[r] <= bank_stage1[r];
      macro_stage1[r] <= read_macro[r];
      macro_stage2[r] <= macro_stage1[r];
    end

    // Select after the read register
    always_comb begin
      selected[r] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        selected[r] = selected[r] | ({39{select[r][s]}} & read_data[s]);
      end
    end

    always_ff @(posedge clk) begin
      result[r] <= selected[r];
    end
  end

  assign srd_data0 = result[0];
  assign srd_data1 = result[1];
  assign drd_data0 = result[2];
  assign drd_data1 = result[3];

  // Check port use
  logic write_active;
  logic search_active;
  logic drain_active;

  assign write_active = wr_valid;
  assign search_active = srd_valid0 | srd_valid1;
  assign drain_active = drd_valid0 | drd_valid1;

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    !(write_active && search_active && wr_bank == srd_bank))
    else $error("grid: write and search read address one bank");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    !(write_active && drain_active && wr_bank == drd_bank))
    else $error("grid: write and drain read address one bank");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    !(search_active && drain_active && srd_bank == drd_bank))
    else $error("grid: search and drain reads address one bank");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    wr_valid |-> (wr_macro0 != wr_macro1
                  && wr_macro0 < 4'(GRID_MACROS) && wr_macro1 < 4'(GRID_MACROS)
                  && wr_addr0 < 11'(GRID_WORDS) && wr_addr1 < 11'(GRID_WORDS)))
    else $error("grid: bad write request");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    (srd_valid0 && srd_valid1) |-> srd_macro0 != srd_macro1)
    else $error("grid: search read pair in one macro");

  assert property (@(posedge clk) disable iff (rst || !rst_core_n)
    (drd_valid0 && drd_valid1) |-> drd_macro0 != drd_macro1)
    else $error("grid: drain read pair in one macro");

endmodule
