# After the clock tree: memory clocks, port budgets and timing repair

set block [ord::get_db_block]

# Memory clock pins onto the register tree. Each gets a buffer of its own, a
# copy of the nearest leaf buffer driven from that buffer's input, so that it
# sees the registers' latency; a memory clock pin loads 25 fF, and several on
# one leaf slowed its edge by 400 ps. A leaf net is one that the tree drives
# and that reaches register clock pins.
proc leaf_nets { root_net } {
  set leaves {}
  set pending [list $root_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend pending $out
        }
      } elseif { [$iterm isClocked] && ![$master isBlock] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set leaves_of {}
set count 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  if { ![dict exists $leaves_of $net_name] } {
    dict set leaves_of $net_name [leaf_nets [$block findNet $net_name]]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre [$iterm getBBox]] x y
  set best ""
  foreach leaf [dict get $leaves_of $net_name] {
    set driver [net_driver $leaf]
    if { $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no buffered leaf of the tree on $net_name for $inst_name/$pin_name"
  }
  set leaf_buffer [$best getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$count]
  $buffer setLocation [expr { max([[$block getCoreArea] xMin], $x - [ord::microns_to_dbu 2]) }] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Clock tree: %s/%s on clkbuf_macro_%d, a copy of %s %.1f um away" $inst_name $pin_name $count \
    [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
  incr count
}
global_connect
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# POST_TREE_TCL: the level's own changes to the built tree, timed with the
# constraints above, ahead of the repair
if { [info exists ::env(POST_TREE_TCL)] } {
  source $::env(POST_TREE_TCL)
}

# CTS_REPAIR_ARGS: the level's own options to the repair
repair_timing_helper {*}[expr { [info exists ::env(CTS_REPAIR_ARGS)] ? $::env(CTS_REPAIR_ARGS) : {} }]
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
