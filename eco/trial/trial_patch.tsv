# port of eco/trial/trial_patch.v, then the database pin that it reads (net, before, tree), takes over
# (drive) or is (register); only register pins, so that the map holds on any layout of the same RTL
failed_n        register  u_regs/update_failed$_SDFFE_PP0P_     QN
failed_next     register  u_regs/update_failed$_SDFFE_PP0P_     D
reset_n         tree      u_clkrst/core_rst_q$_DFF_P_           QN
update_fail_n   net       u_seq/ev_update_fail$_SDFF_PP0_       QN
state0_n        net       u_regs/xfer_state[0]$_SDFFE_PP0P_     QN
state1_n        net       u_regs/xfer_state[1]$_SDFFE_PP0P_     QN
state2_n        net       u_regs/xfer_state[2]$_SDFFE_PP0P_     QN
status_n        net       u_regs/dec_status$_DFFE_PP_           QN
rdata7_old      before    u_regs/xfer_rdata[7]$_DFFE_PP_        D
rdata7_next     drive     u_regs/xfer_rdata[7]$_DFFE_PP_        D
