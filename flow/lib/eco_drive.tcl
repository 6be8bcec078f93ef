# Drive plan over the paths that the correlation check reads, for the ECO
#
# The correlation of the global-route estimate with extraction is judged on the worst setup paths at the slow corner
# (one path an endpoint). The drive plan at placement and after the tree reaches only as far as its slack window, so
# when the block meets timing with room to spare those paths reach further than the plan. In the ECO the plan's
# window is therefore widened to the slack of the last of those paths, plus a cushion for what the ECO moves. A
# driver that has no stronger variant of its function and threshold voltage, and still drives more wire than its
# drive allows, gets a buffer right after it: the weak cell then drives a short wire, and a buffer sized to the
# wire drives the rest.
#   flow_eco_population_slack COUNT CORNER: slack (ps) of the COUNT-th worst setup endpoint at CORNER
#   flow_eco_drive_buffers STAGE SLACK WIRE: buffer such drivers under SLACK (ps), WIRE (fF) of wire a unit of drive

proc flow_eco_population_slack {count corner} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend slacks [get_property $path_end slack]
  }
  if {[llength $slacks] < $count} {
    error "flow: only [llength $slacks] setup endpoints found at $corner, not $count"
  }
  return [lindex [lsort -real $slacks] [expr {$count - 1}]]
}

# the weakest buffer of a threshold voltage (the name's suffix, such as _ASAP7_75t_L) with at least the given drive,
# else the strongest
proc flow_eco_buffer_cell {suffix need} {
  set best {}
  set best_drive 0
  set strongest {}
  set strongest_drive 0
  foreach cell [get_lib_cells -quiet */BUFx*$suffix] {
    set name [get_name $cell]
    set parts [flow_drive_parts $name]
    if {![llength $parts] || [lindex $parts 0] ne "BUF" || [lindex $parts 2] ni [list $suffix f$suffix]} continue
    if {[get_property $cell dont_use]} continue
    set drive [lindex $parts 1]
    if {$drive >= $need && ($best eq "" || $drive < $best_drive)} {
      set best $name
      set best_drive $drive
    }
    if {$drive > $strongest_drive} {
      set strongest $name
      set strongest_drive $drive
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

proc flow_eco_drive_buffers {stage slack_limit wire_per_drive} {
  set scene [sta::cmd_scene]
  set db_block [ord::get_db_block]
  set micron [$db_block getDbUnitsPerMicron]
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set parts [flow_drive_parts $master]
    if {![llength $parts]} continue
    # registers, clock gates, ties and the clock tree keep their cells; buffers are sized, not buffered
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|BUF|HB)} $master] || [regexp {^clk} [get_name $inst]]} continue
    lassign $parts base drive rest
    # only a cell that is already its function's strongest
    if {[flow_drive_upsize $master [expr {$drive + 0.01}]] ne ""} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack >= $slack_limit} continue
      set wire [expr {1e15 * [sta::Net_wire_capacitance $net $scene max]}]
      set need [expr {$wire / $wire_per_drive}]
      if {$need <= $drive} continue
      lappend candidates [list [get_name $inst] [get_full_name $pin] [get_full_name $net] $master $need $wire]
    }
  }
  set count 0
  foreach item $candidates {
    lassign $item name pin_name net_name master need wire
    set suffix [lindex [flow_drive_parts $master] 2]
    regsub {^f} $suffix {} suffix
    set buffer [flow_eco_buffer_cell $suffix $need]
    if {$buffer eq ""} {
      error "flow: no buffer of $suffix for $name"
    }
    set iterm [[$db_block findInst $name] findITerm [lindex [split $pin_name /] end]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "flow: no location for $pin_name"
    }
    incr count
    insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net [get_nets $net_name] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_drive_$count -net_name eco_drive_net_$count
    flow_step [format "%s drive buffer: %s (%s) drives %.1f fF, %s after it" $stage $name $master $wire $buffer]
  }
  flow_step [format "%s drive plan: %d drivers under %.0f ps without a stronger variant buffered" \
    $stage $count $slack_limit]
  return $count
}
