# Interlaken-TSF scan shift and capture mode

set tsf_mode shift
set constraints [file dirname [info script]]
source [file join $constraints tsf_clocks.sdc]

# Switch the ring domain onto clk_core through the clock mux and bypass the reset synchronizers, so that
# every scan flop shifts and captures on one clock. Leave scan_en free to time both shift and capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join $constraints tsf_environment.sdc]

# tester ports
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk_core]
set tester_inputs [get_ports {rst_core_n rst_ring_n core_active* scan_en scan_in* snp_valid snp_data* cpl_ready
  fill_valid* fill_op* fill_walk* fill_line* inv_ready* ack_valid* ack_data* ring_in_valid ring_in_first ring_in_data*}]
set tester_outputs [all_outputs]
set_input_delay {*}$test_clock -max 4000 $tester_inputs
set_input_delay {*}$test_clock -min 0 $tester_inputs
set_output_delay {*}$test_clock -max 4000 $tester_outputs
set_output_delay {*}$test_clock -min 0 $tester_outputs
