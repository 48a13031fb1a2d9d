# Lane pins

# Edge shares count from the west end of the edge
proc edge_group { edge from to patterns } {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set region [format "%s:%.2f-%.2f" $edge [expr { $from * $width }] [expr { $to * $width }]]
  set_io_pin_constraint -group -order -region $region -pin_names [lsort -dictionary $names]
}

# North: seal request towards the west, seal response between the register files
edge_group top 0.22 0.52 {seal_req_*}
edge_group top 0.54 0.78 {seal_rsp_*}

# South: ingress at the west, table request and response in the middle, egress at the east
edge_group bottom 0.03 0.25 {ingress_*}
edge_group bottom 0.25 0.34 {clk rst_n cfg_* idle sleep_* test_mode scan_*}
edge_group bottom 0.34 0.75 {lane_req_* lane_rsp_*}
edge_group bottom 0.76 0.97 {egress_*}

# Pins on M4 (east and west edges) and M5 (north and south), one track apart
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
