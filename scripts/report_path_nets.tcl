# One path, point by point and net by net, under the parasitics that check_open.tcl gives (CHECK_ESTIMATE or
# CHECK_SPEF), to find where an estimate and the extraction part.
# usage: CHECK_DB=DB CHECK_FROM=PIN_OR_PORT CHECK_TO=PIN [CHECK_SPEF=F | CHECK_ESTIMATE=global_route] openroad ...

source scripts/check_open.tcl
check_guard {
  check_constraints
  check_parasitics
}
check_say "parasitics: $check_parasitics"

# whether a net has routed wires (its lengths by layer come from the DEF, by the caller)
proc net_layers {name} {
  set net [$::check_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return "unrouted"
  }
  return "routed"
}

check_guard {
  set from [sta::find_pin $::env(CHECK_FROM)]
  if {$from eq "NULL" || $from eq ""} {
    set from [get_ports $::env(CHECK_FROM)]
  }
  set path_end [lindex [find_timing_paths -from $from -to [get_pins $::env(CHECK_TO)] -path_delay max] 0]
  if {$path_end eq ""} {
    error "no path"
  }
  # read the points at once: a path end lives only until the next timing query
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  set last ""
  foreach point $points {
    lassign $point name arrival
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    if {$last ne ""} {
      set delay [expr {$arrival - [lindex $last 1]}]
      if {[get_property $pin direction] eq "input"} {
        set net [get_full_name [get_nets -of_objects $pin]]
        check_say [format "net  %8.2f ps  %-60s %s" $delay $net [net_layers $net]]
      } else {
        check_say [format "cell %8.2f ps  %s" $delay $name]
      }
    }
    set last [list $name $arrival]
  }
  report_checks -from $from -to [get_pins $::env(CHECK_TO)] -path_delay max -fields {cap slew fanout input_pins} -digits 2 \
    -format full
}
