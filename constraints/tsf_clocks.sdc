# Interlaken-TSF clocks

# core clock
if {$tsf_mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  set_clock_uncertainty -setup 300 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  set_clock_uncertainty -setup 30 [get_clocks clk_core]
}
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10% each way, because their Liberty is a typical view used at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]
