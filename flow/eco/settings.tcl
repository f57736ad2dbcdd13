# Release 1.4 metal-only change

# Pins that move, as instance, pin, new net and old net
# The OR5 that folds the enable into the hold term gets its own holdoff[0]
# input on pin C instead. The spares of group g43 put the enable back into
# the counter's hold term and, through the busy input of the accept OR3, into
# the accept logic.
set eco_moves {
  _09556_           C  _01865_              net901
  spare_g43_inv_0   A  net901               spare_g43_lo_0
  spare_g43_inv_0   Y  eco_enable           -
  spare_g43_oa21_0  A1 _04255_              spare_g43_lo_2
  spare_g43_oa21_0  A2 _04255_              spare_g43_lo_2
  spare_g43_oa21_0  B  eco_enable           spare_g43_lo_2
  spare_g43_oa21_0  Y  eco_idle_enabled     -
  _09647_           B  eco_idle_enabled     _04255_
  spare_g43_nand2_0 A  _01846_              spare_g43_lo_1
  spare_g43_nand2_0 B  eco_enable           spare_g43_lo_1
  spare_g43_nand2_0 Y  eco_busy_or_disabled -
  _09558_           B  eco_busy_or_disabled _04166_
}

# Cells of the 1.3 netlist that the change relies on, as instance, master,
# and pin with the register that it must trace back to through buffers
set eco_cells {
  _09556_ OR5x1_ASAP7_75t_L  {C {u_frame.u_settings_sync.sync_out[14]$_DFF_P_} B {u_frame.holdoff[0]$_DFFE_PP_}}
  _09558_ OR3x1_ASAP7_75t_L  {B {u_frame.state[0]$_DFFE_PP_} C {u_frame.state[1]$_DFFE_PP_}}
  _09647_ AO21x2_ASAP7_75t_L {A1 {u_smp_reset.g_pipeline.stage[1][4]$_DFF_P_}}
  _09646_ AND3x1_ASAP7_75t_R {A {u_frame.state[0]$_DFFE_PP_} B {u_frame.state[1]$_DFFE_PP_}}
  _09557_ INVx1_ASAP7_75t_R  {A {u_frame.state[0]$_DFFE_PP_}}
}

# Register group whose next state the hold term decides
set eco_counter {u_frame.trigger_ignored\[*\]$_DFFE_PP_}

# Layers that the change may route on, M1 serving only to reach pins
set eco_layers M2-M4
