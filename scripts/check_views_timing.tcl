# Port timing of the timing model against the flat netlist

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "check_views_timing"}]

proc say {text} {
  puts "$::check_name: $text"
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

foreach key {FLOW_TECH FLOW_BLOCK FLOW_LIB CHECK_SIDE CHECK_CORNER CHECK_VIEWS CHECK_SDC CHECK_MODEL CHECK_WORK} {
  if {![info exists ::env($key)]} {
    fail "$key is not set"
  }
}
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 2.0}]
file mkdir $work

# the SDC as whole commands, continuation lines joined
proc sdc_commands {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set commands {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands $line
  }
  return $commands
}

# Drop the driving cells and derates, because the model is written without both.
proc timed_commands {file} {
  set kept {}
  foreach command [sdc_commands $file] {
    if {[regexp {^(set_driving_cell|set_timing_derate|current_design)\s} $command]} continue
    lappend kept $command
  }
  return $kept
}

# An exception that ends on registers inside the block ends on the model's pins instead.
proc inner_targets_to_model {command} {
  set start [string first " -to \[" $command]
  if {$start < 0 || ![regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $command]} {
    return $command
  }
  set from [expr {$start + 5}]
  set end $from
  while {[set end [string first "\]" $command $end]] >= 0} {
    if {[info complete [string range $command $from $end]]} break
    incr end
  }
  if {$end < 0} {
    error "cannot read the -to list of '$command'"
  }
  if {![regexp {get_pins|get_cells|get_nets|all_registers} [string range $command $from $end]]} {
    return $command
  }
  set head [string range $command 0 [expr {$from - 1}]]
  return "$head\[get_cells {u_model}\][string range $command [expr {$end + 1}] end]"
}

# clock arrival of a rising edge at a pin, the latest or the earliest, in ps
proc clock_arrival {pin_name clock side} {
  set pin [sta::get_pin_error pin $pin_name]
  set found {}
  set tags {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lappend tags [$path tag]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^} [$path tag] -> path_clock] || $path_clock ne $clock} continue
      lappend found [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $found]} {
    error "no arrival of $clock at $pin_name among [join $tags {, }]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Port figures, in ps against the clock edge at the clock port: latest and earliest allowed arrival at each
# input (setup, hold) and latest and earliest arrival at each output (max, min), each by transition and clock.
proc port_figures {} {
  sta::find_requireds
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  foreach {ports kind} [list [all_inputs] input [all_outputs] output] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set pin [sta::get_port_pin $port]
      foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
          foreach side {max min} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
              set path [$paths next]
              if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock edge]} continue
              set clock_object [sta::find_clock $clock]
              if {$clock_object eq "NULL" || $clock_object eq ""} continue
              # The timer gives a required time of exactly 0 to an input that reaches no check, such as an unused
              # or a constant one, so that is no figure.
              if {$kind eq "input"} {
                set value [$path required]
                if {$value == 0.0 || abs($value) > 1e-3} continue
                set figure [expr {$side eq "max" ? "setup" : "hold"}]
                set worse [expr {$side eq "max" ? "min" : "max"}]
              } else {
                set value [expr {[$path arrival] - [$clock_object time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
                if {abs($value) > 1e-3} continue
                set figure $side
                set worse $side
              }
              set value [sta::time_sta_ui $value]
              set key [list $name $figure $rf $clock]
              if {[dict exists $figures $key]} {
                set value [tcl::mathfunc::$worse $value [dict get $figures $key]]
              }
              dict set figures $key $value
            }
            $paths finish
          }
        }
      }
    }
  }
  return $figures
}

proc write_figures {figures file} {
  set channel [open $file w]
  dict for {key value} $figures {
    puts $channel [join [concat $key [format %.3f $value]] "\t"]
  }
  close $channel
}

proc read_figures {file} {
  set figures {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      error "$file: cannot read line '$line'"
    }
    dict set figures [lrange $fields 0 3] [lindex $fields 4]
  }
  close $channel
  return $figures
}

