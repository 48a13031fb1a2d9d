# Top, before global routing: the repair on global routes sizes no cell down
# either (see place_repair.tcl)
rename ::repair_timing_helper ::repair_timing_helper_stock
proc ::repair_timing_helper { args } {
  ::repair_timing_helper_stock {*}$args -skip_size_down
}
