// Drop strobe patch of release 1.2.1

// The writer's drop register counts a discarded packet at its tlast. The packet's old
// next-state value stays as the register's input while the next state is not DISCARD,
// and the DISCARD state adds the tlast that it takes. Gates are spare kinds; each port
// names a pin of the release 1.2 layout in drop_strobe.pins.
module drop_strobe (
  input  drop_next_old,
  input  state_next_0,
  input  state_next_1,
  input  state_next_2,
  input  state_qn_0,
  input  state_qn_1,
  input  state_qn_2,
  input  fifo_valid_qn,
  input  fifo_last_qn,
  input  fe_busy_qn,
  input  rst_core_qn,
  output drop_next
);

  wire active_n;
  wire active;
  wire last_taken;
  wire discard_last_n;
  wire discard_last;
  wire in_discard;
  wire next_partial_n;
  wire next_discard;
  wire next_discard_n;

  // Take the tlast in DISCARD
  NAND2x1 u_active_n (.A(state_qn_1), .B(fe_busy_qn), .Y(active_n));
  NOR2x1 u_active (.A(active_n), .B(rst_core_qn), .Y(active));
  NOR2x1 u_last (.A(fifo_valid_qn), .B(fifo_last_qn), .Y(last_taken));
  NAND2x1 u_discard_last (.A(active), .B(last_taken), .Y(discard_last_n));
  INVx2 u_discard_last_inv (.A(discard_last_n), .Y(discard_last));
  NOR2x1 u_in_discard (.A(state_qn_2), .B(state_qn_0), .Y(in_discard));

  // Hold the old strobe unless the packet goes to DISCARD
  NAND2x1 u_next_partial (.A(state_next_2), .B(state_next_0), .Y(next_partial_n));
  NOR2x1 u_next_discard (.A(next_partial_n), .B(state_next_1), .Y(next_discard));
  INVx2 u_next_discard_inv (.A(next_discard), .Y(next_discard_n));

  // Join both
  AO22x1 u_drop (.A1(drop_next_old), .A2(next_discard_n), .B1(in_discard), .B2(discard_last), .Y(drop_next));

endmodule
