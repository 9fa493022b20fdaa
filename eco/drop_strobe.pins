# Layout pins of the drop strobe patch
# An input takes the net on its pin; the output takes the pin off its net and drives it.
drop_next_old   u_ingest_writer.drop$_SDFF_PP0_            D
drop_next       u_ingest_writer.drop$_SDFF_PP0_            D
state_qn_0      u_ingest_writer.state[0]$_SDFFE_PP0P_      QN
state_qn_1      u_ingest_writer.state[1]$_SDFFE_PP0P_      QN
state_qn_2      u_ingest_writer.state[2]$_SDFFE_PP0P_      QN
header_last_qn  u_ingest_writer.header_last$_DFFE_PP_      QN
fifo_valid_qn   u_fe_ingress.fifo.read_valid$_SDFFE_PP0P_  QN
fifo_last_qn    u_fe_ingress.fifo.read_data[64]$_DFFE_PP_  QN
busy_or_reset   _6938_                                     Y
