# Synthesis of one level with gatesyn; tools/flow.mk sets the environment

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports [file dirname $netlist]

# Libraries
# The first library sets the units, so LVT comes first and the macros last.
set_thread_count [setting SYNTH_THREADS 4]
read_liberty {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# Sources
set options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}[setting SYNTH_RTL]
set resets [setting SYNTH_RESETS]
if { $resets ne "" } {
  set_reset_inputs $resets
}

# Structure
# Registers keep their names and stay, even when constant or equal, so that
# the sign-off checks against the RTL can pair them.
set modules [setting SYNTH_KEEP_MODULES]
if { $modules ne "" } {
  set_keep_hierarchy -ports {*}$modules
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES]

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_cell_usage -flat > $reports/synth_cells_flat.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_netlist $netlist
