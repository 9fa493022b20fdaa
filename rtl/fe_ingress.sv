// Front-end ingress

module fe_ingress (
  // Front-end clock domain
  input  logic clk_fe,
  input  logic rst_fe,
  input  logic rst_fe_n_sync,
  input  logic rst_core_n,
  output logic core_reset_n,

  // Core clock domain
  input  logic clk_core,
  input  logic rst_core,
  input  logic scan_en,

  // Input stream
  input  logic [63:0] in_tdata,
  input  logic in_tvalid,
  input  logic in_tlast,
  output logic in_tready,

  // FIFO read side
  output logic fifo_valid,
  output logic [64:0] fifo_data,
  input  logic fifo_ready,
  output logic fe_busy_core
);

  logic ready;
  logic fe_busy;
  logic in_packet;
  logic discard;
  logic [7:0] reset_age;
  logic core_ready;
  logic core_ready_fe;
  logic core_request;
  logic core_hold;
  logic core_go;
  logic accept;
  logic write;
  logic write_room;

  // Gate the ready register with the reset synchronizer
  assign in_tready = ready & rst_fe_n_sync;
  assign accept = in_tvalid & in_tready;
  assign write = accept & ~discard;

  // Age the front-end reset by shifting in ones
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      reset_age <= {reset_age[6:0], 1'b1};
    end else begin
      reset_age <= '0;
    end
  end

  // Hold busy until the core has seen it
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      fe_busy <= 1'b1;
    end else if (!core_ready_fe) begin
      fe_busy <= 1'b0;
    end
  end

  // Track packets and discard the rest of one cut by a core reset
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= ~in_tlast;
      end
      if (accept && in_tlast) begin
        discard <= 1'b0;
      end else if ((!core_ready_fe || core_hold) && in_packet) begin
        discard <= 1'b1;
      end
    end
  end

  // Offer ready only with room and a ready core
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      ready <= 1'b0;
    end else begin
      ready <= ~fe_busy & core_ready_fe & ~core_hold & write_room;
    end
  end

  // Take the core reset request into the front-end clock
  sync_cell core_request_sync (
    .clk(clk_fe),
    .d(~rst_core_n),
    .q(core_request)
  );

  // Reset the core only once ready is low
  // The core reset follows a clk_fe register, so in_tready never changes
  // asynchronously and the FFT and this unit always agree on a transfer.
  always_ff @(posedge clk_fe) begin
    core_hold <= core_request;
    core_go <= core_hold & ~ready;
  end

  assign core_reset_n = ~core_go;

  // Cross the reset states
  sync_cell fe_busy_sync (
    .clk(clk_core),
    .d(fe_busy),
    .q(fe_busy_core)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~fe_busy_core;
    end
  end

  sync_cell core_ready_sync (
    .clk(clk_fe),
    .d(core_ready),
    .q(core_ready_fe)
  );

  // Clear the write pointer only once the core follows it
  async_fifo #(.WIDTH(65)) fifo (
    .scan_en(scan_en),
    .write_clk(clk_fe),
    .write_clear(rst_fe & reset_age[7]),
    .write_valid(write),
    .write_data({in_tlast, in_tdata}),
    .write_room(write_room),
    .read_clk(clk_core),
    .read_flush(rst_core | fe_busy_core),
    .read_reset_n(rst_core_n),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_ready(fifo_ready)
  );

  // Check the reset handshake
  assert property (@(posedge clk_fe) disable iff (rst_fe)
    fe_busy |-> !in_tready)
    else $error("fe_ingress: ready while busy");

  assert property (@(posedge clk_fe) disable iff (rst_fe)
    core_go |-> !in_tready)
    else $error("fe_ingress: ready while the core is reset");

endmodule
