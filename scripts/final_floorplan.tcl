# Floorplan and scan targets on a final layout

# Fill and decap cells are taken out once the layout is read, because the
# check counts every standard cell into utilization.
proc drop_fill { command code result op } {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "final layout: $removed fill and decap cells left out"
}
trace add execution read_def leave drop_fill
set ::env(LAYOUT_STAGE) routed
source [file dirname [info script]]/../flow/check_floorplan.tcl
