# arrival of the patch's inputs in release 1.2, in ps: the decode select, the response enable and
# acknowledge and the old next states come late in their cycle, the rest early, so that mapping keeps the
# late ones near the outputs
create_clock -name patch -period 300
set_input_delay 0 -clock patch [all_inputs]
set_input_delay 150 -clock patch [get_ports {decode_select response_enable response_ack rdata16_old rdata17_old write_known_old}]
set_output_delay 0 -clock patch [all_outputs]
