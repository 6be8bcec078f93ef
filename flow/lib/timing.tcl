# Timing reports at each corner

# write setup, hold, clock figures and area of a stage, and print its summary
proc flow_report_corners {stage} {
  set reports $::env(FLOW_OUT)/reports
  file mkdir $reports
  set file $reports/$stage.rpt
  set handle [open $file w]
  close $handle
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew >> $file
  report_design_area >> $file

  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner wns [sta::worst_slack -max -corner $corner]
    dict set figures $corner tns [sta::total_negative_slack -max -corner $corner]
    dict set figures $corner hold [sta::worst_slack -min -corner $corner]
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set line [format "%s slow wns %.1f tns %.1f hold %.1f, fast wns %.1f hold %.1f ps, cells %d area %.1f um2" $stage \
    [dict get $figures slow wns] [dict get $figures slow tns] [dict get $figures slow hold] \
    [dict get $figures fast wns] [dict get $figures fast hold] $cells $area]
  set handle [open $file a]
  puts $handle $line
  close $handle
  flow_step $line
}

# print insertion delay, spread and slew of the core clock at each corner
proc flow_report_clock {stage} {
  lassign [::clock_arrival::measure $::block(core_clock)] name pins means
  dict for {corner mean} $means {
    set low 1e9
    set high -1e9
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    flow_step [format "%s clock %s: mean insertion %.1f ps, registers %.1f to %.1f ps" \
      $stage $corner [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}]]
  }

  # worst slew at the pins of the clock nets over both corners
  set clock_pins {}
  foreach port $::block(clock_ports) {
    set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          lappend clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          if {![$iterm isInputSignal]} continue
          set master [[$iterm getInst] getMaster]
          if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
          if {[$master isBlock]} continue
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach name $clock_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  flow_step [format "%s clock: worst slew %.1f ps at %s, over %d clock pins" $stage $worst $worst_pin [llength $clock_pins]]
}

# Extract the routed wires and annotate every corner. The extraction must go through a SPEF, because
# extract_parasitics alone leaves the timer of a session with several corners without wire parasitics.
proc flow_extract {spef} {
  global tech flow_corners
  if {![info exists ::flow_extract_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::flow_extract_corner 1
  }
  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $flow_corners] {
    read_spef -corner $corner $spef
  }
  flow_step "extracted [file tail $spef]"
}

# Worst hold slack at the fast corner (or the one corner loaded) by endpoint class, and the count of endpoints under a margin:
#   scan    a scan input (SI) of a flop
#   macro   a pin of a macro (a block master)
#   output  an output port
#   port    a path from an input port to a register
#   other   register to register
proc flow_report_hold_classes {stage margin {corner fast}} {
  set worst [dict create scan {} macro {} output {} port {} other {}]
  set under [dict create scan 0 macro 0 output 0 port 0 other 0]
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set paths [find_timing_paths -path_delay min {*}$options -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin + 20.0}]]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    set end [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    set end_name [get_full_name $end]
    set inst NULL
    if {![get_property $end is_port]} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
    }
    if {[get_property $end is_port]} {
      set class output
    } elseif {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set class macro
    } elseif {[string match */SI $end_name]} {
      set class scan
    } elseif {[get_property $start is_port]} {
      set class port
    } else {
      set class other
    }
    set old [dict get $worst $class]
    if {$old eq "" || $slack < $old} {
      dict set worst $class $slack
    }
    if {$slack < $margin} {
      dict incr under $class
    }
  }
  set parts {}
  foreach class {scan port macro output other} {
    set value [dict get $worst $class]
    lappend parts [format "%s %s (%d under)" $class \
      [expr {$value eq "" ? [format "over %.0f" [expr {$margin + 20.0}]] : [format "%+.1f" $value]}] [dict get $under $class]]
  }
  flow_step [format "%s hold at %s by class, margin %.0f ps: %s" $stage [expr {$corner eq "" ? "FF" : $corner}] \
    $margin [join $parts ", "]]
}
