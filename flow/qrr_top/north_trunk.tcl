# North clock trunk: the registers north of the table, off the tree and onto
# a buffered run round it

# The tree builder reached the ACK slice at the north end of the channel
# between lanes 1 and 2 through one bare wire of 253 um straight over the
# table, where no buffer can stand, and then through two more runs of 115 and
# 206 um over the lanes (top T49). Wire does not scale with the corner as
# cells do, so that branch came 45 ps before the registers' mean at SS and
# 40 to 85 ps after it at FF: the ACK inputs kept 20 ps of setup at SS while
# their hold failed by 27 to 31 ps at FF, and no delay on the data fits both.
# As the lanes' trunks do (clock_trunk.tcl), this run goes from the core clock
# multiplexer along the south strip, up the west strip, along the channel
# between the table and the lanes and up the channel between lanes 1 and 2,
# through fixed buffers at most TRUNK_STEP apart, and ends in a few leaf
# buffers among the registers. The registers then see the same make-up of
# buffers and wire as those of the tree. Buffers at the run's start, beside
# the multiplexer, bring the registers to the mean arrival at the slow corner.
# It runs after the tree is built and before the tree step's timing repair.

set block [ord::get_db_block]
source [file join [file dirname [info script]] channel_cells.tcl]
lassign [partitions] lanes table
set core [$block getCoreArea]
set table_box [$table getBBox]
set trunk_cell [[ord::get_db] findMaster $::env(TRUNK_CELL)]
set leaf_cell [[ord::get_db] findMaster $::env(NORTH_LEAF_CELL)]
set step [ord::microns_to_dbu $::env(TRUNK_STEP)]
if { $trunk_cell eq "NULL" || $leaf_cell eq "NULL" } {
  error "no cell $::env(TRUNK_CELL) or $::env(NORTH_LEAF_CELL) for the north trunk"
}

# The root: the core clock multiplexer's output
set mux [$block findInst $::env(NORTH_TRUNK_ROOT)]
if { $mux eq "NULL" } {
  error "no instance $::env(NORTH_TRUNK_ROOT) at the root of the core clock"
}
set root_net [[$mux findITerm Y] getNet]
set ::north_root_net $root_net

# The area: the region's boxes, widened by NORTH_TRUNK_MARGIN
set region [$block findRegion $::env(NORTH_TRUNK_REGION)]
if { $region eq "NULL" } {
  error "no region $::env(NORTH_TRUNK_REGION)"
}
set margin [ord::microns_to_dbu $::env(NORTH_TRUNK_MARGIN)]
set area ""
foreach box [$region getBoundaries] {
  set edges [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  if { $area eq "" } {
    set area $edges
  } else {
    lassign $area x0 y0 x1 y1
    lassign $edges a0 b0 a1 b1
    set area [list [expr { min($x0, $a0) }] [expr { min($y0, $b0) }] [expr { max($x1, $a1) }] [expr { max($y1, $b1) }]]
  }
}
lassign $area area_x0 area_y0 area_x1 area_y1

# A clock net that the tree drives from the root, through its buffers only
proc from_root { net } {
  set seen 0
  while { $net ne "NULL" && $seen < 64 } {
    if { $net eq $::north_root_net } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return 0
}

# The registers in the area whose clock comes from the root
set sinks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x < $area_x0 || $x > $area_x1 || $y < $area_y0 || $y > $area_y1 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || ![$iterm isClocked] } {
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [from_root $net] } {
      lappend sinks [list $iterm $x $y]
    }
  }
}
if { [llength $sinks] == 0 } {
  error "no register of the core clock in region $::env(NORTH_TRUNK_REGION)"
}

# Every register of the region's own group must be among them. Registers in
# the margin that are no members (the lanes' and the slice's reset registers,
# the ACK wake flag) are taken too.
set taken {}
foreach sink $sinks {
  lappend taken [[[lindex $sink 0] getInst] getName]
}
set group [$block findGroup $::env(NORTH_TRUNK_REGION)]
if { $group eq "NULL" } {
  error "no group $::env(NORTH_TRUNK_REGION)"
}
set missed {}
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm isClocked] && [lsearch -exact $taken [$inst getName]] < 0 } {
      lappend missed [$inst getName]
      break
    }
  }
}
if { [llength $missed] } {
  error "north trunk: [llength $missed] registers of region $::env(NORTH_TRUNK_REGION) not taken, such as [lindex $missed 0]"
}

