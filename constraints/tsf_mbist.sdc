# Interlaken-TSF memory BIST mode

set tsf_mode mbist
set constraints [file dirname [info script]]
source [file join $constraints tsf_clocks.sdc]

# Hold mbist_mode high, as for a whole BIST session, and keep the ring on its own clock for the start
# command and the result reads. In releases 1.0 to 1.3 the pin selects the BIST side of every collar
# multiplexer. Release 1.4 selects it from a register, so both sides of each collar are timed here.
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints tsf_environment.sdc]
source [file join $constraints tsf_ports.sdc]
source [file join $constraints tsf_crossings.sdc]
