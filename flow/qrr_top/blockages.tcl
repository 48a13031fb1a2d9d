# Top, after the taps: hard placement blockages where no cell may stand, and
# the nets between partitions held as the partitions drive them
#
# Over a partition only M7 is free, and it runs north and south, so the top's
# wires run east and west only in the south strip, the channels and the strip
# above the lanes. Cells placed in the 6 um strips between the die edge and
# the ends of the table and the lane row, which they can leave only north or
# south, and the repair's buffers in the channels drew the streams between the
# edge slices and the lanes along them, and global routing overflowed there
# (runs T11 to T13). The channels are left to the wires: the strips, the
# channel between the table and the lanes and the channels between the lanes
# are blocked, all but the north end of the channel between lanes 1 and 2,
# which holds the ACK slice under the ACK pins. The rows stay under the
# blockages (see macros.tcl). Their taps and end caps go, since the placement
# check refuses fixed cells under a blockage (run T24), and no cell stands
# there that would need them.

set block [ord::get_db_block]
set core [$block getCoreArea]
proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc dbu { um } { return [ord::microns_to_dbu $um] }

source [file join [file dirname [info script]] channel_cells.tcl]
lassign [partitions] lanes table

set table_box [$table getBBox]
set lane_south [[[lindex $lanes 0] getBBox] yMin]
set lane_north [[[lindex $lanes 0] getBBox] yMax]
set ack_rows 20.0

set boxes {}
# The strips at the ends of the table and the lane row
lappend boxes [list [$core xMin] [$table_box yMin] [$table_box xMin] $lane_north]
lappend boxes [list [$table_box xMax] [$table_box yMin] [$core xMax] $lane_north]
# The channel between the table and the lanes
lappend boxes [list [$table_box xMin] [$table_box yMax] [$table_box xMax] $lane_south]
# The channels between the lanes
for { set lane 0 } { $lane < 3 } { incr lane } {
  set west_box [[lindex $lanes $lane] getBBox]
  set east_box [[lindex $lanes [expr { $lane + 1 }]] getBBox]
  set top [expr { $lane == 1 ? [$west_box yMax] - [dbu $ack_rows] : [$west_box yMax] }]
  lappend boxes [list [$west_box xMax] [$west_box yMin] [$east_box xMin] $top]
}

# The strip above the lanes, but for a band at the die edge and for the
# seal reset synchronizers' and ACK slice's regions (regions.tcl). The repair's
# buffers for the lanes' south-edge pins, which face the blocked channel, were
# legalized into it, 130 um from their pins (run T34: 5,300 of them there, and
# -255 ps from lane 1 to its egress slice); the band keeps the seal ports'
# hold and port buffers. Only the 5 um over the lanes is blocked, whatever the
# strip's height (NORTH_MARGIN; 9 um with a 4 um band up to T46).
set band [dbu [expr { $::env(NORTH_MARGIN) - 5.0 }]]
set ack_middle [expr { ([[[lindex $lanes 1] getBBox] xMax] + [[[lindex $lanes 2] getBBox] xMin]) / 2 }]
set ack_west [expr { $ack_middle - [dbu 12.0] }]
set ack_east [expr { $ack_middle + [dbu 12.0] }]
foreach lane_inst $lanes {
  set lane_box [$lane_inst getBBox]
  set width [$lane_box dx]
  set y0 [$lane_box yMax]
  set y1 [expr { [$core yMax] - $band }]
  set spans [list [list [$lane_box xMin] [expr { [$lane_box xMin] + int(0.4 * $width) }]] \
    [list [expr { [$lane_box xMin] + int(0.6 * $width) }] [$lane_box xMax]]]
  foreach span $spans {
    lassign $span x0 x1
    if { $x1 > $ack_west && $x0 < $ack_east } {
      if { $x0 < $ack_west } { set x1 $ack_west } else { set x0 $ack_east }
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
}

foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if { $x1 <= $x0 || $y1 <= $y0 } {
    error "empty placement blockage $box"
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  puts [format "Placement blockage %.2f %.2f %.2f %.2f um" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Taps and end caps under a blockage
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_LEFT ENDCAP_RIGHT}
       && ![regexp {^(TAP_|PHY_EDGE_)} [$inst getName]] } {
    continue
  }
  set ibox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { [$ibox xMin] < $x1 && [$ibox xMax] > $x0 && [$ibox yMin] < $y1 && [$ibox yMax] > $y0 } {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "Taps and end caps removed under the blockages: $removed"
puts "Placement blockages: [llength $boxes]"

# Nets from one partition's pins straight to another's cross only a channel,
# about 25 um from the table's north edge to a lane's south edge. The repair's
# buffers on them could stand only outside the blocked channel, and a chain of
# them carried the table's responses far from their 25 um hop (run T27: 20
# buffers and -405 ps at u_lane3/lane_rsp_dcid[100]). They stay as the
# partitions drive them.
set held 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] < 2 } {
    continue
  }
  set partitions 1
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] getName] ni {qrr_lane qrr_table} } {
      set partitions 0
      break
    }
  }
  if { $partitions } {
    $net setDoNotTouch 1
    incr held
  }
}
if { $held == 0 } {
  error "no net runs from partition to partition"
}
puts "Nets held between partitions: $held"

# A repeater under each lane pin that leads to the top's own logic, and
# under each lane output to the table
source $::env(REPEATERS_TCL)
