# Lane macros
source $::env(FLOW_DIR)/macro_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set row_height [[$row getSite] getHeight]

# The two register files of the header-protection buffer sit in the north
# corners beside the seal ports. The file that holds the low half of each
# beat takes the west corner.
set buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    lappend buffers $inst
  }
}
if { [llength $buffers] != 2 } {
  error "expected two register files in the lane, found [llength $buffers]"
}
set west_buffer [lsearch -inline -glob [lmap inst $buffers { list [$inst getName] $inst }] *low*]
if { $west_buffer eq "" } {
  error "no register file of the lane holds the low half of a beat"
}
set west_buffer [lindex $west_buffer 1]
set east_buffer [lindex [lsearch -inline -all -not -exact $buffers $west_buffer] 0]

# Corners snapped into the core on the row and site grid, with the pins on
# the M4 tracks
set master [$west_buffer getMaster]
set rows_below [expr { ([$core yMax] - [$master getHeight] - [$core yMin]) / $row_height }]
set y [on_track $master [expr { [$core yMin] + $rows_below * $row_height }] M4 y]
set sites_left [expr { ([$core xMax] - [$master getWidth] - [$core xMin]) / $site_width }]
set east_x [expr { [$core xMin] + $sites_left * $site_width }]

# Pins lie on the west edge in R0, so the west file is mirrored to face the centre
foreach { inst x orient } [list $west_buffer [$core xMin] MY $east_buffer $east_x R0] {
  place_macro -macro_name [$inst getName] -exact -orientation $orient \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
