# port of eco/lock_patch.v, then the database pin that it reads (net), takes over (drive) or is (register)
lock_n             register  u_regs/lock$_SDFFE_PP0P_               QN
lock_next          register  u_regs/lock$_SDFFE_PP0P_               D
core_reset         net       rebuffer4403                           Y
write_error        net       _070988_                               Y
perform_write_n    net       _083982_                               Y
low_bit1_n         net       u_regs/xfer_low[1]$_DFFE_PP_           QN
ctrl_n             net       u_regs/dec_ctrl$_DFFE_PP_              QN
decode_select      net       _083784_                               Y
write_known_old    net       _093601_                               Y
setting_hit        net       _083299_                               Y
low_word           net       _070967_                               Y
coefficient_hit    net       _083292_                               Y
write_known_next   drive     u_regs/dec_write_known$_DFFE_PP_       D
read_select        net       _083843_                               Y
read_valid         net       _083923_                               Y
extra1_old         net       _083927_                               Y
extra1_next        drive     u_regs/xfer_rdata_extra[1]$_DFFE_PP_   D
response_enable    net       rebuffer5658                           Y
response_ack       net       rebuffer5609                           Y
extra16            net       _070603_                               Y
rdata16_n          net       u_regs/xfer_rdata[16]$_DFFE_PP_        QN
rdata16_old        net       _083829_                               Y
rdata17_old        net       _093122_                               Y
rdata16_next       drive     u_regs/s_axi_rdata[16]$_DFFE_PP_       D
rdata17_next       drive     u_regs/s_axi_rdata[17]$_DFFE_PP_       D
