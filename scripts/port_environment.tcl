# What the routed top puts on each partition pin at one corner: the load that
# each partition output drives (pins and wire, from the top's parasitics) and
# the slew that reaches each partition input. The top is read with the
# partitions as their timing views, as the PLL pin check reads it.

set out $::env(PORT_OUT)
suppress_msg 1212 1554
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design qrr_top
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

set channel [open $out.tmp w]
puts $channel [join {instance pin direction load_ff slew_rise_ps slew_fall_ps} \t]
set count 0
foreach instance $::env(PORT_PARTITIONS) {
  set pins [get_pins -quiet $instance/*]
  if { [llength $pins] == 0 } {
    error "partition copy $instance has no pins"
  }
  foreach pin $pins {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    if { $direction eq "output" } {
      sta::redirect_string_begin
      report_net -digits 3 [get_full_name $net]
      set text [sta::redirect_string_end]
      if { ![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high] } {
        error "no total capacitance for [get_full_name $pin]: $text"
      }
      set load [expr { $high eq "" ? $low : $high }]
      puts $channel [join [list $instance $name output $load "" ""] \t]
    } elseif { $direction eq "input" } {
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      puts $channel [join [list $instance $name input "" $rise $fall] \t]
    } else {
      continue
    }
    incr count
  }
}
close $channel
file rename -force $out.tmp $out
puts "port environment: $count partition pins written to $out"