# Off the tree: each tree buffer left without a load goes, and its input net
# with it once that has no load either
set emptied {}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  set net [$iterm getNet]
  $iterm disconnect
  if { [lsearch -exact $emptied $net] < 0 } {
    lappend emptied $net
  }
}
set removed 0
while { [llength $emptied] } {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if { $net eq $root_net } {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver eq "" } {
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  # Two buffers that the same net drives put it on the list once only, since
  # the first visit may destroy it
  if { $input ne "NULL" && [lsearch -exact $emptied $input] < 0 } {
    lappend emptied $input
  }
}

# A fixed buffer of the run, with a tap in the strips and the channel
proc run_buffer { master name x y net with_tap } {
  return [fixed_buffer $master $name $x $y $net [expr { $with_tap ? "${name}_tap" : "" }] ${name}_net]
}

# The run: from beside the multiplexer west along the south strip, up the
# middle of the west strip, east along the middle of the channel under the
# lanes and up the middle of the channel between lanes 1 and 2. The lanes'
# trunks keep 0.9 um to either side of these middles.
set mux_box [$mux getBBox]
set start_x [expr { ([$mux_box xMin] + [$mux_box xMax]) / 2 }]
set start_y [expr { ([$mux_box yMin] + [$mux_box yMax]) / 2 }]
set lane_south [[[lindex $lanes 0] getBBox] yMin]
set channel_y [expr { ([$table_box yMax] + $lane_south) / 2 }]
set west_x [expr { ([$core xMin] + [$table_box xMin]) / 2 }]
set middle_x [expr { ([[[lindex $lanes 1] getBBox] xMax] + [[[lindex $lanes 2] getBBox] xMin]) / 2 }]
set points [list [list $start_x $start_y]]
set from [list $start_x $start_y]
foreach corner [list [list $west_x $start_y] [list $west_x $channel_y] [list $middle_x $channel_y] \
                  [list $middle_x $area_y0]] {
  lassign $from x0 y0
  lassign $corner x1 y1
  set points [concat $points [run_points $x0 $y0 $x1 $y1 $step]]
  set from $corner
}

# The run's first buffer hangs on the root net. Padding buffers go in
# between, later.
set first [run_buffer $trunk_cell clock_trunk_north_0 $start_x $start_y $root_net 0]
set first_buffer [lindex $first 0]
set net [lindex $first 1]
set index 1
foreach point [lrange $points 1 end] {
  lassign $point x y
  lassign [run_buffer $trunk_cell clock_trunk_north_$index $x $y $net [expr { $y >= [$table_box yMin] }]] buffer net
  incr index
}

# Leaf buffers: the registers in rows of the area, NORTH_LEAF_SINKS at most
# each, with a buffer at their centre
set ordered [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]
set groups [expr { int(ceil(double([llength $sinks]) / $::env(NORTH_LEAF_SINKS))) }]
set per [expr { int(ceil(double([llength $sinks]) / $groups)) }]
set ::north_sinks $sinks
set ::north_leaf_nets {}
for { set group 0 } { $group < $groups } { incr group } {
  set members [lrange $ordered [expr { $group * $per }] [expr { ($group + 1) * $per - 1 }]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $members] }]
  set y [expr { $sum_y / [llength $members] }]
  lassign [legal_site $leaf_cell $x $y] left bottom orient
  set leaf [odb::dbInst_create $block $leaf_cell clock_trunk_north_leaf_$group]
  $leaf setOrient $orient
  $leaf setLocation $left $bottom
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $net
  set leaf_net [odb::dbNet_create $block clock_trunk_north_leaf_${group}_net]
  $leaf_net setSigType CLOCK
  lappend ::north_leaf_nets [$leaf_net getName]
  [$leaf findITerm Y] connect $leaf_net
  foreach member $members {
    [lindex $member 0] connect $leaf_net
  }
}
global_connect
detailed_placement

# The registers' mean arrival at the slow corner against the mean of the
# whole clock, as the budgets count it
proc north_offset {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach net $::north_leaf_nets {
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  if { $count != [llength $::north_sinks] } {
    error "north trunk: $count leaf loads timed for [llength $::north_sinks] registers"
  }
  return [expr { [mean_clock_arrival core_clk slow] - $sum / $count }]
}

# Padding: buffers in a row beside the multiplexer, between the root net and
# the run, until the registers stand at the mean
set offset [north_offset]
set padding 0
set pad_step [expr { [$trunk_cell getWidth] + 2 * [[lindex [$block getRows] 0] getSpacing] }]
while { $offset > 0 && $padding < $::env(NORTH_TRUNK_MAX_PADDING) } {
  set input [[$first_buffer findITerm A] getNet]
  [$first_buffer findITerm A] disconnect
  set x [expr { $start_x + ($padding + 1) * $pad_step }]
  lassign [run_buffer $trunk_cell clock_trunk_north_pad_$padding $x $start_y $input 0] pad pad_net
  [$first_buffer findITerm A] connect $pad_net
  incr padding
  set before $offset
  set offset [north_offset]
  # Stop at the nearer side of the mean
  if { $offset < 0 && -$offset > $before } {
    [$first_buffer findITerm A] disconnect
    [$first_buffer findITerm A] connect $input
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    incr padding -1
    set offset [north_offset]
    break
  }
}
detailed_placement
estimate_parasitics -placement
if { abs($offset) > $::env(NORTH_TRUNK_WINDOW) } {
  error [format "north trunk: the registers stand %.1f ps from the mean at the slow corner after %d padding buffers" \
    [expr { -$offset }] $padding]
}
puts [format "North clock trunk: %d registers on %d leaves, %d run buffers from %s, %d padding buffers, %d tree buffers removed; registers %.1f ps from the mean at the slow corner" \
  [llength $sinks] $groups $index [$mux getName] $padding $removed [expr { -$offset }]]
