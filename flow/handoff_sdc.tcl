# Constraints of one mode as the sign-off reads them, written out for the hand-off

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
}

# Every corner is loaded, so that each port budget's reference pin is the
# register nearest the mean arrival at all of them, as at_mean_arrival picks it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set written $::env(OUT).written
write_sdc -no_timestamp $written

# The writer names the library of each driving cell and derated cell, and so
# ties the file to one corner's Liberty. Those names go, so that the file
# reads with the views of any corner.
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set seen {}
set channel [open $::env(OUT) w]
foreach line $lines {
  regsub { -library \S+} $line {} line
  regsub {get_lib_cells \u007b[^/]+/} $line "get_lib_cells \x7b*/" line
  if { [string match set_timing_derate* $line] } {
    if { [dict exists $seen $line] } {
      continue
    }
    dict set seen $line 1
  }
  puts $channel $line
}
close $channel
file delete $written
