# Abstract and timing view of a placed partition at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db 3_place.odb

# The view is written from the constraints without their driving cells, which
# the timing model would otherwise count into every arc of the block.
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel
set channel [open views_$corner.sdc w]
foreach line $lines {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $channel $line
  }
}
close $channel
read_sdc views_$corner.sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner ${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $level.lef
