# Top ECO on the routed layout, ahead of fill

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_eco.spef

# Timing on extracted wires, with the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc ::eco_extract { spef } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc ::eco_report { label } {
  puts [format "ECO %s: setup %.1f ps (SS), hold %.1f ps (FF), hold %.1f ps (SS)" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

proc ::eco_location { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

eco_extract $spef
eco_report "before"

# Cells on the layout before the ECO stay where they are
set old_cells {}
set old_masters [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend old_cells $inst
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental

# Relays on the long north-south nets
#
# Over the lanes and the table no cell can stand, so a top net between the
# south strip and the ACK slice or the strip above the lanes runs 250 um or
# more with no stage, and the repairs, which read such a wire gentler than
# sign-off's extraction does, left it: the core reset into the ACK slice and
# one of its control nets came to 0.42 and 0.35 ns at SS, over the 0.32 ns
# limit (T48c, sign-off's slew check alone). Every net whose pins span more
# than RELAY_SPAN from north to south gets a fixed buffer in the channel
# between the table and the lanes, under the mean of its northern pins, which
# drives the side that does not hold the driver. Nets to a port or a
# partition pin are left: the port buffers and the lane repeaters serve them.
source [file join [file dirname [info script]] channel_cells.tcl]
set relay_cell [[ord::get_db] findMaster $::env(REPEATER_OUT_CELL)]
set relay_span [ord::microns_to_dbu $::env(RELAY_SPAN)]
lassign [partitions] lanes table
set lane_south [[[lindex $lanes 0] getBBox] yMin]
set table_north [[$table getBBox] yMax]
set channel_y [expr { ($table_north + $lane_south) / 2 }]
# Fixed cells in the channel, which the relays keep clear of
set channel_fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]
       && [$box yMax] > $table_north && [$box yMin] < $lane_south } {
    lappend channel_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set relays 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch] } {
    continue
  }
  set north {}
  set south {}
  set driver ""
  set low ""
  set high ""
  set skip 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set skip 1
      break
    }
    set box [$iterm getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $low eq "" || $y < $low } { set low $y }
    if { $high eq "" || $y > $high } { set high $y }
    if { $y > $lane_south } {
      lappend north $iterm
    } elseif { $y < $table_north } {
      lappend south $iterm
    } else {
      set skip 1
    }
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $skip || $driver eq "" || ![llength $north] || ![llength $south] || $high - $low <= $relay_span } {
    continue
  }
  set far [expr { [lsearch -exact $north $driver] >= 0 ? $south : $north }]
  set x 0
  foreach iterm $north {
    set box [$iterm getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set x [expr { $x / [llength $north] }]

  # The relay and a tap west of it, together clear of the fixed cells, on
  # the nearest free span of the row, east or west
  lassign [legal_site $relay_cell $x $channel_y] left bottom orient
  set top [expr { $bottom + [$relay_cell getHeight] }]
  set fixed {}
  foreach box $channel_fixed {
    lassign $box x0 y0 x1 y1
    if { $y1 > $bottom && $y0 < $top } {
      lappend fixed [list $x0 $x1]
    }
  }
  set width [expr { [$relay_cell getWidth] + [$::tap_cell getWidth] }]
  set step [[lindex [$block getRows] 0] getSpacing]
  # The pieces of the row: the tap goes west of the relay only where the row
  # goes on there, so the pair must lie whole on one piece (two taps
  # overlapped where a tap had gone east of its relay, T49)
  set pieces {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] == $bottom } {
      lappend pieces [list [$row_box xMin] [$row_box xMax]]
    }
  }
  set place ""
  for { set tries 0 } { $tries < 4000 && $place eq "" } { incr tries } {
    foreach sign {1 -1} {
      set from [expr { $left + $sign * $tries * $step }]
      set clear 0
      foreach piece $pieces {
        lassign $piece x0 x1
        if { $x0 <= $from && $from + $width <= $x1 } {
          set clear 1
          break
        }
      }
      foreach span $fixed {
        lassign $span x0 x1
        if { $x0 < $from + $width && $x1 > $from } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set place $from
        break
      }
    }
  }
  if { $place eq "" } {
    error "no place clear of fixed cells for relay_$relays"
  }
  set relay [odb::dbInst_create $block $relay_cell relay_$relays]
  $relay setOrient $orient
  $relay setLocation [expr { $place + [$::tap_cell getWidth] }] $bottom
  lappend channel_fixed [list $place $bottom [expr { $place + $width }] $top]
  $relay setPlacementStatus FIRM
  clear_blockages $relay
  add_tap $relay relay_tap_$relays
  set relay_net [odb::dbNet_create $block relay_net_$relays]
  $relay_net setSigType SIGNAL
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $relay_net
  }
  [$relay findITerm A] connect $net
  [$relay findITerm Y] connect $relay_net
  $relay setDoNotTouch 1
  incr relays
}
puts "ECO: $relays relays on long north-south nets"

# Port buffers
#
# A switching port should meet a buffer or an inverter and nothing else. The
# flow leaves the ports unbuffered, since buffers at the 320 seal ports filled
# the strip above the lanes (run T30), and the repairs buffer many of them on
# the way. The ports that meet top logic get one here, beside the pin, in
# SLVT, since most of them lead to a slice register across the strip and
# every picosecond counts there. Those that reach a partition's pin through
# the repairs' buffers are left: with a buffer at each of them too (773 in
# all), detailed routing left over 300 markers in the 9 um strip above lane 2
# (run T41). Those that reach a partition's pin with no buffer at all get one
# (17 ports on T45, most of them scan inputs; on T47, with fewer hold buffers
# and a wider strip, 691 port buffers went in and routed clean).
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  if { [llength [$net getITerms]] == 0 } {
    continue
  }
  set plain 1
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      set buffered 1
    } elseif { ![$master isBlock] } {
      set plain 0
    }
  }
  if { $plain && $buffered } {
    continue
  }
  set name [$bterm getName]
  if { [$bterm getIoType] eq "INPUT" } {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] -location [eco_location $bterm] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_ports $name] \
      -location [eco_location $bterm] -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
}
puts "ECO: $port_buffers port buffers"

# Cell swaps of the last round, named by the layout that they patch
if { [info exists ::env(ECO_SWAPS)] } {
  foreach { name master_name } $::env(ECO_SWAPS) {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      error "ECO swap: no instance $name or no cell $master_name"
    }
    puts "ECO: $name from [[$inst getMaster] getName] to $master_name"
    $inst swapMaster $master
  }
}

# Slew and load limits on the extracted wires
repair_design

# Only the new and resized cells move. A resized cell may have grown into its
# neighbour, and locked it stayed there (T47d).
set locked {}
foreach inst $old_cells {
  if { [[$inst getMaster] getName] eq [dict get $old_masters [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
eco_extract $spef
eco_report "after the port buffers and limits"

# Timing repair on the extracted wires of the new layout
if { [info exists ::env(ECO_REPAIR_TCL)] } {
  source $::env(ECO_REPAIR_TCL)
  eco_extract $spef
  eco_report "after the repair"
}
