# Interlaken-TSF functional mode

set tsf_mode func
set constraints [file dirname [info script]]
source [file join $constraints tsf_clocks.sdc]

# Hold the test pins at their functional values, so that each domain runs on its own clock and the clock
# gates follow their enables. In releases 1.0 to 1.3 the collars then pass only the functional SRAM access.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints tsf_environment.sdc]
source [file join $constraints tsf_ports.sdc]
source [file join $constraints tsf_crossings.sdc]
