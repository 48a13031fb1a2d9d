# Before the clock tree

# The platform's clock wires are estimated at 51 ohm/um, while the tree is
# routed on M5 and above, so the tree is sized and timed with M5's values.
set_wire_rc -clock -layer M5

# Memory clock pins come off the tree builder's macro tree, which clocks them
# well ahead of the registers, and go onto a leaf of the register tree once it
# is built. Hardened partitions and the PLL stay on the tree, which balances a
# partition by the latency of its timing view.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || ![$iterm isClocked] } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] memory clock pins held off the tree"

# Partition clock pins: replace the placement's pre-tree latency with the skew
# that the tree is to build in (CTS_PIN_LATENCY, pattern and latency pairs)
if { [info exists ::env(CTS_PIN_LATENCY)] } {
  foreach { pattern latency } $::env(CTS_PIN_LATENCY) {
    set pins [get_pins $pattern]
    unset_clock_latency $pins
    if { $latency != 0 } {
      set_clock_latency $latency $pins
    }
    puts "Clock tree: latency $latency ps on [llength $pins] pins $pattern"
  }
}

# The level's own clock trunks, built ahead of the tree
if { [info exists ::env(CLOCK_TRUNK_TCL)] } {
  source $::env(CLOCK_TRUNK_TCL)
}
