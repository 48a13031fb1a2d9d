# Lane clock trunks around the table

# Each lane's clock runs from its clock gate beside the PLL through a chain of
# buffers along the south strip, up the nearer side strip and along the
# channel between the table and the lanes to the lane's pin. Routed straight over the table, the
# last stretch was 140 um of unbuffered wire (about 110 ps that do not scale
# with the corner), so the lanes' registers ran 140 ps ahead of the forwarded
# clock at SS and 48 ps at FF (run S12). Through buffers that stand at most
# TRUNK_STEP apart, the lanes' clock path has the same make-up as the rest of
# the tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_cell [[ord::get_db] findMaster $::env(TRUNK_CELL)]
set step [ord::microns_to_dbu $::env(TRUNK_STEP)]
if { $trunk_cell eq "NULL" } {
  error "no cell $::env(TRUNK_CELL) for the clock trunks"
}

# The partitions, legal sites, fixed cells, blockages and taps in the strips
# and channels
source [file join [file dirname [info script]] channel_cells.tcl]
lassign [partitions] lanes table
set table_box [$table getBBox]
set lane_south [[[lindex $lanes 0] getBBox] yMin]
set channel_y [expr { ([$table_box yMax] + $lane_south) / 2 }]
set west_x [expr { ([$core xMin] + [$table_box xMin]) / 2 }]
set east_x [expr { ([$core xMax] + [$table_box xMax]) / 2 }]

# Two lanes share each side strip, so their runs keep 1.8 um apart
set offset [ord::microns_to_dbu 0.9]
set west_lanes 0
set east_lanes 0
foreach lane $lanes {
  set name [$lane getName]
  set pin [$lane findITerm clk]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    error "no driver on the clock of $name"
  }
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  if { $pin_x < ([$core xMin] + [$core xMax]) / 2 } {
    set side west
    set shift [expr { $west_lanes == 0 ? -$offset : $offset }]
    set side_x [expr { $west_x + $shift }]
    incr west_lanes
  } else {
    set side east
    set shift [expr { $east_lanes == 0 ? $offset : -$offset }]
    set side_x [expr { $east_x + $shift }]
    incr east_lanes
  }
  set run_y [expr { $channel_y + $shift }]

  # The lane's clock gate stays beside the PLL, where the clock root region
  # keeps it, so that its enable sees almost no insertion delay. The trunk
  # starts beside the gate and runs along the south strip to the foot of the
  # side strip. Moved to the strip's foot itself, the gate was put back near
  # the root by the tree builder and drove up to 240 um of bare wire (T45).
  set gate [$driver getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    error "the clock of $name comes from [$gate getName], not from its clock gate"
  }
  set gate_box [$gate getBBox]
  set gate_x [expr { ([$gate_box xMin] + [$gate_box xMax]) / 2 }]
  set gate_y [expr { ([$gate_box yMin] + [$gate_box yMax]) / 2 }]
  set from [list $gate_x $gate_y]

  # Corners of the run: at the foot of the side strip, in the side strip at
  # the channel, and in the channel under the lane's pin
  set corners [list [list $side_x $gate_y] [list $side_x $run_y] [list $pin_x $run_y]]
  set points [list $from]
  foreach corner $corners {
    lassign $from x0 y0
    lassign $corner x1 y1
    if { $x0 != $x1 || $y0 != $y1 } {
      set points [concat $points [run_points $x0 $y0 $x1 $y1 $step]]
    }
    set from $corner
  }

  $pin disconnect
  set index 0
  # Every trunk buffer is fixed: the tree builder gathers movable buffers on
  # a clock net towards its sinks, and on T46 it stacked those of the south
  # strip at the side strip's foot, 170 um from the gate. In the strips and
  # the channel, where nothing else stands, each gets a tap.
  foreach point $points {
    lassign $point x y
    set tap [expr { $y >= [$table_box yMin] ? "clock_trunk_${name}_tap$index" : "" }]
    lassign [fixed_buffer $trunk_cell clock_trunk_${name}_$index $x $y $net $tap clock_trunk_${name}_net$index] buffer net
    incr index
  }
  $pin connect $net
  puts [format "Clock trunk: %s through %d buffers from %s, by the %s strip" $name $index [$gate getName] $side]
}
global_connect
