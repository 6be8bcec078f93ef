# Stage delays, net by net, along the paths of the correlation table, under the parasitics that check_open.tcl
# gives (CHECK_ESTIMATE=global_route or CHECK_SPEF). Each row is one driver pin on one path: the delay from the
# driving cell's input (or the launching clock pin) to the next cell's input, so that the driver's delay, which
# follows its load, counts with its net.
# usage: CHECK_DB=DB CHECK_TABLE=correlation_paths.tsv CHECK_STAGES=OUT.tsv [CHECK_ESTIMATE=global_route |
#        CHECK_SPEF=F] openroad -exit scripts/correlation_nets.tcl

source scripts/check_open.tcl
source scripts/check_correlation_paths.tcl
check_guard {
  check_constraints
  check_parasitics
}
check_say "parasitics: $check_parasitics"

check_guard {
  set handle [open $::env(CHECK_TABLE)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set out [open $::env(CHECK_STAGES) w]
  puts $out [join {path endpoint driver net master loads wire_ff delay_ps} "\t"]
  set index 0
  set rows 0
  foreach line $lines {
    if {[llength [split $line "\t"]] != 4} {
      error "unparsed line in $::env(CHECK_TABLE): $line"
    }
    lassign [split $line "\t"] slack start end estimate
    set path_end [lindex [find_timing_paths {*}[path_options $start $end] -path_delay max] 0]
    if {$path_end eq ""} {
      error "no path from $start to $end"
    }
    # read the points at once: a path end lives only until the next timing query
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    # the launching clock pin's arrival, where the path starts at a register
    set launch [lindex $points 0 1]
    set pin [sta::find_pin $start]
    if {$pin ne "NULL" && $pin ne ""} {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
      if {[llength $clock_pin] == 1} {
        set launch [get_property $clock_pin arrival_max_rise]
      }
    }
    set before $launch
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      lassign [lindex $points $i] name arrival
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # an input port drives the first net
        set master port
        set net [get_nets -quiet $name]
      } elseif {[get_property $pin direction] eq "output"} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set net [get_nets -of_objects $pin]
      } else {
        set before $arrival
        continue
      }
      set next [lindex $points [expr {$i + 1}] 1]
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      set loads [expr {$loads + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
      set wire [expr {1e15 * [sta::Net_wire_capacitance $net [sta::cmd_scene] max]}]
      puts $out [join [list $index $end $name [get_full_name $net] $master $loads [format %.3f $wire] \
        [format %.3f [expr {$next - $before}]]] "\t"]
      incr rows
      set before $arrival
    }
    incr index
  }
  close $out
}
check_say "$rows stages on $index paths written to $::env(CHECK_STAGES)"
