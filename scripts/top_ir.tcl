# Static IR drop of one top rail, with the partitions' current at their straps

proc read_table { path } {
  if { ![file readable $path] } { error "cannot read $path" }
  set file [open $path]
  set rows {}
  while { [gets $file line] >= 0 } {
    if { $line ne "" } { lappend rows [split $line "\t"] }
  }
  close $file
  return $rows
}

proc place_box { inst master_width master_height x0 y0 x1 y1 } {
  set origin [$inst getBBox]
  set left [$origin xMin]
  set bottom [$origin yMin]
  switch [$inst getOrient] {
    R0 { set box [list $x0 $y0 $x1 $y1] }
    MX { set box [list $x0 [expr {$master_height - $y1}] $x1 [expr {$master_height - $y0}]] }
    MY { set box [list [expr {$master_width - $x1}] $y0 [expr {$master_width - $x0}] $y1] }
    R180 {
      set box [list [expr {$master_width - $x1}] [expr {$master_height - $y1}] \
        [expr {$master_width - $x0}] [expr {$master_height - $y0}]]
    }
    default { error "[$inst getName] is placed [$inst getOrient], which the strap transform does not cover" }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
}

if { [catch {
  set net_name $::env(TOP_IR_NET)
  set mode $::env(TOP_IR_MODE)
  set inputs $::env(TOP_IR_INPUTS)
  set out $::env(TOP_IR_OUT)
  set supply $::env(TOP_IR_SUPPLY)
  if { $mode ni {point cut spread} } { error "TOP_IR_MODE is $mode, expected point, cut or spread" }

  # Layout
  foreach lef $::env(TOP_IR_LEFS) { read_lef $lef }
  read_def $::env(TOP_IR_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if { $net eq "NULL" || $net eq "" } { error "no net $net_name in $::env(TOP_IR_DEF)" }

  # Sheet and via resistance as the sign-off takes them
  foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }

  foreach other [$block getNets] {
    switch [$other getSigType] {
      POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
      GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
  }

  # Top cells
  set watts [dict create]
  foreach row [read_table $inputs/power.tsv] { dict set watts [lindex $row 0] [lindex $row 1] }
  set scene [sta::cmd_scene]
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [dict exists $watts $name] } {
      psm::set_inst_power $inst $scene [dict get $watts $name]
      incr matched
    }
  }
  if { $matched != [dict size $watts] } {
    error "[expr {[dict size $watts] - $matched}] of [dict size $watts] powered instances are not in the layout"
  }
  puts "top ir: $matched top cells powered"

  # Partition copies
  set partition_power [dict create]
  foreach row [read_table $inputs/partitions.tsv] { dict set partition_power [lindex $row 0] [lindex $row 1] }
  set straps [read_table $inputs/straps.tsv]
  set strap_nets [dict create]
  foreach row $straps { dict set strap_nets [lindex $row 0] [lindex $row 1] 1 }
  set m6_wire ""
  set copies 0
  set loads 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if { ![dict exists $partition_power $master_name] } { continue }
    set power [dict get $partition_power $master_name]
    incr copies
    if { $mode ne "spread" } {
      psm::set_inst_power $inst $scene $power
      continue
    }

    # Each strap becomes a wire of the net, with a load over each piece
    if { ![dict exists $strap_nets $master_name] } { error "no straps listed for $master_name" }
    if { ![dict exists $strap_nets $master_name $net_name] } { continue }
    set strap_index 0
    foreach row $straps {
      lassign $row strap_master strap_net layer_name x0 y0 x1 y1 pieces step load_name share
      if { $strap_master ne $master_name || $strap_net ne $net_name } { continue }
      set layer [$tech findLayer $layer_name]
      set load_master [[ord::get_db] findMaster $load_name]
      if { $load_master eq "NULL" || $load_master eq "" } { error "no load cell $load_name" }
      if { $m6_wire eq "" } { set m6_wire [odb::dbSWire_create $net ROUTED] }
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      lassign [place_box $inst [$master getWidth] [$master getHeight] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] \
        left bottom right top
      odb::dbSBox_create $m6_wire $layer $left $bottom $right $top STRIPE
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set load [odb::dbInst_create $block $load_master "[$inst getName].load_${net_name}_${strap_index}_$piece"]
        if { $horizontal } {
          $load setLocation [expr {$left + round($piece * $step * $dbu)}] $bottom
        } else {
          $load setLocation $left [expr {$bottom + round($piece * $step * $dbu)}]
        }
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect $net
        psm::set_inst_power $load $scene [expr {$power * $share}]
        incr loads
      }
      incr strap_index
    }
  }
  if { $copies == 0 } { error "no partition copy in the layout" }
  puts "top ir: $copies partition copies ($mode), $loads loads on $net_name"

  # Block pins become plain wires, and the bump feed points the only sources
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  # A feed point is a square as wide as the strap under it, kept on the strap
  set straps_by_layer [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } { continue }
      dict lappend straps_by_layer [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
    $port setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $port]
  set feeds 0
  foreach row [read_table $inputs/sources.tsv] {
    lassign $row source_net layer_name x y
    if { $source_net ne $net_name } { continue }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set strap ""
    set area 0
    if { [dict exists $straps_by_layer $layer_name] } {
      foreach box [dict get $straps_by_layer $layer_name] {
        lassign $box left bottom right top
        if { $px >= $left && $px <= $right && $py >= $bottom && $py <= $top
             && ($right - $left) * ($top - $bottom) > $area } {
          set strap $box
          set area [expr {($right - $left) * ($top - $bottom)}]
        }
      }
    }
    if { $strap eq "" } { error "feed point $layer_name $x $y is on no $net_name wire" }
    lassign $strap left bottom right top
    set size [expr {min($right - $left, $top - $bottom)}]
    set x0 [expr {max($left, min($px - $size / 2, $right - $size))}]
    set y0 [expr {max($bottom, min($py - $size / 2, $top - $size))}]
    odb::dbBox_create $pin [$tech findLayer $layer_name] $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}]
    incr feeds
  }
  if { $feeds == 0 } { error "no feed points for $net_name" }
  $pin setPlacementStatus FIRM
  puts "top ir: $feeds feed points on $net_name"

  # Solve
  set em_options {}
  if { [info exists ::env(TOP_IR_CURRENTS)] && $::env(TOP_IR_CURRENTS) } {
    set em_options [list -enable_em -em_outfile $out/$net_name.current.csv]
  }
  file delete -force $out/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv {*}$em_options
  if { ![file exists $out/$net_name.voltage.csv] } { error "no voltages written for $net_name" }
} message] } {
  puts "TOP IR ERROR: $message"
  exit 1
}
puts "TOP IR SOLVED $net_name"
