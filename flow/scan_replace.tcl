# Scan flop replacement after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  error "no scan_en port"
}
set enable [$enable_port getNet]
if { $enable eq "NULL" } {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Synchronizer first stages stay off the chains. The asynchronous reset
# synchronizers have no scan twin and are never matched below.
set excluded {}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  set excluded $::env(SCAN_EXCLUDE)
}

# The database escapes the brackets of a name (stage\[0\]), and a glob takes
# brackets for a set, so both are read literally here.
proc excluded_flop { name patterns } {
  set plain [string map {\\ ""} $name]
  foreach pattern $patterns {
    if { [string match [string map {[ \\[ ] \\]} $pattern] $plain] } {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [excluded_flop $name $excluded] } {
    incr kept
    continue
  }

  # The scan flop has more pins, so it replaces the flop under the same name
  # rather than by swapping masters. SI stays open until stitching.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setOrient $orient
  $scan setOrigin {*}$origin
  $scan setPlacementStatus $status
  dict for { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

puts "Scan replacement: $swapped flops swapped, $kept kept out of the chains"
if { $swapped == 0 } {
  error "no flop was replaced by a scan flop"
}
if { [llength $excluded] > 0 && $kept == 0 } {
  error "no flop matches the scan exclusions $excluded"
}
