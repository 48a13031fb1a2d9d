# Macro origins on the routing tracks

# The router reaches a macro pin only where it lies on a track of its own
# layer. Horizontal pins (M4) need the origin's y on the M4 grid, vertical pins
# (M5) its x on the M5 grid; both grids start 12 nm from the die origin with a
# pitch of 48 nm. The origin moves down (left), or up (right) with "up", by
# less than one pitch.
proc pin_centres { master layer_name axis } {
  set centres {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] eq $layer_name } {
          lappend centres [expr { $axis eq "y" ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2 }]
        }
      }
    }
  }
  return $centres
}

proc on_track { master origin layer_name axis { direction down } } {
  set pitch [ord::microns_to_dbu 0.048]
  set offset [ord::microns_to_dbu 0.012]
  set centres [pin_centres $master $layer_name $axis]
  if { [llength $centres] == 0 } {
    return $origin
  }
  set shift [expr { ($origin + [lindex $centres 0] - $offset) % $pitch }]
  foreach centre $centres {
    if { ($origin - $shift + $centre - $offset) % $pitch != 0 } {
      error "[$master getName]: $layer_name pins are not on one $pitch-unit grid"
    }
  }
  if { $direction eq "up" && $shift > 0 } {
    return [expr { $origin - $shift + $pitch }]
  }
  return [expr { $origin - $shift }]
}
