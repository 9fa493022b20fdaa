// Asynchronous FIFO

module async_fifo
  import griffon_pkg::*;
#(
  parameter int WIDTH = 65
) (
  input  logic scan_en,

  // Write side
  input  logic write_clk,
  input  logic write_clear,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic write_room,

  // Read side
  input  logic read_clk,
  input  logic read_flush,
  // The read side's reset input as applied, for the checks only
  input  logic read_reset_n,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic read_ready
);

  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    from_gray[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      from_gray[i] = from_gray[i + 1] ^ gray[i];
    end
  endfunction

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [WIDTH-1:0] storage [FIFO_DEPTH];

  // Advance or clear the write pointer
  logic [POINTER_BITS-1:0] write_next;

  assign write_next = write_binary + POINTER_BITS'(write_valid);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Store a beat through its entry's clock gate
  // The gates are forced on by the pointer clear and not by the whole
  // reset, because the core may still read unread entries early in it.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate gate (
      .clk(write_clk),
      .en((write_valid & (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(e))) | write_clear),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[e] = word;
  end

  // Find room for the next cycle
  sync_cell #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  logic [POINTER_BITS-1:0] used_next;

  assign used_next = write_next - from_gray(read_gray_synced);
  assign write_room = ~used_next[POINTER_BITS-1];

  // Read into the output register
  sync_cell #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  logic empty;
  logic load;
  logic [POINTER_BITS-1:0] read_next;

  assign empty = read_gray == write_gray_synced;
  assign load = ~empty & (~read_valid | read_ready);
  assign read_next = read_binary + POINTER_BITS'(1);

  // Follow the write pointer while flushing
  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_valid <= 1'b0;
      read_binary <= from_gray(write_gray_synced);
      read_gray <= write_gray_synced;
    end else begin
      if (load) begin
        read_binary <= read_next;
        read_gray <= to_gray(read_next);
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= storage[read_binary[INDEX_BITS-1:0]];
    end
  end

  // Check overflow and underflow
  logic [POINTER_BITS-1:0] used_now;
  logic [POINTER_BITS-1:0] held_now;

  assign used_now = write_binary - from_gray(read_gray_synced);
  assign held_now = from_gray(write_gray_synced) - read_binary;

  assert property (@(posedge write_clk) disable iff (write_clear)
    write_valid |-> !used_now[POINTER_BITS-1])
    else $error("async_fifo: write into a full FIFO");

  assert property (@(posedge read_clk) disable iff (read_flush || !read_reset_n)
    held_now <= POINTER_BITS'(FIFO_DEPTH))
    else $error("async_fifo: read pointer passed the write pointer");

endmodule
