# Cells swapped to SLVT

source flow/settings.tcl
read_db [setting_from_env CHECK_DATABASE $layout_dir/tsf_final.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every third standard cell to its SLVT twin, which has the same footprint and pins
set position 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt] || [string match FILLER* $name]
      || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr position] % 3} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

source flow/check_targets.tcl
