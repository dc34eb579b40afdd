# Interlaken-TSF functional mode

set tsf_mode func
set constraints [file dirname [info script]]
source [file join $constraints tsf_clocks.sdc]

# Hold the test pins at their functional values, so that each domain runs on its own clock, the collars
# pass the functional SRAM access and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints tsf_environment.sdc]
source [file join $constraints tsf_ports.sdc]
source [file join $constraints tsf_crossings.sdc]
