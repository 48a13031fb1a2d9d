# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set lane [ord::dbu_to_microns [[[ord::get_db] findMaster qrr_lane] getWidth]]
set pll [ord::dbu_to_microns [[[ord::get_db] findMaster qrr_pll] getWidth]]
set channel 10.0
set row_start [expr { ($width - 4 * $lane - 3 * $channel) / 2 }]

proc pins { edge from to patterns } {
  set names [lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]]
  set_io_pin_constraint -group -order -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
}

# Streams: ingress on the west edge and egress on the east edge, lane L in
# the L-th 20 um of the south strip from the north, where the streams run
# east to west; each lane's seal streams on the north edge above that lane
for { set l 0 } { $l < 4 } { incr l } {
  set top [expr { 100 - 20 * $l }]
  pins left [expr { $top - 18 }] $top "ingress${l}_*"
  pins right [expr { $top - 18 }] $top "egress${l}_*"
  set left [expr { $row_start + $l * ($lane + $channel) }]
  pins top [expr { $left + 0.15 * $lane }] [expr { $left + 0.85 * $lane }] "seal_req${l}_* seal_rsp${l}_*"
}
set middle [expr { $row_start + 2 * $lane + 1.5 * $channel }]
pins top [expr { $middle - 12 }] [expr { $middle + 12 }] {ack_*}

# South edge, clear of the PLL and its halo: register port to the west,
# clocks, resets and test to the east
set centre [expr { $width / 2 }]
set keep_out [expr { $pll / 2 + 8 + 4 }]
pins bottom [expr { $centre - $keep_out - 80 }] [expr { $centre - $keep_out }] {reg_*}
pins bottom [expr { $centre + $keep_out }] [expr { $centre + $keep_out + 20 }] {ref_clk rst_* core_clk_out core_rst_out_n}
pins bottom [expr { $centre + $keep_out + 20 }] [expr { $centre + $keep_out + 80 }] {test_mode scan_*}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
