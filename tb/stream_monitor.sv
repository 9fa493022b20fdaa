// Stream handshake checks

module stream_monitor #(
  parameter int WIDTH = 64,
  parameter bit GAPLESS = 1'b0,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic             last,
  input  logic [WIDTH-1:0] data,
  output int               errors
);

  logic             held;
  logic             in_packet;
  logic             last_held;
  logic [WIDTH-1:0] data_held;
  longint           cycle;

  initial begin
    held = 1'b0;
    in_packet = 1'b0;
    last_held = 1'b0;
    data_held = '0;
    errors = 0;
    cycle = 0;
  end

  task automatic fail(string text);
    errors = errors + 1;
    if (errors <= 10) $display("ERROR cycle %0d %s: %s", cycle, NAME, text);
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!enable) begin
      held = 1'b0;
      in_packet = 1'b0;
    end else begin

      // Check the handshake signals are known
      if ($isunknown(valid)) fail("tvalid is unknown");
      if (valid === 1'b1 && $isunknown({last, data})) fail($sformatf("beat has unknown bits: %h %h", last, data));

      // Check a stalled beat is held unchanged
      if (held) begin
        if (valid !== 1'b1) fail("tvalid fell while tready was low");
        else if (last !== last_held || data !== data_held)
          fail($sformatf("beat changed while tready was low: %h %h became %h %h", last_held, data_held, last, data));
      end

      // Check a started packet has no gap
      if (GAPLESS && in_packet && valid !== 1'b1) fail("gap inside a packet");

      held = (valid === 1'b1 && ready !== 1'b1);
      last_held = last;
      data_held = data;
      if (valid === 1'b1 && ready === 1'b1) in_packet = (last !== 1'b1);
    end
  end

endmodule
