# Abstract and timing view of a partition at one corner, from the routed
# layout or, with STAGE=3_place, from the placed one

set level $::env(LEVEL)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set stage $::env(STAGE)
read_db $stage.odb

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

if { $stage eq "3_place" } {
  read_sdc views_$corner.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  # Wires first, so that the mean clock arrival of the port budgets is the
  # routed one, and again after the constraints' loads
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef views_$corner.spef
  read_spef views_$corner.spef
  set ::clock_tree_built 1
  read_sdc views_$corner.sdc
  set_propagated_clock [all_clocks]
  read_spef views_$corner.spef
}

write_timing_model -library_name ${level}_$corner ${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $level.lef
