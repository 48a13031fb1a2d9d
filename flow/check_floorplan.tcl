# Floorplan and scan targets of one placed level

source [file dirname [info script]]/read_layout.tcl

set level $::env(LEVEL)
set stage [expr { [info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "placed" }]
if { $stage ni {placed routed} } {
  error "LAYOUT_STAGE $stage is neither placed nor routed"
}
set settings [read_settings $::env(SETTINGS)]
read_layout $settings $::env(DEF)
set block [ord::get_db_block]
proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc shape_layer { shape } {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via eq "NULL" } {
      set via [$shape getBlockVia]
    }
    return [$via getTopLayer]
  }
  return [$shape getTechLayer]
}

# Targets of the specification, by level
set targets {
  qrr_lane {
    utilization 0.54 aspect {1.0 1.5} signal_layer M6 supply_layer M6 macros centre
    chains LANE_SCAN_CHAINS
    sides { top {seal_req_* seal_rsp_*} bottom {*} }
  }
  qrr_table {
    utilization 0.52 signal_layer M6 supply_layer M6 macros pairs
    chains TABLE_SCAN_CHAINS
    sides { top {lane_* ack_*} bottom {*} }
  }
  qrr_top {
    square 1 channel 12 pll_halo 8 signal_layer M7 supply_layer M9 macros north
    chains TOP_SCAN_CHAINS
    sides { left {ingress*} right {egress*} top {seal_* ack_*} bottom {*} }
  }
}
set target [dict get $targets $level]
set utilization_tolerance 0.03
set slvt_limit 0.25
set chain_limit 1000
set balance_limit 0.10
set hold_buffers_per_pin 5

set failures 0
proc result { ok item text } {
  puts [format "%-4s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $text]
  if { !$ok } {
    incr ::failures
  }
}

set die [$block getDieArea]
set core_box [$block getCoreArea]
set core_area [expr { [um [$core_box dx]] * [um [$core_box dy]] }]

# Cells by kind
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set macros {}
set blocks {}
set pll ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [$master getName] eq "qrr_pll" } {
      set pll $inst
    } elseif { [string match qrr_* [$master getName]] } {
      lappend blocks $inst
    } else {
      lappend macros $inst
    }
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cell_count
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_count
  }
}

# Utilization, with the hold buffers that every driven macro input will need.
# The target sizes an outline at placement, so a routed layout, which holds
# its clock tree, hold buffers and repairs, only reports its figure.
if { [dict exists $target utilization] && $stage eq "routed" } {
  puts [format "INFO %-22s routed %.1f%%, target %.0f%% judged on the placed layout" utilization \
    [expr { 100 * ($cell_area + $macro_area) / $core_area }] [expr { 100 * [dict get $target utilization] }]]
  puts [format "     cells and taps %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
} elseif { [dict exists $target utilization] } {
  set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set hold_area [expr { [um [$hold_master getWidth]] * [um [$hold_master getHeight]] }]
  set macro_inputs 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [[$iterm getMTerm] getName] in {clk wclk rclk} } {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] } {
          set tied 1
        }
      }
      if { !$tied } {
        incr macro_inputs
      }
    }
  }
  set hold_total [expr { $hold_buffers_per_pin * $macro_inputs * $hold_area }]
  set placed [expr { ($cell_area + $macro_area) / $core_area }]
  set projected [expr { ($cell_area + $macro_area + $hold_total) / $core_area }]
  set goal [dict get $target utilization]
  result [expr { $placed <= $goal && abs($projected - $goal) <= $utilization_tolerance }] utilization \
    [format "placed %.1f%%, with %d hold buffers %.1f%%, target %.0f%% within %.0f points" \
      [expr { 100 * $placed }] [expr { $hold_buffers_per_pin * $macro_inputs }] [expr { 100 * $projected }] \
      [expr { 100 * $goal }] [expr { 100 * $utilization_tolerance }]]
  puts [format "     cells and taps %.1f um2, macros %.1f um2, hold buffers %.1f um2, core %.1f um2" \
    $cell_area $macro_area $hold_total $core_area]
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
if { [dict exists $target aspect] } {
  lassign [dict get $target aspect] least most
  set ratio [expr { max($width, $height) / min($width, $height) }]
  result [expr { $ratio >= $least && $ratio <= $most }] aspect \
    [format "%.2f x %.2f um, 1:%.2f, allowed 1:%.1f to 1:%.1f" $width $height $ratio $least $most]
}
if { [dict exists $target square] } {
  result [expr { abs($width - $height) <= 0.5 }] square [format "%.2f x %.2f um" $width $height]
}

