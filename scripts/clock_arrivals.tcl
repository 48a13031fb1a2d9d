# Clock arrival at each port register group, the partitions' clock pins and
# registers and the forwarded clock's port driver, on the routed top read
# flat with its partitions, at one corner

set corner $::env(CLOCK_CORNER)
suppress_msg 1212
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
# The partitions are read flat, as in flat timing, so that their own
# registers are measured: CLOCK_PARTITIONS gives "instance netlist
# parasitics" for each partition copy.
if { ![info exists ::env(CLOCK_PARTITIONS)] || ![llength $::env(CLOCK_PARTITIONS)] } {
  error "CLOCK_PARTITIONS names no partition copy"
}
set partitions $::env(CLOCK_PARTITIONS)
set netlists {}
foreach { instance netlist spef } $partitions {
  if { [lsearch -exact $netlists $netlist] < 0 } {
    read_verilog $netlist
    lappend netlists $netlist
  }
}
read_verilog $::env(CLOCK_NETLIST)
link_design qrr_top
# The top's parasitics first, so that each partition's joins the boundary nets
read_spef $::env(CLOCK_SPEF)
foreach { instance netlist spef } $partitions {
  read_spef -path $instance $spef
}
set ::clock_tree_built 1
read_sdc constraints/qrr_top_func.sdc
set_propagated_clock [all_clocks]

proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "no clocked pin in the group"
  }
  return [list [expr { $sum / $count }] $count]
}

set out [open $::env(CLOCK_OUT) w]
puts $out "group\tcorner\tpins\tarrival_ps"
# Port reset synchronizers 4 to 7 serve the seal streams
set groups {
  core_clk_out_driver {driver core_clk_out}
  ingress_slices {cells u_ingress_slice*}
  egress_slices {cells u_egress_slice*}
  ack_slice {cells u_ack_slice*}
  seal_reset_syncs {match {u_reset.g_port_reset*} {g_port_reset\\?\[[4-7]\\?\]}}
  all_top_registers {cells *}
}
foreach { instance netlist spef } $partitions {
  lappend groups ${instance}_pin [list pin $instance/clk]
  if { [string match u_lane* $instance] } {
    lappend groups ${instance}_seal_registers [list cells $instance/u_seal_re*]
  }
  lappend groups ${instance}_registers [list cells $instance/*]
}
foreach { name spec } $groups {
  lassign $spec kind pattern
  switch $kind {
    driver { set pins [get_pins -of_objects [get_nets $pattern] -filter "direction==output"] }
    pin {
      # A partition's clock pin is a pin of the hierarchy, which has no
      # arrival of its own: its net's first buffer inside stands for it.
      set pins [get_pins -of_objects [get_nets $pattern] -filter "direction==input"]
      if { [llength $pins] != 1 } {
        error "$pattern: [llength $pins] loads inside, one expected"
      }
    }
    cells { set pins [get_pins -of_objects [get_cells $pattern] -filter "name==CLK"] }
    match {
      set cells {}
      foreach cell [get_cells [lindex $spec 1]] {
        if { [regexp [lindex $spec 2] [get_full_name $cell]] } {
          lappend cells $cell
        }
      }
      set pins [get_pins -of_objects $cells -filter "name==CLK"]
    }
  }
  lassign [mean_arrival $pins] arrival count
  puts $out [format "%s\t%s\t%d\t%.1f" $name $corner $count $arrival]
}
close $out
