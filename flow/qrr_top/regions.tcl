# Top: register slices and port reset synchronizers beside their ports

set block [ord::get_db_block]
set core [$block getCoreArea]
proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc dbu { um } { return [ord::microns_to_dbu $um] }

# Instances by a regular expression on their name, read without escapes
proc instances { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [string map {\\ ""} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    error "no instance matches $pattern"
  }
  return $found
}

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return $area
}

# An inclusive region: its instances stay inside the boxes (um), other cells
# may use the room left
proc region { name boxes insts } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d instances, %.1f um2 of cells, boxes %s" $name [llength $insts] [cell_area $insts] $boxes]
}

set lanes [lsort -dictionary [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "qrr_lane" ? [$inst getName] : [continue] } }]]
set lanes [lmap name $lanes { $block findInst $name }]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# The slice registers and their logic take about three times the registers'
# area at the density of the south strip, so each region is sized to that.
set spread 3.0

# Stream slices halfway between their ports and their lane's pins
#
# A slice splits the way from the die edge to the lane into two cycles. Beside
# its port, it left the far lanes' second cycle about 500 um long (lane 3's
# ingress from the west edge and lane 0's egress to the east edge), which
# missed by 289 ps at placement and still by 43 ps after routing (runs T37 and
# S9), while the first cycle was a few microns. Each slice now stands halfway
# along the way, which runs along the south strip in its lane's band and then
# north over the table to the lane's pins, and no cycle is much over 270 um.
set table [lindex [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "qrr_table" ? $inst : [continue] } }] 0]
set pll [lindex [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "qrr_pll" ? $inst : [continue] } }] 0]
set pll_box [$pll getBBox]
set ::slice_keep_out [list [expr { [um [$pll_box xMin]] - 9.0 }] [expr { [um [$pll_box yMax]] + 15.0 }] \
  [expr { [um [$pll_box xMax]] + 9.0 }]]
set ::slice_strip_north [expr { [um [[$table getBBox] yMin]] - 10.0 - 1.0 }]
set ::slice_band 20.0

proc mean_port_y { pattern } {
  set sum 0.0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      set box [$bterm getBBox]
      set sum [expr { $sum + [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no port matches $pattern"
  }
  return [expr { $sum / $count }]
}

proc mean_pin_x { inst pattern } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set sum [expr { $sum + [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no pin matches $pattern on [$inst getName]"
  }
  return [expr { $sum / $count }]
}

# Box of width w and the band's height around the halfway point from a port
# at (px, py) to a lane pin at (qx, qy), kept in the south strip and north of
# the PLL's halo and the root clock region
proc halfway_box { px py qx qy width } {
  set strip_north $::slice_strip_north
  set band $::slice_band
  set keep_out $::slice_keep_out
  set run [expr { abs($qx - $px) }]
  set half [expr { ($run + $qy - $py) / 2.0 }]
  if { $half <= $run } {
    set x [expr { $px + ($qx > $px ? $half : -$half) }]
    set y $py
  } else {
    set x $qx
    set y [expr { $py + $half - $run }]
  }
  set y [expr { min($y, $strip_north - $band / 2) }]
  lassign $keep_out west north east
  if { $x + $width / 2 > $west && $x - $width / 2 < $east } {
    set y [expr { max($y, $north + $band / 2) }]
  }
  set x0 [expr { max([um [[[ord::get_db_block] getCoreArea] xMin]], $x - $width / 2) }]
  set x1 [expr { min([um [[[ord::get_db_block] getCoreArea] xMax]], $x0 + $width) }]
  return [list [expr { $x1 - $width }] [expr { $y - $band / 2 }] $x1 [expr { $y + $band / 2 }]]
}

for { set lane 0 } { $lane < 4 } { incr lane } {
  set lane_inst [lindex $lanes $lane]
  set lane_south [um [[$lane_inst getBBox] yMin]]

  set ingress [concat [instances "^u_ingress_slice$lane\\."] [instances "^u_reset\\.g_port_reset\\\[$lane\\\]\\."]]
  set width [expr { $spread * [cell_area $ingress] / $::slice_band }]
  region ingress_slice$lane [list [halfway_box $core_west [mean_port_y "ingress${lane}_*"] \
    [mean_pin_x $lane_inst "ingress_*"] $lane_south $width]] $ingress

  set egress [instances "^u_egress_slice$lane\\."]
  set width [expr { $spread * [cell_area $egress] / $::slice_band }]
  region egress_slice$lane [list [halfway_box $core_east [mean_port_y "egress${lane}_*"] \
    [mean_pin_x $lane_inst "egress_*"] $lane_south $width]] $egress
}

# Seal response readies: each synchronizer in the strip above its lane, under
# the lane's seal pins
set halo 1.2
foreach lane_inst $lanes index {4 5 6 7} {
  set box [$lane_inst getBBox]
  set west [um [$box xMin]]
  set width [um [$box dx]]
  region seal_reset[expr { $index - 4 }] \
    [list [list [expr { $west + 0.4 * $width }] [expr { [um [$box yMax]] + $halo }] [expr { $west + 0.6 * $width }] $core_north]] \
    [instances "^u_reset\\.g_port_reset\\\[$index\\\]\\."]
}

# ACK slice at the north end of the channel between lanes 1 and 2 and in the
# strip above it, under the ACK pins, with the ACK port's reset synchronizer
set west_lane [[lindex $lanes 1] getBBox]
set east_lane [[lindex $lanes 2] getBBox]
set channel_west [expr { [um [$west_lane xMax]] + $halo }]
set channel_east [expr { [um [$east_lane xMin]] - $halo }]
set middle [expr { ($channel_west + $channel_east) / 2 }]
set lane_top [um [$west_lane yMax]]
set ack [concat [instances {^u_ack_slice\.}] [instances {^u_reset\.g_port_reset\[8\]\.}]]
set strip_area [expr { 24.0 * ($core_north - $lane_top - $halo) }]
set depth [expr { max(10.0, ($spread * [cell_area $ack] - $strip_area) / ($channel_east - $channel_west)) }]
region ack_slice [list \
  [list [expr { $middle - 12 }] [expr { $lane_top + $halo }] [expr { $middle + 12 }] $core_north] \
  [list $channel_west [expr { $lane_top - $depth }] $channel_east $lane_top]] $ack

# Root clock multiplexers and root clock gates beside the PLL, north of its
# halo, as the specification places them: the gated branches then leave the
# root where the tree begins. Placement had put lane 3's gate in the strip
# above the lane (run T29), whose gated branch then ran back across the die.
set root_west [expr { [um [$pll_box xMin]] - 8.0 }]
set root_east [expr { [um [$pll_box xMax]] + 8.0 }]
set root_south [expr { [um [$pll_box yMax]] + 8.0 + 0.5 }]
region clock_root [list [list $root_west $root_south $root_east [expr { $root_south + 6.0 }]]] \
  [instances {^u_((lane[0-3]|table)_clock_gate|(core|reg)_clock_mux)\.}]
