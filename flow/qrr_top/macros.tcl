# Top: partitions and PLL
source $::env(FLOW_DIR)/macro_tracks.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set row_height [[$row getSite] getHeight]
proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc dbu { um } { return [ord::microns_to_dbu $um] }

set north_margin $::env(NORTH_MARGIN)
set channel 10.0
set pll_halo 8.0

set lanes {}
set table ""
set pll ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    qrr_lane { lappend lanes [list [$inst getName] $inst] }
    qrr_table { set table $inst }
    qrr_pll { set pll $inst }
  }
}
set lanes [lmap pair [lsort -dictionary -index 0 $lanes] { lindex $pair 1 }]
if { [llength $lanes] != 4 || $table eq "" || $pll eq "" } {
  error "expected four lanes, a table and a PLL"
}

# Snapping to the site columns and rows of the core
proc column { x } {
  global core site_width
  return [um [expr { [$core xMin] + int(round(([dbu $x] - [$core xMin]) / double($site_width))) * $site_width }]]
}
proc column_on_track { master x } {
  global site_width
  set origin [dbu [column $x]]
  for { set step 0 } { $step < 16 } { incr step } {
    if { [on_track $master $origin M5 x] == $origin } {
      return [um $origin]
    }
    set origin [expr { $origin - $site_width }]
  }
  error "no site column near $x um puts the M5 pins of [$master getName] on tracks"
}
proc row_at { y } {
  global core row_height
  return [um [expr { [$core yMin] + int(floor(([dbu $y] - [$core yMin]) / double($row_height))) * $row_height }]]
}

set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set table_width [um [[$table getMaster] getWidth]]
set table_height [um [[$table getMaster] getHeight]]
set die_width [um [$die dx]]

# Each block stands on a site column where its M5 pins lie on the top's tracks.
# Lanes 0 to 3 along the north edge, west to east, 10 um apart. The strip
# above them (NORTH_MARGIN) carries the seal streams from the die edge to the
# lane pins and their port buffers.
set row_width [expr { 4 * $lane_width + 3 * $channel }]
set lane_y [row_at [expr { [um [$die yMax]] - $north_margin - $lane_height }]]

# The lanes' south edge, where their densest pins are, goes midway between two
# M6 tracks (pitch 64 nm from 16 nm) and 20 nm from the nearest M4 track
# (pitch 48 nm from 12 nm): y = 176 nm modulo 192 nm. On a track, a wire there
# overlapped the lanes' blockage and the router left shorts along the edge.
set lane_y_dbu [dbu $lane_y]
set lane_y [um [expr { $lane_y_dbu - (($lane_y_dbu - 176) % 192) }]]
set x [expr { ($die_width - $row_width) / 2 }]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list [column_on_track [$lane getMaster] $x] $lane_y] -orientation R0 -exact
  set x [expr { $x + $lane_width + $channel }]
}

# Table, full width, 10 um under the lanes
set table_y [row_at [expr { $lane_y - $channel - $table_height }]]
place_macro -macro_name [$table getName] -orientation R0 -exact \
  -location [list [column_on_track [$table getMaster] [expr { ($die_width - $table_width) / 2 }]] $table_y]

# PLL at the centre of the south edge, pins facing north, and no row left in
# its 8 um halo
set pll_width [um [[$pll getMaster] getWidth]]
set pll_height [um [[$pll getMaster] getHeight]]
set pll_x [column_on_track [$pll getMaster] [expr { ($die_width - $pll_width) / 2 }]]
set pll_y [um [$core yMin]]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact

# Rows that overlap a box (dbu) keep only their parts west and east of it
proc cut_rows { west south east north } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $north || [$box yMax] <= $south || [$box xMax] <= $west || [$box xMin] >= $east } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set start [$box xMin]
    set y [$box yMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($west - $start) / $spacing }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr { $start + (($east - $start + $spacing - 1) / $spacing) * $spacing }]
    set east_sites [expr { ($end - $east_start) / $spacing }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

set keep_out [list [dbu [expr { $pll_x - $pll_halo }]] [dbu [expr { $pll_y + $pll_height + $pll_halo }]] \
  [dbu [expr { $pll_x + $pll_width + $pll_halo }]]]
lassign $keep_out west north east
cut_rows $west [$core yMin] $east $north

# The 6 um strips between the die edge and the ends of the table and the lane
# row, the channel between the table and the lanes and the channels between
# the lanes keep their rows, and get hard placement blockages once the taps
# stand (blockages.tcl). OpenROAD's check_placement stops with a vector range
# error on a layout whose rows are cut across the whole core (run T21).

# Routing blockage on M7 to M9 over the PLL and its halo, which keeps the
# straps of the top grid off it. The PLL's pins are reached on M2 to M6.
set tech [ord::get_db_tech]
foreach layer {M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $west [dbu [um [$core yMin]]] $east $north
}

# Below M7 the PLL's own blockages cover it up to M5. The halo's west, east and
# south strips are blocked too; the north strip stays open on M2 to M6, since
# the PLL's pins are reached through it, and so does M6 over the PLL, whose M5
# pins the router reaches only with a via up.
set pll_west [dbu $pll_x]
set pll_east [dbu [expr { $pll_x + $pll_width }]]
set pll_north [dbu [expr { $pll_y + $pll_height }]]
set south [dbu [um [$core yMin]]]
foreach layer {M1 M2 M3 M4 M5 M6} {
  set tech_layer [$tech findLayer $layer]
  odb::dbObstruction_create $block $tech_layer $west $south $pll_west $north
  odb::dbObstruction_create $block $tech_layer $pll_east $south $east $north
}

