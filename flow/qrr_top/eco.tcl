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
