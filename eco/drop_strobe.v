// Drop strobe patch of release 1.2.1

// The writer's drop register counts a discarded packet at its tlast. The old next-state
// value stays as the register's input except where it counted a packet early: in HEADER
// before the header's tlast, and in SUBFRAME before the beat with tlast. The DISCARD
// state adds the tlast that it takes while neither the FE nor the core is in reset. Every
// input is a register output or the writer's OR of the two resets, so that the patch loads
// no late net. Gates are spare kinds; each port names a pin of the release 1.2 layout in
// drop_strobe.pins.
module drop_strobe (
  input  drop_next_old,
  input  state_qn_0,
  input  state_qn_1,
  input  state_qn_2,
  input  header_last_qn,
  input  fifo_valid_qn,
  input  fifo_last_qn,
  input  busy_or_reset,
  output drop_next
);

  wire active;
  wire last_taken;
  wire discard_last_n;
  wire discard_last;
  wire in_discard;
  wire state_1;
  wire state_1_n;
  wire state_2;
  wire early_end;
  wire header_or_subframe;
  wire keep;

  // Take the tlast in DISCARD
  INVx2 u_state_1 (.A(state_qn_1), .Y(state_1));
  NOR2x1 u_active (.A(state_1), .B(busy_or_reset), .Y(active));
  NOR2x1 u_last (.A(fifo_valid_qn), .B(fifo_last_qn), .Y(last_taken));
  NAND2x1 u_discard_last (.A(active), .B(last_taken), .Y(discard_last_n));
  INVx2 u_discard_last_inv (.A(discard_last_n), .Y(discard_last));
  NOR2x1 u_in_discard (.A(state_qn_2), .B(state_qn_0), .Y(in_discard));

  // Find an early count: HEADER without its tlast, SUBFRAME without tlast
  // The state bit is inverted again here, so that its long wire from the register has one load.
  INVx2 u_state_1_n (.A(state_1), .Y(state_1_n));
  AO22x1 u_early_end (.A1(state_1), .A2(fifo_last_qn), .B1(state_1_n), .B2(header_last_qn), .Y(early_end));
  INVx2 u_state_2 (.A(state_qn_2), .Y(state_2));
  NOR2x1 u_header_or_subframe (.A(state_qn_0), .B(state_2), .Y(header_or_subframe));
  NAND2x1 u_keep (.A(header_or_subframe), .B(early_end), .Y(keep));

  // Join both
  AO22x1 u_drop (.A1(drop_next_old), .A2(keep), .B1(in_discard), .B2(discard_last), .Y(drop_next));

endmodule