# Channels between partitions: the gap to the nearest block east and north
if { [dict exists $target channel] } {
  set widest 0.0
  foreach inst $blocks {
    set box [$inst getBBox]
    foreach direction {east north} {
      set gap ""
      foreach other $blocks {
        set obox [$other getBBox]
        if { $direction eq "east" && [$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax] } {
          set distance [um [expr { [$obox xMin] - [$box xMax] }]]
        } elseif { $direction eq "north" && [$obox yMin] >= [$box yMax] && [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax] } {
          set distance [um [expr { [$obox yMin] - [$box yMax] }]]
        } else {
          continue
        }
        if { $gap eq "" || $distance < $gap } {
          set gap $distance
        }
      }
      if { $gap ne "" && $gap > $widest } {
        set widest $gap
      }
    }
  }
  set limit [dict get $target channel]
  result [expr { [llength $blocks] > 0 && $widest <= $limit }] channels \
    [format "widest %.2f um between %d partitions, limit %.0f um" $widest [llength $blocks] $limit]
}

# Keep-outs: no standard cell in a macro's halo
set halo_x [expr { [dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0 }]
set halo_y [expr { [dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 0 }]
proc grown { box x y } {
  return [list [expr { [$box xMin] - [ord::microns_to_dbu $x] }] [expr { [$box yMin] - [ord::microns_to_dbu $y] }] \
    [expr { [$box xMax] + [ord::microns_to_dbu $x] }] [expr { [$box yMax] + [ord::microns_to_dbu $y] }]]
}
proc inside { box area } {
  lassign $area x0 y0 x1 y1
  return [expr { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] }]
}
set intruders 0
foreach inst [concat $macros $blocks] {
  set keep_out [grown [$inst getBBox] $halo_x $halo_y]
  foreach cell [$block getInsts] {
    if { ![[$cell getMaster] isBlock] && [inside [$cell getBBox] $keep_out] } {
      incr intruders
    }
  }
}
result [expr { $intruders == 0 }] keep_outs [format "%d cells within %.1f x %.1f um of %d macros and partitions" \
  $intruders $halo_x $halo_y [expr { [llength $macros] + [llength $blocks] }]]

# PLL halo: no cell, power stripe or foreign wire over the PLL or its halo
if { [dict exists $target pll_halo] } {
  if { $pll eq "" } {
    result 0 pll_halo "no qrr_pll instance"
  } else {
    set halo [dict get $target pll_halo]
    set keep_out [grown [$pll getBBox] $halo $halo]
    set found {}
    foreach cell [$block getInsts] {
      if { $cell ne $pll && [inside [$cell getBBox] $keep_out] } {
        lappend found [$cell getName]
      }
    }
    set pll_nets {}
    foreach iterm [$pll getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend pll_nets [[$iterm getNet] getName]
      }
    }
    foreach net [$block getNets] {
      if { [$net getName] in $pll_nets } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if { [inside $shape $keep_out] } {
            lappend found "[$net getName] stripe on [[shape_layer $shape] getName]"
          }
        }
      }
    }
    set box [$pll getBBox]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0 }]
    result [expr { [llength $found] == 0 }] pll_halo \
      [format "%d objects within %.0f um of the PLL%s" [llength $found] $halo \
        [expr { [llength $found] ? ": [lrange $found 0 4]" : "" }]]
    result [expr { [$box yMin] - [$die yMin] <= [ord::microns_to_dbu [expr { $halo + 1 }]] && abs($centre) <= [ord::microns_to_dbu 1] }] \
      pll_place [format "south edge at %.2f um, %.2f um off the centre" [um [expr { [$box yMin] - [$die yMin] }]] [um [expr { int($centre) }]]]
  }
}

# Pin sides: each port on the edge of the first pattern that fits it
set wrong {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if { [$box xMin] <= [$die xMin] } {
    set side left
  } elseif { [$box xMax] >= [$die xMax] } {
    set side right
  } elseif { [$box yMax] >= [$die yMax] } {
    set side top
  } elseif { [$box yMin] <= [$die yMin] } {
    set side bottom
  } else {
    set side inside
  }
  set expected ""
  foreach { edge patterns } [dict get $target sides] {
    foreach pattern $patterns {
      if { $expected eq "" && [string match $pattern $name] } {
        set expected $edge
      }
    }
  }
  if { $side ne $expected } {
    lappend wrong "$name ($side, not $expected)"
  }
}
result [expr { [llength $wrong] == 0 }] pin_sides \
  [format "%d of %d ports misplaced%s" [llength $wrong] [llength [$block getBTerms]] \
    [expr { [llength $wrong] ? ": [lrange $wrong 0 4]" : "" }]]

