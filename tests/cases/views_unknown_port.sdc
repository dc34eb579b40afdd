# Constraints naming a port the block does not have

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay -clock clk_core -max 701.9 [get_ports snp_vaild]
