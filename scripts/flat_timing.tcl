# Flat timing of the top with every partition copy, one mode at one corner

set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set partitions $::env(FLAT_PARTITIONS)
file mkdir $out
set summary [open $out/summary.tsv w]
proc record { key args } {
  puts $::summary [join [concat $key $args] \t]
  flush $::summary
}
record mode $::env(FLAT_MODE)
record corner $corner

# Libraries and netlists
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design qrr_top

# Parasitics, the top's own and each partition copy's under its instance.
# The top's must come first: a partition's file read after it joins each
# boundary net to the top's part, while the other order keeps only the top's
# part of those nets.
if { [lindex $::env(FLAT_PARASITICS) 1] ne "." } {
  error "the top's parasitics must be read first"
}
foreach { spef instance } $::env(FLAT_PARASITICS) {
  if { $instance eq "." } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  record spef $instance $spef
}

# Port budgets count from the mean arrival at the top's own registers, as in
# the top's sign-off run, where the partitions are blocks. The helper that the
# constraints source would take every register of the flat design, so its
# list is cut to the top's registers once it has been read.
proc inside_partition { pin } {
  foreach instance $::partitions {
    if { [string match $instance/* [get_full_name $pin]] } {
      return 1
    }
  }
  return 0
}
proc top_registers_only { command code result op } {
  if { [file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::every_latency] ne "" } {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies { {skip {}} } {
    dict map { clock pins } [every_latency $skip] {
      dict filter $pins script { pin corners } { expr { ![::inside_partition $pin] } }
    }
  }
}
trace add execution source leave top_registers_only

# Constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
trace remove execution source leave top_registers_only
set_propagated_clock [all_clocks]

# The partitions' constraints give their typical-only memory views 10% more
# variation, and the flat run reads the top's constraints alone.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
foreach name [lsort [array names ::clock_arrival::chosen]] {
  record reference {*}[split $name ,]
}

# Check of this corner: setup at the slow one, hold at the fast one
set side [expr { $corner eq "FF" ? "min" : "max" }]
set check [expr { $side eq "max" ? "setup" : "hold" }]
record check $check
report_checks -path_delay $side -group_path_count 5 -format end > $out/$check.ends.rpt
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/$check.rpt
record worst_slack_ps [format %.3f [sta::worst_slack -$side]]
record total_negative_ps [format %.3f [sta::total_negative_slack -$side]]

# Clocks: every register must see one
check_setup -no_clock > $out/unclocked.rpt
set channel [open $out/unclocked.rpt]
set text [read $channel]
close $channel
set unclocked 0
if { [string trim $text] ne "" && ![regexp {There (?:is|are) (\d+) unclocked} $text -> unclocked] } {
  error "unread line in $out/unclocked.rpt"
}
record unclocked_pins $unclocked

# Parasitics: every driver with a load must have its wires
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set unannotated 0
set unloaded 0
set partial 0
set listing none
foreach line [split [read $channel] \n] {
  if { [regexp {^Found (\d+) unannotated} $line] } {
    set listing whole
    continue
  }
  if { [regexp {^Found (\d+) partially unannotated} $line -> count] } {
    set partial $count
    set listing partial
    continue
  }
  set name [string trim $line]
  if { $listing ne "whole" || $name eq "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { $pin eq "" } {
    error "annotation report names $name, which is neither a pin nor a port"
  }
  set others [expr { $net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - ([get_ports -quiet $name] eq "") }]
  if { $others > 0 } {
    incr unannotated
    record unannotated $name
  } else {
    incr unloaded
  }
}
close $channel
record unannotated_drivers $unannotated
record unloaded_drivers $unloaded
record partial_drivers $partial

# Partition ports: arrival or requirement at every boundary pin, and the mean
# arrival at each partition's own registers, for the budget check
proc worst { values side } {
  set values [lsearch -all -inline -not -regexp $values {INF}]
  if { ![llength $values] } {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}
set latencies [::clock_arrival::every_latency]
set clock ""
set most 0
dict for { name pins } $latencies {
  set count 0
  foreach pin [dict keys $pins] {
    incr count [inside_partition $pin]
  }
  if { $count > $most } {
    set clock $name
    set most $count
  }
}
if { $clock eq "" } {
  error "no clock reaches a register inside the partitions"
}
set period [get_property [get_clocks $clock] period]
record budget_clock $clock $period
set times {}
dict for { pin corners } [dict get $latencies $clock] {
  if { ![inside_partition $pin] } {
    lappend times [expr { [lindex [dict values $corners] 0] * 1e12 }]
  }
}
record top_mean_ps [format %.1f [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]] [llength $times]
set ports [open $out/ports.tsv w]
puts $ports [join {instance port direction mean_ps arrival_ps required_ps slack_ps} \t]
foreach instance $partitions {
  set times {}
  dict for { pin corners } [dict get $latencies $clock] {
    if { [string match $instance/* [get_full_name $pin]] } {
      lappend times [expr { [lindex [dict values $corners] 0] * 1e12 }]
    }
  }
  if { ![llength $times] } {
    error "no register of $clock found in $instance"
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  record partition_mean_ps $instance [format %.1f $mean] [llength $times]
  set worst_pin ""
  set worst_slack ""
  foreach hier [get_pins $instance/*] {
    set port [string range [get_full_name $hier] [string length $instance/] end]
    set net [get_nets -quiet $instance/$port]
    if { $net eq "" } {
      continue
    }
    set direction [get_property $hier direction]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $net] {
      if { [get_property $leaf direction] eq $direction && ![sta::is_clock $leaf] } {
        lappend leaves $leaf
      }
    }
    set arrivals {}
    set requireds {}
    set slacks {}
    foreach leaf $leaves {
      foreach edge {rise fall} {
        set arrival [get_property $leaf arrival_${side}_$edge]
        set slack [get_property $leaf slack_${side}_$edge]
        lappend arrivals $arrival
        lappend slacks $slack
        if { ![string match *INF* $arrival] && ![string match *INF* $slack] } {
          lappend requireds [expr { $side eq "max" ? $arrival + $slack : $arrival - $slack }]
          if { $worst_slack eq "" || $slack < $worst_slack } {
            set worst_slack $slack
            set worst_pin $leaf
          }
        }
      }
    }
    set arrival [worst $arrivals $side]
    set slack [worst $slacks min]
    set required [worst $requireds [expr { $side eq "max" ? "min" : "max" }]]
    if { $arrival eq "" } {
      continue
    }
    puts $ports [join [list $instance $port $direction [format %.1f $mean] [format %.1f $arrival] \
      [expr { $required eq "" ? "" : [format %.1f $required] }] [expr { $slack eq "" ? "" : [format %.1f $slack] }]] \t]
  }
  if { $worst_pin ne "" } {
    record cross_worst_ps $instance [format %.3f $worst_slack] [get_full_name $worst_pin]
    report_checks -path_delay $side -through $worst_pin -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $out/cross_[string map {/ _} $instance].rpt
  }
}
close $ports
record done 1
close $summary
