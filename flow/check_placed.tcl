# Placed design: timing at SS, hard checks and hand-off files

set level $::env(LEVEL)
set failures {}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db 3_place.odb
set block [ord::get_db_block]

# Constraints: every object that the SDC names must exist
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    lappend failures "constraint matches nothing: $line"
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Constraints: no unclocked register, unconstrained endpoint or loop. The
# implementation constraints leave test_mode free, so ref_clk reaches the core
# tree through the root multiplexers beside core_clk, and registers that see
# two clocks are expected; the sign-off modes hold the clocks apart.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
  -loops -generated_clocks -clock_gating
set messages [sta::redirect_string_end]
puts -nonewline $messages
# A bound that ends at a scan lock-up latch is timed to the latch's opening,
# which is what the latch is there for, so that warning is only shown.
foreach line [split $messages \n] {
  if { [regexp {^Warning: (.*)$} $line -> text] || [regexp {^\[WARNING[^]]*\] (.*)$} $line -> text] } {
    if { [regexp {^at scan_lockup_[0-9]+/D a path delay ends} $text] } {
      puts "Note: $text"
      continue
    }
    lappend failures "check_setup: $text"
  }
}

# Placement legality
if { [catch { check_placement -verbose -report_file_name reports/check_placement.rpt } result] } {
  lappend failures "check_placement: $result"
}

# Macros: placed and fixed inside the core, on the site grid, apart from each other
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    if { [$other getId] <= [$inst getId] } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, every grid joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -error_file reports/grid_[$net getName].rpt } result] } {
      lappend failures "supply [$net getName]: $result"
    }
  }
}

# Timing at SS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > reports/placed_setup_ends.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] } {
    incr cells
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set summary [open reports/placed_summary.txt w]
puts $summary [format "level %s\nwns_ps %.1f\ntns_ps %.1f\ncells %d\ncell_area_um2 %.1f" $level $wns $tns $cells $area]
close $summary
puts [format "Placed %s: WNS %.1f ps, TNS %.1f ps, %d cells, %.1f um2" $level $wns $tns $cells $area]

# Hand-off files
write_def placed.def
write_verilog -remove_cells {TAPCELL*} placed.v

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAILED $failure"
  }
  error "[llength $failures] checks failed on the placed $level"
}
puts "All placed checks passed for $level"
