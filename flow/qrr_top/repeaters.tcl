# Top, after the blockages: a fixed repeater under each lane pin on the south
# edge that leads to the top's own logic, and under each lane output to the
# table
#
# The lanes' south-edge pins face the blocked channel, and the table below it
# holds no cell, so a repair buffer on such a net was legalized into the strip
# above the lanes, 130 um north of its pin, and the net went up there and back
# down over the lanes and the table to the south strip: 280 to 400 um of M7
# with no stage between. On T47 that left 99 pins over the 0.32 ns slew limit
# at SS (run S16), nearly all on lane 0's egress, and ingress nets took the
# same detour into the lanes. Each such pin now gets one buffer of its own in
# the channel, a few microns below it. The stub between pin and buffer holds
# no other cell; the net between the buffer and the south strip crosses only
# the table (128 um), which the repairs may buffer in the south strip.
#
# The buffers of one group of neighbouring pins fill rows of the channel from
# just below the lanes' halo downwards, in the pins' order, in a window about
# as wide as the pins' span. Each row of a window gets a tap cell at both
# ends, since the channel's taps went with its blockage, and each row's cells
# and taps are cut out of the channel's blockage, leaving no free site. The
# clock trunk's run keeps the channel's middle.
# The lanes' requests to the table get one too: the table's inputs for lane 3
# take up to 29 fF in its timing view, and lane 3's driver, 13 um from the
# table's pin, left 0.232 ns there against the view's limit of 0.225 (T48a).
# The net between the buffer and the table stays as it is held (see
# blockages.tcl). The table's responses, whose lane inputs take under 7 fF,
# and the clock pin, which the trunk feeds, get none.

set block [ord::get_db_block]
set lib_db [ord::get_db]
set out_cell [$lib_db findMaster $::env(REPEATER_OUT_CELL)]
set in_cell [$lib_db findMaster $::env(REPEATER_IN_CELL)]
set tap_master [$lib_db findMaster $::env(TAP_CELL_NAME)]
foreach {name master} [list $::env(REPEATER_OUT_CELL) $out_cell $::env(REPEATER_IN_CELL) $in_cell \
                           $::env(TAP_CELL_NAME) $tap_master] {
  if { $master eq "NULL" } {
    error "no cell $name for the lane repeaters"
  }
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set window_rows $::env(REPEATER_ROWS)
set gap [ord::microns_to_dbu 2.0]

lassign [partitions] lanes table
set table_north [[$table getBBox] yMax]
set lane_south [[[lindex $lanes 0] getBBox] yMin]

# The channel's rows, nearest the lanes first. The rows within the lanes'
# halo get rails that no strap reaches, so the windows start below it.
set channel_rows {}
set rows_top [expr { $lane_south - [ord::microns_to_dbu $::env(REPEATER_MARGIN)] }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $table_north && [$box yMax] <= $rows_top } {
    lappend channel_rows [list [$box yMin] $row]
  }
}
set channel_rows [lmap pair [lsort -integer -decreasing -index 0 $channel_rows] { lindex $pair 1 }]
if { [llength $channel_rows] < $window_rows } {
  error "the channel has [llength $channel_rows] rows, fewer than the $window_rows that a window takes"
}
set channel_rows [lrange $channel_rows 0 [expr { $window_rows - 1 }]]

# The lane pins that get a repeater, with their pin's middle
proc repeated_pins { lane } {
  set pins {}
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    set box [$iterm getBBox]
    if { [$box yMin] > [$lane_box yMin] } {
      continue
    }
    set other_partition 0
    foreach other [$net getITerms] {
      if { $other ne $iterm && [[[$other getInst] getMaster] isBlock] } {
        set other_partition 1
      }
    }
    if { $other_partition && ![$iterm isOutputSignal] } {
      continue
    }
    lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $iterm]
  }
  return [lsort -integer -index 0 $pins]
}

