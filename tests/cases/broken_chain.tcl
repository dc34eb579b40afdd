# Scan chain with two flops swapped

source flow/settings.tcl
read_libraries
read_db $layout_dir/tsf_final.odb
set block [ord::get_db_block]

# Check the chains as routed, which must pass
check_scan_chains $layout_dir/scan_chains.txt

# Swap the scan inputs of the second and third flops of chain 0
set file [open $layout_dir/scan_chains.txt]
set names [regexp -all -inline -line {^  \S+$} [read $file]]
close $file
set second [$block findInst [string trim [lindex $names 1]]]
set third [$block findInst [string trim [lindex $names 2]]]
set second_net [[$second findITerm SI] getNet]
set third_net [[$third findITerm SI] getNet]
[$second findITerm SI] connect $third_net
[$third findITerm SI] connect $second_net
puts "swapped the scan inputs of [$second getName] and [$third getName]"

# Check them again, which must fail
if {[catch {check_scan_chains $layout_dir/scan_chains.txt} message]} {
  puts "PASS the chain check failed: $message"
  exit 0
}
puts "FAIL the chain check passed a swapped chain"
exit 1
