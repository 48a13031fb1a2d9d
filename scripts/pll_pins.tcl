# Timing at the PLL's pins on the routed top, one mode at one corner

set out $::env(PLL_OUT)
set corner $::env(PLL_CORNER)
set mode $::env(PLL_MODE)
file mkdir $out
set summary [open $out/summary.tsv w]
set failures {}
proc record { key args } {
  puts $::summary [join [concat $key $args] \t]
  flush $::summary
  puts [join [concat $key $args] " "]
}
proc judge { ok text } {
  if { !$ok } {
    lappend ::failures $text
  }
  record [expr { $ok ? "pass" : "fail" }] $text
}

# Design: the top with its partitions as blocks, and its own parasitics
suppress_msg 1212
foreach lib $::env(PLL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PLL_NETLIST)
link_design qrr_top
read_spef $::env(PLL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PLL_SDC)
set_propagated_clock [all_clocks]

# Configuration pins against ref_clk: setup at the slow corner, hold at the fast one
set side [expr { $corner eq "FF" ? "min" : "max" }]
set check [expr { $side eq "max" ? "setup" : "hold" }]
set expected [dict get {setup 120.0 hold 40.0} $check]
set pins [get_pins u_pll/cfg_*]
if { [llength $pins] != 11 } {
  error "expected the PLL's 11 configuration pins, found [llength $pins]"
}
report_checks -path_delay $side -to $pins -group_path_count 11 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock_expanded -digits 1 > $out/config_$check.rpt
set channel [open $out/config_$check.rpt]
set text [read $channel]
close $channel
set constraints [regexp -all -inline "(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+library $check time" $text]
set values [lsort -unique -real [lmap { whole value } $constraints { expr { abs($value) } }]]
judge [expr { [llength $constraints] == 22 && $values eq [list $expected] }] \
  "config $check constraint at [expr { [llength $constraints] / 2 }] pins: [join $values {, }] ps, view gives $expected ps"
set clocked [llength [regexp -all -inline {clocked by ref_clk} $text]]
judge [expr { $clocked == 22 }] "config $check: $clocked of 22 path ends clocked by ref_clk"
set worst ""
foreach pin $pins {
  set slack [get_property $pin slack_$side]
  if { [string match *INF* $slack] } {
    judge 0 "[get_full_name $pin] is not timed"
    continue
  }
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if { $worst ne "" } {
  judge [expr { $worst >= 0 }] [format "config %s margin %.1f ps at %s" $check $worst $worst_pin]
}

# Output latency: the PLL's own 70 ps as source latency, then the tree
if { $mode eq "func" } {
  report_checks -path_delay $side -from [get_clocks core_clk] -format full_clock_expanded -digits 1 \
    > $out/clock_$check.rpt
  report_clock_latency -clock core_clk > $out/latency_$check.rpt
  set channel [open $out/clock_$check.rpt]
  set text [read $channel]
  close $channel
  if { ![regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock source latency} $text -> source] } {
    error "no source latency in $out/clock_$check.rpt"
  }
  judge [expr { abs($source - 70.0) < 0.05 }] [format "core_clk source latency %.1f ps, view gives 70.0 ps" $source]
  set root [get_pins -of_objects [get_cells u_core_clock_mux.u_mux] -filter "direction == output"]
  set at_root [get_property $root arrival_${side}_rise]
  record root_ps [get_full_name $root] [format %.1f $at_root] [format %.1f [expr { $at_root - $source }]]
  set latencies {}
  foreach { pin corners } [dict get [::clock_arrival::latencies] core_clk] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { $cell ni {qrr_lane qrr_table} } {
      lappend latencies [expr { [lindex [dict values $corners] 0] * 1e12 }]
    }
  }
  record register_latency_ps [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$latencies] \
    [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }] [tcl::mathfunc::max {*}$latencies]] [llength $latencies]
}

close $summary
if { [llength $failures] } {
  puts "PLL PINS FAIL: [llength $failures] problems"
} else {
  puts "PLL PINS PASS"
}
