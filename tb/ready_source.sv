// East ready patterns

module ready_source (
  input  logic        clk,
  input  logic [2:0]  mode,
  input  logic [31:0] seed,
  input  logic        hold_low,
  input  logic        valid,
  input  logic        last,
  output logic        ready
);

  localparam logic [2:0] ALWAYS = 3'd0;
  localparam logic [2:0] RARE = 3'd1;
  localparam logic [2:0] RANDOM = 3'd2;
  localparam logic [2:0] BURSTS = 3'd3;
  localparam logic [2:0] PACKET_START = 3'd4;
  localparam logic [2:0] MIXED = 3'd5;

  logic [31:0] state;
  logic        started;
  logic        in_packet;
  logic        ready_value;
  logic [2:0]  mixed_mode;
  int          stall_left;
  int          run_left;
  int          start_window;
  int          mixed_left;

  initial begin
    state = 32'h1;
    started = 1'b0;
    in_packet = 1'b0;
    ready_value = 1'b1;
    mixed_mode = RANDOM;
    stall_left = 0;
    run_left = 0;
    start_window = 0;
    mixed_left = 0;
  end

  assign ready = ready_value & ~hold_low;

  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int draw(int range);
    state = next_state(state);
    return int'(state % 32'(range));
  endfunction

  // Track packets on the stream
  always @(posedge clk) begin
    if (valid === 1'b1 && ready === 1'b1) begin
      in_packet <= (last !== 1'b1);
    end
  end

  // Choose ready for the edge after this one
  // The choice takes effect by nonblocking assignment at the rising edge, so a pattern
  // reaches the stream one cycle later than a choice at the falling edge would. Any
  // wait on a falling edge costs Verilator one more evaluation pass at every falling
  // edge of that clock, which is why the bench waits on none.
  always @(posedge clk) begin
    logic [2:0] active;
    logic       value;

    if (!started) begin
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1;
      started = 1'b1;
    end

    // Switch sub-patterns in mixed mode
    active = mode;
    if (mode == MIXED) begin
      if (mixed_left == 0) begin
        mixed_mode = 3'(1 + draw(4));
        mixed_left = 2000 + draw(6000);
      end
      mixed_left = mixed_left - 1;
      active = mixed_mode;
    end

    // Open a stall window at every packet start
    if (valid === 1'b1 && !in_packet && start_window == 0 && (active == PACKET_START || mode == MIXED)) begin
      start_window = 8;
    end

    case (active)
      ALWAYS: value = 1'b1;

      RARE: begin
        if (stall_left == 0 && draw(128) == 0) stall_left = 1 + draw(8);
        value = (stall_left == 0);
        if (stall_left > 0) stall_left = stall_left - 1;
      end

      RANDOM: value = draw(2) == 0;

      BURSTS: begin
        if (run_left == 0 && stall_left == 0) begin
          run_left = 1 + draw(64);
          stall_left = (draw(16) == 0) ? 200 + draw(1800) : 1 + draw(16);
        end
        if (run_left > 0) begin
          value = 1'b1;
          run_left = run_left - 1;
        end else begin
          value = 1'b0;
          stall_left = stall_left - 1;
        end
      end

      default: value = draw(16) != 0;
    endcase

    // Stall at random inside the first eight cycles of a packet
    if (start_window > 0) begin
      value = draw(2) == 0;
      start_window = start_window - 1;
    end
    ready_value <= value;
  end

endmodule
