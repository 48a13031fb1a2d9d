# Fixed cells in the strips and channels of the top, where rows stand under
# placement blockages: the partitions, a legal site, a step clear of other
# fixed cells, the blockage cut round the cell and a tap beside it. The
# blockages (blockages.tcl), the lane repeaters (repeaters.tcl), the clock
# trunks (clock_trunk.tcl) and the ECO's relays (eco.tcl) use them.

# The four lanes in the order of their names, and the table
proc partitions {} {
  set lanes {}
  set table ""
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      qrr_lane { lappend lanes [list [$inst getName] $inst] }
      qrr_table { set table $inst }
    }
  }
  if { [llength $lanes] != 4 || $table eq "" } {
    error "expected four lanes and a table"
  }
  return [list [lmap pair [lsort -dictionary -index 0 $lanes] { lindex $pair 1 }] $table]
}

# A legal site for a cell centred near x y, on the nearest part of the row
# that holds y
proc legal_site { master x y } {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y < [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    set distance [expr { max(0, [$box xMin] - $x, $x - [$box xMax]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no row at [ord::dbu_to_microns $y] um for a fixed cell"
  }
  set box [$best getBBox]
  set spacing [$best getSpacing]
  set left [expr { $x - [$master getWidth] / 2 }]
  set left [expr { max([$box xMin], min([$box xMax] - [$master getWidth], $left)) }]
  set left [expr { [$box xMin] + (($left - [$box xMin]) / $spacing) * $spacing }]
  return [list $left [$box yMin] [$best getOrient]]
}

# A fixed cell must not overlap another fixed cell, such as a tap of the
# south strip, so the buffer steps along its row towards the die's middle, a
# site at a time, until it is clear of them
proc set_clear_of_fixed { inst } {
  set block [ord::get_db_block]
  set row_step [[lindex [$block getRows] 0] getSpacing]
  set core [$block getCoreArea]
  if { [[$inst getBBox] xMin] > ([$core xMin] + [$core xMax]) / 2 } {
    set row_step [expr { -$row_step }]
  }
  set fixed {}
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if { $other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
      continue
    }
    lappend fixed [list [$other_box xMin] [$other_box xMax]]
  }
  for { set tries 0 } { $tries < 200 } { incr tries } {
    set box [$inst getBBox]
    set overlap 0
    foreach span $fixed {
      lassign $span x0 x1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 } {
        set overlap 1
        break
      }
    }
    if { !$overlap } {
      return
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $row_step }] $y
  }
  error "no place clear of fixed cells for [$inst getName]"
}

# Placement blockages keep the strips and the channel free of the placer's
# cells, and a fixed cell must not lie under one: each is cut around it.
proc clear_blockages { inst } {
  set box [$inst getBBox]
  cut_blockages [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Every placement blockage that overlaps the box (dbu) keeps only its parts
# outside it
proc cut_blockages { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] a0 b0 a1 b1
    if { $x1 <= $a0 || $x0 >= $a1 || $y1 <= $b0 || $y0 >= $b1 } {
      continue
    }
    odb::dbBlockage_destroy $blockage
    foreach piece [list [list $a0 $b0 $a1 $y0] [list $a0 $y1 $a1 $b1] \
        [list $a0 [expr { max($b0, $y0) }] $x0 [expr { min($b1, $y1) }]] \
        [list $x1 [expr { max($b0, $y0) }] $a1 [expr { min($b1, $y1) }]]] {
      lassign $piece p0 q0 p1 q1
      if { $p1 > $p0 && $q1 > $q0 } {
        odb::dbBlockage_create $block $p0 $q0 $p1 $q1
      }
    }
  }
}

# The strips and the channel lost their tap cells with their rows' blockages,
# so each fixed buffer there gets one beside it on its row
set ::tap_cell [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
proc add_tap { buffer name } {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block $::tap_cell $name]
  set box [$buffer getBBox]
  set width [$::tap_cell getWidth]
  set x [expr { [$box xMin] - $width }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax] } {
      if { $x < [$row_box xMin] } {
        set x [$box xMax]
      }
    }
  }
  $tap setOrient [$buffer getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  clear_blockages $tap
}

# Points every step or less along a straight run, its end included
proc run_points { x0 y0 x1 y1 step } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set pieces [expr { max(1, int(ceil(double($length) / $step))) }]
  set points {}
  for { set piece 1 } { $piece <= $pieces } { incr piece } {
    lappend points [list [expr { $x0 + ($x1 - $x0) * $piece / $pieces }] [expr { $y0 + ($y1 - $y0) * $piece / $pieces }]]
  }
  return $points
}

# A fixed clock buffer of a trunk near x y, driven from net, with a tap
# beside it when tap_name is given; returns the buffer and its new output net
proc fixed_buffer { master name x y net tap_name net_name } {
  set block [ord::get_db_block]
  lassign [legal_site $master $x $y] left bottom orient
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient $orient
  $buffer setLocation $left $bottom
  set_clear_of_fixed $buffer
  $buffer setPlacementStatus FIRM
  clear_blockages $buffer
  if { $tap_name ne "" } {
    add_tap $buffer $tap_name
  }
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block $net_name]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return [list $buffer $out]
}
