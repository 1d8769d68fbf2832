# arrival of the patch's inputs in ps: the old read data comes late in its cycle, the register outputs
# early, so that mapping puts the old read data next to the output
create_clock -name patch -period 300
set_input_delay 0 -clock patch [all_inputs]
set_input_delay 150 -clock patch [get_ports rdata7_old]
set_output_delay 0 -clock patch [all_outputs]