if {[catch {
  if {$side eq "flat"} {
    # read the routed netlist with the corner's cells only
    set flow_corners [list $corner [string toupper $corner]]
    source $::env(FLOW_LIB)/open.tcl
    set top $block(top)
    say "$corner flat: $views/$top.v with ${top}_$corner.spef"
    read_verilog $views/$top.v
    link_design $top

    # read the constraints without drivers and derates, then the corner's parasitics
    set sdc $work/flat_$corner.sdc
    set channel [open $sdc w]
    puts $channel [join [timed_commands $::env(CHECK_SDC)] "\n"]
    close $channel
    flow_read_sdc $sdc
    read_spef $views/${top}_$corner.spef

    # Write the model's constraints, with each budget counted from the clock port instead of its reference
    # register. An exception that starts or passes inside the block is left out.
    sta::find_requireds
    set kept {}
    set dropped 0
    foreach command [timed_commands $::env(CHECK_SDC)] {
      if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $command \
             -> verb value options reference rest]} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
          error "no clock in '$command'"
        }
        # OpenSTA takes the reference register's late clock arrival for -max and its early one for -min, for
        # outputs too.
        set range [expr {[string match *-min* $options] ? "min" : "max"}]
        set latency [clock_arrival $reference $clock $range]
        set value [expr {$verb eq "set_input_delay" ? $value + $latency : $value - $latency}]
        set command [format "%s %.4f %s%s" $verb $value $options $rest]
      }
      set command [inner_targets_to_model $command]
      if {[regexp {get_pins|get_cells|get_nets|all_registers} [string map {"get_cells {u_model}" ""} $command]]} {
        incr dropped
        continue
      }
      lappend kept $command
    }
    set channel [open $work/model_$corner.sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    say "$corner flat: model constraints with [llength $kept] commands, $dropped that start or pass inside left out"

    set figures [port_figures]
    write_figures $figures $work/flat_$corner.tsv
    say "$corner flat: [dict size $figures] port figures"
  } elseif {$side eq "model"} {
    # read the abstract and the model in a wrapper with the block's ports
    source $::env(FLOW_TECH)
    source $::env(FLOW_BLOCK)/setup.tcl
    source $tech(suppress)
    set top $block(top)
    set model $::env(CHECK_MODEL)
    say "$corner model: $model"
    read_lef $tech(tech_lef)
    read_lef $views/$top.lef
    read_liberty $model

    # declare the wrapper's ports as the netlist does
    set channel [open $views/$top.v]
    set netlist [read $channel]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $netlist]
    if {![llength $declarations]} {
      error "no port declarations in $views/$top.v"
    }
    set names [lmap declaration $declarations {string trim [lindex $declaration end] ";"}]
    set wrapper $work/${top}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
      puts $channel "  [string trim $declaration]"
    }
    puts $channel "  $top u_model ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_wrapper

    read_sdc $work/model_$corner.sdc
    set figures [port_figures]
    write_figures $figures $work/model_$corner.tsv
    set flat [read_figures $work/flat_$corner.tsv]

    # compare every figure of either side
    set missing {}
    set over {}
    set worst {}
    set ports {}
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
      lassign $key port figure rf clock
      dict set ports $port 1
      if {![dict exists $flat $key] || ![dict exists $figures $key]} {
        lappend missing "[join $key /] only in [expr {[dict exists $flat $key] ? "flat" : "model"}]"
        continue
      }
      set difference [expr {[dict get $figures $key] - [dict get $flat $key]}]
      if {![dict exists $worst $figure] || abs($difference) > abs([lindex [dict get $worst $figure] 0])} {
        dict set worst $figure [list $difference [join $key /]]
      }
      if {abs($difference) > $limit} {
        lappend over [list $difference [join $key /] [dict get $flat $key] [dict get $figures $key]]
      }
    }
    foreach figure {setup hold max min} {
      if {![dict exists $worst $figure]} {
        lappend missing "no $figure figure at any port"
        continue
      }
      lassign [dict get $worst $figure] difference key
      say [format "%s %-5s worst difference %8.2f ps at %s" $corner $figure $difference $key]
    }
    set ranked [lsort -real -decreasing -index 0 [lmap item $over {linsert $item 0 [expr {abs([lindex $item 0])}]}]]
    foreach item [lrange $ranked 0 9] {
      say [format "  over: %8.2f ps at %s (flat %.2f, model %.2f)" {*}[lrange $item 1 end]]
    }
    foreach item [lrange $missing 0 9] {
      say "  missing: $item"
    }
    set all_worst [lindex [lsort -real -decreasing [lmap item [dict values $worst] {expr {abs([lindex $item 0])}}]] 0]
    set line [format "%s: %d ports, %d figures, worst difference %.2f ps, %d over %.1f ps, %d on one side only" \
      $corner [dict size $ports] [dict size $flat] $all_worst [llength $over] $limit [llength $missing]]
    if {[llength $over] || [llength $missing]} {
      fail $line
    }
    say "PASS $line"
  } else {
    error "CHECK_SIDE must be flat or model"
  }
} message]} {
  puts [join [lrange [split $::errorInfo "\n"] 0 5] "\n"]
  fail "$corner $side could not run: $message"
}
