# Netlist and pin directions of a placed level, read back from its DEF

source $::env(PROJECT_DIR)/flow/read_layout.tcl

set settings [read_settings $::env(SETTINGS)]
read_layout $settings $::env(DEF)
set block [ord::get_db_block]

# Pin directions of every master in use, for tracing the netlist
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}
set pins [open $::env(PINS) w]
dict for { name master } $masters {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      puts $pins "$name [$mterm getName] [$mterm getIoType]"
    }
  }
}
close $pins

# Taps carry no signal
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
puts "Netlist of [$block getName]: [llength [$block getInsts]] instances, [dict size $masters] masters"
