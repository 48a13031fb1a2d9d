# Timing view of the routed top at one corner, for the hand-off

set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set spef $::env(SPEF)
read_spef $spef

# A SPEF of another layout leaves nets without wires, and the view would
# then be written with them missing. Unread inputs have no load and pass.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set report [open unannotated_$corner.rpt w]
puts $report $text
close $report
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set port [get_ports -quiet $name]
  set net [expr { $port ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]] }]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] > ($port eq "" ? 1 : 0) } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  error "$spef leaves [llength $missing] loaded drivers without wires, such as [lrange $missing 0 4]"
}

# The view is written from the constraints without their driving cells, which
# the timing model would otherwise count into every arc.
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel
set channel [open view_$corner.sdc w]
foreach line $lines {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $channel $line
  }
}
close $channel

# The loads of the constraints need the wires read again
set ::clock_tree_built 1
read_sdc view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name qrr_top_$corner $::env(OUT)