# Macro orientation: the edge that carries a macro's signal pins
proc pin_edge { inst } {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } { return west }
    if { [$pin xMax] == [$box xMax] } { return east }
    if { [$pin yMax] == [$box yMax] } { return north }
    if { [$pin yMin] == [$box yMin] } { return south }
  }
  return none
}
proc centre_x { box } { return [expr { ([$box xMin] + [$box xMax]) / 2.0 }] }
proc centre_y { box } { return [expr { ([$box yMin] + [$box yMax]) / 2.0 }] }
set wrong {}
switch [dict get $target macros] {
  centre {
    foreach inst $macros {
      set dx [expr { [centre_x $core_box] - [centre_x [$inst getBBox]] }]
      set dy [expr { [centre_y $core_box] - [centre_y [$inst getBBox]] }]
      set facing [dict get {west -1 east 1 north 0 south 0 none 0} [pin_edge $inst]]
      if { $facing * $dx <= 0 } {
        lappend wrong "[$inst getName] ([$inst getOrient], pins [pin_edge $inst])"
      }
    }
  }
  pairs {
    # The row stands over a strip of logic rows along the south edge
    set south_strip 15.0
    foreach inst $macros {
      set box [$inst getBBox]
      set edge [pin_edge $inst]
      if { [$box yMin] - [$core_box yMin] > [ord::microns_to_dbu [expr { $south_strip + 1 }]] } {
        lappend wrong "[$inst getName] (not in the row along the south edge)"
        continue
      }
      set partner ""
      foreach other $macros {
        set obox [$other getBBox]
        if { $edge eq "east" && [pin_edge $other] eq "west" && [$obox xMin] >= [$box xMax] && [$obox xMin] - [$box xMax] <= [ord::microns_to_dbu 20] } {
          set partner $other
        }
        if { $edge eq "west" && [pin_edge $other] eq "east" && [$box xMin] >= [$obox xMax] && [$box xMin] - [$obox xMax] <= [ord::microns_to_dbu 20] } {
          set partner $other
        }
      }
      if { $partner eq "" } {
        lappend wrong "[$inst getName] (pins $edge face no partner)"
      }
    }
  }
  north {
    if { $pll ne "" && [pin_edge $pll] ne "north" } {
      lappend wrong "[$pll getName] (pins [pin_edge $pll])"
    }
    foreach inst $blocks {
      if { [$inst getOrient] ne "R0" } {
        lappend wrong "[$inst getName] ([$inst getOrient])"
      }
    }
  }
}
result [expr { [llength $wrong] == 0 }] macro_orientation \
  [format "%d of %d macros wrong%s" [llength $wrong] [expr { [llength $macros] + [llength $blocks] + ($pll ne "") }] \
    [expr { [llength $wrong] ? ": [lrange $wrong 0 3]" : "" }]]

# Scan chains: traced from each scan_in port through SI and QN to the gate
# before scan_out, through the buffers and inverter pairs that repair put in
proc buffered_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } {
        lappend loads {*}[buffered_loads $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc clock_root { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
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
      return [$inst getName]
    }
  }
  return unclocked
}

