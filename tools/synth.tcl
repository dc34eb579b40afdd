# Interlaken-TSF synthesis

# RTL and output folders
set rtl_folder [expr {[llength $argv] > 0 ? [lindex $argv 0] : "rtl"}]
set out_folder [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
file mkdir $out_folder
set_thread_count 4
puts "synthesis: RTL from $rtl_folder, results in $out_folder"

# Read the slow corner. The first library sets the units (ps, fF), so the macro's view, in ns and pF, comes last.
set lib_folder $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_folder/fakeram7_256x34.lib

# Give the layout estimate the process's wires and cell sizes, with the RC values that placement uses.
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
flow_source $platform/setRC.tcl

# Keep to flops that have a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3), and to the platform's cell set.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

# sources, package first
set sources [list $rtl_folder/tsf_pkg.sv]
foreach file [lsort [glob $rtl_folder/*.sv]] {
  if {[file tail $file] ne "tsf_pkg.sv"} { lappend sources $file }
}
read_rtl -top tsf {*}$sources

# Keep every register of the RTL under its own name and polarity, because sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/tsf_func.sdc

# Cut the asynchronous inputs and the ring crossing for synthesis alone. This timer passes both clocks
# through the ring clock mux whatever test_mode holds, and it read the 1 ns bounds on these paths as
# misses of up to 0.5 ns, which slowed the whole build. The paths hold only synchronizers and handshake
# registers, and sign-off keeps their bounds.
set_false_path -from [get_ports {rst_core_n rst_ring_n core_active*}]
set_false_path -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_clocks clk_ring]

puts "synthesis: mapping"
synthesize -stages $out_folder/stages

# reports
report_results > $out_folder/results.txt
report_estimate -path_count 4 > $out_folder/estimate.txt
report_checks -path_count 20 > $out_folder/paths.txt
report_cell_usage -flat > $out_folder/cells.txt

# Count cells by threshold voltage
array set by_vt {R 0 L 0 SL 0 other 0}
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr by_vt($flavour)
  } else {
    incr by_vt(other)
  }
}
set report [open $out_folder/vt_share.txt w]
puts $report "cells $total"
foreach {flavour name} {R RVT L LVT SL SLVT other macros} {
  puts $report [format "%-6s %6d %5.1f%%" $name $by_vt($flavour) [expr {100.0 * $by_vt($flavour) / $total}]]
}
close $report

# Stop before the netlist is written if SLVT exceeds its share of the cluster's leakage budget.
set slvt_share [expr {100.0 * $by_vt(SL) / $total}]
if {$slvt_share > 28.0} {
  error "synthesis: SLVT is [format %.1f $slvt_share]% of the cells, above 28%"
}

write_netlist $out_folder/tsf.v
puts "synthesis: wrote $out_folder/tsf.v"
