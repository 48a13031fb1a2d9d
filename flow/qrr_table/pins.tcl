# Table pins

# The lanes stand over the table in a row with 10 um channels, so lane b
# spans b * (lane + 10) from the west end, where lane = (width - 30) / 4.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set lane [expr { ($width - 30) / 4.0 }]

proc region { edge from to } {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}
proc port_names { patterns } {
  return [lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]]
}

# North edge: each lane's request and response under that lane's table
# port, bits of each bus by lane, in the order of the lane's own pins
set buses {}
foreach port [get_ports {lane_req_* lane_rsp_*}] {
  set name [get_name $port]
  if { [regexp {^(\w+)\[([0-9]+)\]$} $name -> base index] } {
    dict lappend buses $base $index
  } else {
    dict lappend buses $name {}
  }
}
for { set b 0 } { $b < 4 } { incr b } {
  set names {}
  foreach base [lsort [dict keys $buses]] {
    set indexes [lsort -integer [dict get $buses $base]]
    set per_lane [expr { [llength $indexes] / 4 }]
    foreach index [lrange $indexes [expr { $b * $per_lane }] [expr { ($b + 1) * $per_lane - 1 }]] {
      lappend names $base\[$index\]
    }
  }
  set left [expr { $b * ($lane + 10) }]
  set_io_pin_constraint -group -order -pin_names $names \
    -region [region top [expr { $left + 0.30 * $lane }] [expr { $left + 0.78 * $lane }]]
}

# ACK frames under the middle channel
set middle [expr { 2 * $lane + 15 }]
set_io_pin_constraint -group -order -pin_names [port_names ack_*] \
  -region [region top [expr { $middle - 9 }] [expr { $middle + 9 }]]

# South edge: register access port in the middle, clock, reset, sleep and test beside it
set_io_pin_constraint -group -order -pin_names [port_names cfg_*] \
  -region [region bottom [expr { 0.25 * $width }] [expr { 0.75 * $width }]]
set_io_pin_constraint -group -order \
  -pin_names [port_names {clk rst_n idle sleep_* test_mode scan_*}] \
  -region [region bottom [expr { 0.75 * $width }] [expr { 0.85 * $width }]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