proc driven_ports { net } {
  set ports [lmap port [$net getBTerms] { $port getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      lappend ports {*}[driven_ports [[$inst findITerm Y] getNet]]
    }
  }
  return $ports
}
proc source_port { net } {
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      return [source_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}
proc ends_chain { inst } {
  set out [$inst findITerm Y]
  if { $out eq "NULL" || [$out getNet] eq "NULL" } {
    return 0
  }
  return [string match {scan_out\[*} [lindex [driven_ports [$out getNet]] 0]]
}

set package [open [dict get $settings PROJECT_DIR]/rtl/qrr_pkg.sv]
regexp "[dict get $target chains]\\s*=\\s*(\\d+)" [read $package] -> planned_chains
close $package
set excluded [expr { [dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {} }]

# Names carry escaped brackets, and the patterns' brackets are literal
proc excluded_flop { name patterns } {
  set plain [string map {\\ ""} $name]
  foreach pattern $patterns {
    if { [string match [string map {[ \\[ ] \\]} $pattern] $plain] } {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|ASYNC)} $master] && ![string match DFFASRHQN* $master] } {
    if { ![excluded_flop [$inst getName] $excluded] } {
      lappend plain [$inst getName]
    }
  }
}
result [expr { [llength $plain] == 0 }] full_scan \
  [format "%d scan flops, %d other flops outside the exclusions%s" $scan_flops [llength $plain] \
    [expr { [llength $plain] ? ": [lrange $plain 0 3]" : "" }]]

set lengths {}
set problems {}
set seen 0
set latch_count 0
set previous_root ""
set through_latch 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in\[*} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set loads [buffered_loads [$bterm getNet]]
  if { [llength $loads] != 1 || [[$loads getMTerm] getName] ne "SI" } {
    continue
  }
  set length 0
  set iterm $loads
  while { 1 } {
    set inst [$iterm getInst]
    incr length
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if { [excluded_flop [$inst getName] $excluded] } {
      lappend problems "[$bterm getName] holds [$inst getName], which the exclusions keep off the chains"
    }
    if { $length > 1 && $root ne $previous_root && !$through_latch } {
      lappend problems "[$bterm getName] crosses from tree $previous_root to $root at [$inst getName] without a lock-up latch"
    }
    set previous_root $root
    set through_latch 0
    set next [buffered_loads [[$inst findITerm QN] getNet]]
    set scan_next {}
    foreach load $next {
      set master [[$load getInst] getMaster]
      if { [string match DLL* [$master getName]] && [[$load getMTerm] getName] eq "D" } {
        # A lock-up latch is clocked from the launching flop's tree
        set latch [$load getInst]
        if { [clock_root [[$latch findITerm CLK] getNet]] ne $root } {
          lappend problems "[$bterm getName]: lock-up latch [$latch getName] is not on the tree of [$inst getName]"
        }
        set through_latch 1
        incr latch_count
        foreach after [buffered_loads [[$latch findITerm Q] getNet]] {
          if { [[$after getMTerm] getName] eq "SI" } {
            lappend scan_next $after
          }
        }
      } elseif { [[$load getMTerm] getName] eq "SI" || [ends_chain [$load getInst]] } {
        lappend scan_next $load
      }
    }
    if { [llength $scan_next] != 1 } {
      lappend problems "[$bterm getName] breaks after [$inst getName]"
      break
    }
    set iterm [lindex $scan_next 0]
    if { [[$iterm getMTerm] getName] ne "SI" } {
      set gate [$iterm getInst]
      set enable [[$gate findITerm [expr { [[$iterm getMTerm] getName] eq "A" ? "B" : "A" }]] getNet]
      if { [source_port $enable] ne "test_mode" } {
        lappend problems "[$bterm getName] does not end in test_mode AND scan_out"
      }
      break
    }
  }
  lappend lengths $length
  incr seen $length
}
set chains [llength $lengths]
set longest [expr { $chains ? [tcl::mathfunc::max {*}$lengths] : 0 }]
set shortest [expr { $chains ? [tcl::mathfunc::min {*}$lengths] : 0 }]
set spread [expr { $longest ? double($longest - $shortest) / $longest : 1.0 }]
result [expr { $chains == $planned_chains && $chains == [dict get $settings SCAN_CHAINS] && $seen == $scan_flops && [llength $problems] == 0 }] chains \
  [format "%d chains (planned %d) over %d of %d scan flops, %d lock-up latches%s" $chains $planned_chains $seen $scan_flops $latch_count \
    [expr { [llength $problems] ? ": [lrange $problems 0 3]" : "" }]]
result [expr { $chains > 0 && $longest <= $chain_limit && $spread <= $balance_limit }] chain_balance \
  [format "lengths %d to %d, spread %.1f%%, limits %d flops and %.0f%%" $shortest $longest [expr { 100 * $spread }] \
    $chain_limit [expr { 100 * $balance_limit }]]

# Routing layers: the flow's settings, and no pin or wire above them
proc level_of { name } { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }
set signal_layer [dict get $target signal_layer]
set supply_layer [dict get $target supply_layer]
set setting [expr { [dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset" }]
result [expr { $setting eq $signal_layer }] routing_setting "MAX_ROUTING_LAYER $setting, target $signal_layer"
set above {}
foreach bterm [$block getBTerms] {
  set limit [expr { [$bterm getSigType] in {POWER GROUND} ? $supply_layer : $signal_layer }]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[shape_layer $shape] getRoutingLevel] > [level_of $limit] } {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr { [$net getSigType] in {POWER GROUND} ? $supply_layer : $signal_layer }]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [shape_layer $shape]
      if { [$layer getRoutingLevel] > [level_of $limit] } {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
result [expr { [llength $above] == 0 }] routing_layers \
  [format "%d shapes above %s (signals) or %s (supplies)%s" [llength $above] $signal_layer $supply_layer \
    [expr { [llength $above] ? ": [lrange [lsort -unique $above] 0 3]" : "" }]]

# Threshold mix
set share [expr { $cell_count ? double($slvt_count) / $cell_count : 0 }]
result [expr { $share <= $slvt_limit }] slvt_share \
  [format "%d of %d cells SLVT, %.1f%%, limit %.0f%%" $slvt_count $cell_count [expr { 100 * $share }] [expr { 100 * $slvt_limit }]]

if { $failures > 0 } {
  error "$level: $failures floorplan and scan targets missed"
}
if { $stage eq "routed" && [dict exists $target utilization] } {
  puts "$level: every floorplan and scan target met on the routed layout, utilization aside"
} else {
  puts "$level: every floorplan and scan target met"
}
