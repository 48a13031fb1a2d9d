# Every supply pin on its net and every supply net joined to the grid

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  error "$open_pins supply pins are unconnected"
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName]
  }
}
