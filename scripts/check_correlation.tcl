# Path delay from global-route estimates against extraction

source scripts/check_open.tcl
set table $::env(CHECK_TABLE)
set step $::env(CHECK_STEP)
set count [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 200}]
set limit 5.0

source scripts/check_correlation_paths.tcl

# Arrival at the start point and at the endpoint. Path ends live only until the next timing query, so this reads
# them before anything else is asked.
proc path_points {path_end} {
  set points [get_property $path_end points]
  return [list [get_full_name [get_property [lindex $points 0] pin]] [get_property [lindex $points 0] arrival] \
    [get_property [lindex $points end] arrival]]
}

# data path delay, from the launching clock pin, or the input port, to the endpoint
proc path_delay {start first last} {
  set launch $first
  set pin [sta::find_pin $start]
  if {$pin ne "NULL" && $pin ne ""} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
    if {[llength $clock_pin] == 1} {
      set launch [get_property $clock_pin arrival_max_rise]
    }
  }
  return [expr {$last - $launch}]
}

check_guard {
  check_constraints
  check_parasitics
}

# the worst setup paths under the estimate
if {$step eq "estimate"} {
  check_guard {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      lappend found [concat [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
        [path_points $path_end]]
    }
    set rows {}
    foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
      lassign $item slack end start first last
      lappend rows [list $slack $start $end [path_delay $start $first $last]]
    }
    if {[llength $rows] < $count} {
      error "only [llength $rows] paths found"
    }
    set handle [open $table w]
    foreach row $rows {
      puts $handle [join $row "\t"]
    }
    close $handle
  }
  check_say [format "%d worst setup paths under %s, slack %.1f to %.1f ps" \
    [llength $rows] $check_parasitics [lindex $rows 0 0] [lindex $rows end 0]]
  exit 0
}

# the same start and end points after extraction
check_guard {
  set handle [open $table]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $lines] != $count} {
    error "$table holds [llength $lines] paths, not $count"
  }
  set over {}
  set worst 0.0
  set sum 0.0
  set squares 0.0
  foreach line $lines {
    if {[llength [split $line "\t"]] != 4} {
      error "unparsed line in $table: $line"
    }
    lassign [split $line "\t"] slack start end estimate
    set path_end [lindex [find_timing_paths {*}[path_options $start $end] -path_delay max] 0]
    if {$path_end eq ""} {
      error "no path from $start to $end after extraction"
    }
    set extracted [path_delay {*}[path_points $path_end]]
    set error [expr {100.0 * ($estimate - $extracted) / $extracted}]
    set sum [expr {$sum + $error}]
    set squares [expr {$squares + $error * $error}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
    if {abs($error) > $limit} {
      lappend over [list $error $end $estimate $extracted]
    }
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  check_say [format "  over: %+.1f%% at %s, %.1f ps estimated, %.1f ps extracted" {*}$item]
}
set mean [expr {$sum / [llength $lines]}]
set spread [expr {sqrt(max(0.0, $squares / [llength $lines] - $mean * $mean))}]
set line [format "%d paths, estimate against extraction mean %+.2f%%, standard deviation %.2f%%, worst %+.2f%%, %d over %.0f%%" \
  [llength $lines] $mean $spread $worst [llength $over] $limit]
if {[llength $over]} {
  check_fail $line
}
check_say "PASS $line"
