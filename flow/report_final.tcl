# Routed design: timing at SS and FF from extracted wires, and the figures of the run

set level $::env(LEVEL)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db 6_final.odb
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, so both corners get the same wires.
# The wires are read again after the constraints, whose loads would otherwise
# be timed without them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef final.spef
read_spef -corner slow final.spef
read_spef -corner fast final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow final.spef
read_spef -corner fast final.spef

report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > reports/final_hold.rpt
report_clock_skew -corner slow > reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/final_electrical.rpt

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set hold_tns [sta::total_negative_slack -min -corner fast]

# Cells and area without fill, decap and taps
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    incr cells
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set die [$block getDieArea]
set die_area [expr { [ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] }]

# Router markers, from the detailed router's last report
set markers 0
if { [file exists reports/5_route_drc.rpt] } {
  set channel [open reports/5_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr markers
    }
  }
  close $channel
}

set summary [open reports/final_summary.txt w]
puts $summary [format "level %s\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f\ncells %d\ncell_area_um2 %.1f\ndie_area_um2 %.1f\nrouter_markers %d" \
  $level $setup_wns $setup_tns $hold_wns $hold_tns $cells $area $die_area $markers]
close $summary
puts [format "Routed %s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d cells, %.1f um2, %d router markers" \
  $level $setup_wns $setup_tns $hold_wns $cells $area $markers]
