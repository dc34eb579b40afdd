# Interlaken-TSF functional port budgets

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# snoop
set_input_delay {*}$core_clock -max 450 [get_ports {snp_valid snp_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {snp_valid snp_data*}]
set_output_delay {*}$core_clock -max 450 [get_ports snp_ready]
set_output_delay {*}$core_clock -min 0 [get_ports snp_ready]

# completion
set_input_delay {*}$core_clock -max 450 [get_ports cpl_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cpl_ready]
set_output_delay {*}$core_clock -max 450 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {cpl_valid cpl_data*}]

# fill and fill response
set fill_inputs [get_ports {fill_valid* fill_op* fill_walk* fill_line*}]
set fill_outputs [get_ports {fill_ready* fill_rsp_valid* fill_rsp_retry* fill_rsp_walk*}]
set_input_delay {*}$core_clock -max 550 $fill_inputs
set_input_delay {*}$core_clock -min 0 $fill_inputs
set_output_delay {*}$core_clock -max 550 $fill_outputs
set_output_delay {*}$core_clock -min 0 $fill_outputs

# invalidate
set_input_delay {*}$core_clock -max 550 [get_ports inv_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports inv_ready*]
set_output_delay {*}$core_clock -max 550 [get_ports {inv_valid* inv_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {inv_valid* inv_data*}]

# acknowledge
set_input_delay {*}$core_clock -max 550 [get_ports {ack_valid* ack_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ack_valid* ack_data*}]

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data*}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# test
# Give the scan ports the tester's budget of the shift mode, so that the timer sees their paths, and
# leave those paths untimed here, because the scan ports carry chain data only while the chains shift.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 4000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 4000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
