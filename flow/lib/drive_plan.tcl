# Drive plan of near-critical nets
#
# A stage's delay error is its driver's resistance times the error of the wire capacitance that the estimate gives
# its net, and that error grows with the wire. On near-critical paths each driver is therefore given a drive in
# proportion to its wire: a cell of drive D (x1, x2 ...) drives at most D times a set wire capacitance, or is sized
# up to the weakest variant of the same function and threshold voltage that does (or to its strongest, if none does).
#   flow_drive_plan STAGE SLACK WIRE: drivers whose worst setup slack is under SLACK (ps), with WIRE (fF) of wire
#   allowed for each unit of drive, under the current parasitics.

# the parts of a standard cell's name: base, drive and the rest, or {} for a name without a drive
proc flow_drive_parts {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(?:p([0-9]+))?(f?)(_.*)$} $name -> base fraction whole part fast rest]} {
    return {}
  }
  if {$fraction ne ""} {
    set drive [expr "0.$whole"]
  } elseif {$part ne ""} {
    set drive [expr "$whole.$part"]
  } else {
    set drive [expr {double($whole)}]
  }
  return [list $base $drive "$fast$rest"]
}

# the weakest variant of a master with at least the given drive, else its strongest if that is stronger than the
# master, else {}
proc flow_drive_upsize {master need} {
  set parts [flow_drive_parts $master]
  if {![llength $parts]} {
    return {}
  }
  lassign $parts base drive rest
  set best {}
  set best_drive 0
  set strongest {}
  set strongest_drive $drive
  foreach cell [get_lib_cells -quiet */${base}x*] {
    set name [get_name $cell]
    set other [flow_drive_parts $name]
    if {![llength $other] || [lindex $other 0] ne $base || [lindex $other 2] ne $rest} continue
    if {[get_property $cell dont_use]} continue
    set other_drive [lindex $other 1]
    if {$other_drive >= $need && ($best eq "" || $other_drive < $best_drive)} {
      set best $name
      set best_drive $other_drive
    }
    if {$other_drive > $strongest_drive} {
      set strongest $name
      set strongest_drive $other_drive
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

proc flow_drive_plan {stage slack_limit wire_per_drive} {
  set scene [sta::cmd_scene]
  set sized 0
  set left 0
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set parts [flow_drive_parts $master]
    if {![llength $parts]} continue
    # registers, clock gates, ties and the clock tree keep their cells
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} $master] || [regexp {^clk} [get_name $inst]]} continue
    set drive [lindex $parts 1]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack >= $slack_limit} continue
      set wire [expr {1e15 * [sta::Net_wire_capacitance $net $scene max]}]
      set need [expr {$wire / $wire_per_drive}]
      if {$need <= $drive} continue
      lappend candidates [list $inst $master $need]
    }
  }
  foreach item $candidates {
    lassign $item inst master need
    set stronger [flow_drive_upsize $master $need]
    if {$stronger eq ""} {
      incr left
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
    incr sized
  }
  flow_step [format "%s drive plan: %d drivers under %.0f ps sized up to %.1f fF of wire a unit of drive, %d without a stronger variant" \
    $stage $sized $slack_limit $wire_per_drive $left]
  return $sized
}