# Pins split into groups wherever two neighbours stand more than 2 um apart
proc pin_groups { pins gap } {
  set groups {}
  set group {}
  set last ""
  foreach pin $pins {
    set x [lindex $pin 0]
    if { $last ne "" && $x - $last > $gap } {
      lappend groups $group
      set group {}
    }
    lappend group $pin
    set last $x
  }
  if { [llength $group] } {
    lappend groups $group
  }
  return $groups
}

proc place_fixed { inst x row } {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

set repeaters 0
set taps 0
set windows {}
foreach lane $lanes {
  set lane_name [$lane getName]
  set group_index 0
  foreach group [pin_groups [repeated_pins $lane] $gap] {
    # Width of a window row: the cells' widths over the rows, with a tap at
    # each end, and at least the pins' span
    set total 0
    foreach pin $group {
      set iterm [lindex $pin 1]
      set master [expr { [$iterm isOutputSignal] ? $out_cell : $in_cell }]
      incr total [$master getWidth]
    }
    set span [expr { [lindex $group end 0] - [lindex $group 0 0] }]
    set inner [expr { max($span, int(ceil(double($total) / $window_rows)) + 10 * $site_width) }]
    set inner [expr { int(ceil(double($inner) / $site_width)) * $site_width }]
    set middle [expr { ([lindex $group end 0] + [lindex $group 0 0]) / 2 }]
    set west [expr { $middle - $inner / 2 - [$tap_master getWidth] }]
    set west [expr { ($west / $site_width) * $site_width }]
    set first [expr { $west + [$tap_master getWidth] }]
    set east_limit [expr { $first + $inner }]

    set row_index 0
    set x $first
    set row_ends {}
    foreach pin $group {
      set iterm [lindex $pin 1]
      set output [$iterm isOutputSignal]
      set master [expr { $output ? $out_cell : $in_cell }]
      if { $x + [$master getWidth] > $east_limit } {
        lappend row_ends $x
        incr row_index
        set x $first
        if { $row_index >= $window_rows } {
          error "lane repeaters of $lane_name overflow their window"
        }
      }
      set row [lindex $channel_rows $row_index]
      set net [$iterm getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set buffer [odb::dbInst_create $block $master lane_repeater_${lane_name}_${repeaters}]
      place_fixed $buffer $x $row
      set stub [odb::dbNet_create $block lane_repeater_${lane_name}_net${repeaters}]
      $stub setSigType SIGNAL
      $iterm disconnect
      $iterm connect $stub
      if { $output } {
        [$buffer findITerm A] connect $stub
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $stub
      }
      # No repair resizes or removes the buffer or puts a cell on the stub:
      # a cell there could stand only outside the channel, far from both ends
      $buffer setDoNotTouch 1
      $stub setDoNotTouch 1
      $net setDoNotTouch $held
      set x [expr { $x + [$master getWidth] }]
      incr repeaters
    }
    lappend row_ends $x

    # Taps at both ends of each row used. The window is the rows' cells and
    # taps and nothing more: a free site there drew the tree builder's
    # buffers from all over the die (T48a).
    set index 0
    foreach row_end $row_ends {
      set row [lindex $channel_rows $index]
      foreach {tap_x side} [list $west w $row_end e] {
        set tap [odb::dbInst_create $block $tap_master lane_repeater_tap_${lane_name}_${group_index}_${index}$side]
        place_fixed $tap $tap_x $row
        incr taps
      }
      set box [$row getBBox]
      lappend windows [list $west [$box yMin] [expr { $row_end + [$tap_master getWidth] }] [$box yMax]]
      incr index
    }
    incr group_index
  }
}

# The channel's blockage loses each window (channel_cells.tcl, sourced by
# blockages.tcl)
foreach window $windows {
  cut_blockages {*}$window
}

if { $repeaters == 0 } {
  error "no lane pin got a repeater"
}
puts "Lane repeaters: $repeaters in [llength $windows] windows, $taps taps"
