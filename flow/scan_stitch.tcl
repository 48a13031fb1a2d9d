# Scan stitching by location after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]

# First placement
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density $::env(PLACE_DENSITY)
}

# Clock tree of a flop: its clock net followed back through buffers, inverters
# and clock gates to the root (a port, a macro or a clock multiplexer)
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
  }
  return unclocked
}

set trees [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend trees [clock_root [$inst findITerm CLK]] $inst
  }
}
set flop_count 0
dict for { root flops } $trees {
  incr flop_count [llength $flops]
  puts "Scan: clock tree $root has [llength $flops] flops"
}
if { $flop_count == 0 } {
  error "no scan flops to stitch"
}

# Chain ends: scan_in ports that drive nothing and scan_out ports that are
# tied off, in index order
proc port_index { name } {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [string match {scan_in\[*} $name] } {
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
      lappend inputs [list [port_index $name] $bterm]
    }
  } elseif { [string match {scan_out\[*} $name] } {
    set tied 0
    if { $net eq "NULL" } {
      set tied 1
    } else {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          set tied 1
        }
      }
    }
    if { $tied } {
      lappend outputs [list [port_index $name] $bterm]
    }
  }
}
set inputs [lmap pair [lsort -integer -index 0 $inputs] { lindex $pair 1 }]
set outputs [lmap pair [lsort -integer -index 0 $outputs] { lindex $pair 1 }]
set chain_count $::env(SCAN_CHAINS)
if { [llength $inputs] < $chain_count || [llength $outputs] < $chain_count } {
  error "need $chain_count free scan ports, found [llength $inputs] inputs and [llength $outputs] outputs"
}

# Chain order: the trees one after another, smallest first, each in a
# serpentine over the core with stripes in proportion to its share of the
# flops. The order is cut into equal chains, so a chain may change tree; a
# lock-up latch then sits between the trees (below).
set core [$block getCoreArea]
proc serpentine { flops stripes core } {
  set height [expr { double([$core dy]) / $stripes }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr { min($stripes - 1, int(($y - [$core yMin]) / $height)) }]
    if { $stripe % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $stripe $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

set sizes {}
dict for { root flops } $trees {
  lappend sizes [list [llength $flops] $root]
}
set order {}
foreach pair [lsort -integer -index 0 $sizes] {
  set root [lindex $pair 1]
  set flops [dict get $trees $root]
  set stripes [expr { max(1, int(round(4.0 * $chain_count * [llength $flops] / $flop_count))) }]
  foreach inst [serpentine $flops $stripes $core] {
    lappend order [list $inst $root]
  }
}

set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
if { $test_net eq "NULL" } {
  set test_net [odb::dbNet_create $block test_mode]
  $test_port connect $test_net
}

# Links: scan_in to the first SI, each QN to the next SI. The scan flops have
# only QN, so the data inverts at every link. Where the next flop is on
# another tree, a lock-up latch clocked by the launching flop's clock holds the
# bit through the high phase, so skew between the trees cannot race it.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set links [lrange $order $first $last]

  set in_port [lindex $inputs $chain]
  set out_port [lindex $outputs $chain]
  set net [$in_port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  set previous ""
  set roots {}
  foreach link $links {
    lassign $link inst root
    if { $previous ne "" && $root ne [lindex $previous 1] } {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_net_$latches]
      [$latch findITerm Q] connect $net
      incr latches
    }
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block scan_link_[$inst getId]]
      $qn connect $net
    }
    if { [lsearch -exact $roots $root] < 0 } {
      lappend roots $root
    }
    set previous $link
  }

  # Output gate with test_mode, which keeps scan_out constant in functional
  # mode; the tie cell that held scan_out low goes
  set old [$out_port getNet]
  if { $old ne "NULL" } {
    $out_port disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  set last_inst [lindex $previous 0]
  $gate setLocation {*}[$last_inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_net
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  [$gate findITerm Y] connect $out_net
  $out_port connect $out_net

  puts $report [format "chain %d trees %s length %d in %s out %s first %s last %s" $chain [join $roots ,] \
    [llength $links] [$in_port getName] [$out_port getName] [[lindex $links 0 0] getName] [$last_inst getName]]
}
close $report
global_connect
puts "Scan: $chain_count chains stitched over $flop_count flops with $latches lock-up latches, see scan_chains.rpt"
