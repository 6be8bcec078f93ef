# Timing session of the own checks

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "check"}]

proc check_say {text} {
  puts "$::check_name: $text"
}

proc check_fail {text} {
  check_say "FAIL $text"
  exit 1
}

# any error in a session is a failure
proc check_guard {body} {
  if {[catch {uplevel 1 $body} message]} {
    puts [join [lrange [split $::errorInfo "\n"] 0 5] "\n"]
    check_fail "could not run: $message"
  }
}

foreach key {CHECK_DB FLOW_TECH} {
  if {![info exists ::env($key)]} {
    check_fail "$key is not set"
  }
}
set check_db $::env(CHECK_DB)
if {![file readable $check_db]} {
  check_fail "cannot read $check_db"
}
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set check_mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set check_sdc constraints/vlsu_$check_mode.sdc
if {![file readable $check_sdc]} {
  check_fail "no constraints for mode $check_mode ($check_sdc)"
}

check_guard {
  source $::env(FLOW_TECH)
  # the block's settings, among them the layer RC that the flow estimates with
  source [file join [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/vlsu"}] setup.tcl]
  source $tech(suppress)
  if {![info exists tech(libs,$check_corner)]} {
    error "no Liberty for corner $check_corner"
  }

  # read the database and the corner's Liberty
  read_db $check_db
  foreach lib $tech(libs,$check_corner) {
    read_liberty $lib
  }
  read_liberty $tech(macro_lib)
  set check_block [ord::get_db_block]
}

# count nets with routed wires
proc check_routed_nets {} {
  set wired 0
  foreach net [$::check_block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}

# Read the mode's constraints with the clocks propagated, whether or not a tree is built, because an ideal clock
# has no slew or insertion to measure. CHECK_IDEAL_CLOCKS=1 keeps them ideal, as the flow times a stage before
# its tree.
proc check_constraints {} {
  if {[info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS) eq "1"} {
    read_sdc $::check_sdc
    return
  }
  set ::clock_tree_built 1
  read_sdc $::check_sdc
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the shift mode's
  # scan_en is left free here. The gates then pass the clock through the same cells.
  if {$::check_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Take the layer adjustments from the flow's global-route script, so that the estimate sees the same capacity.
proc check_flow_adjustments {} {
  set folder [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]
  set script $folder/global_route.tcl
  if {![file readable $script]} {
    error "cannot read $script for its layer adjustments"
  }
  set text [read [open $script]]
  set lines [regexp -all -inline -line {^\s*set_global_routing_layer_adjustment .*$} $text]
  if {![llength $lines]} {
    error "no layer adjustment in $script"
  }
  foreach line $lines {
    eval [string map [list {$tech(} {$::tech(}] $line]
  }
}

# Parasitics: the given SPEF, else a placement estimate on an unrouted database. A routed database without its
# SPEF fails, so that an estimate is never reported as the layout's figure. CHECK_ESTIMATE=global_route asks for a
# fresh global route and its estimate instead, with the layer RC of CHECK_LAYER_RC if given.
proc check_parasitics {} {
  set layer_rc $::tech(layer_rc)
  if {[info exists ::env(CHECK_LAYER_RC)] && $::env(CHECK_LAYER_RC) ne ""} {
    set layer_rc $::env(CHECK_LAYER_RC)
  }
  if {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "global_route"} {
    source $layer_rc
    set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)
    check_flow_adjustments
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set ::check_parasitics "global-route estimate ([file tail $layer_rc])"
  } elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
      error "cannot read SPEF $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set ::check_parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
  } elseif {[check_routed_nets] > 0} {
    error "[check_routed_nets] nets are routed, but no SPEF was given"
  } else {
    source $layer_rc
    estimate_parasitics -placement
    set ::check_parasitics "placement estimate"
  }
  return $::check_parasitics
}

# label a pin by the kind of its cell
proc check_pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeregfile* $master]} {
    return macro
  }
  if {[get_property $pin is_register_clock]} {
    return flop
  }
  switch -glob $master {
    ICG* { return gate }
    BUF* - HB* { return buffer }
    INV* - CKINV* { return inverter }
  }
  return other
}

# Trace the clock network from the clock sources through buffers, inverters, gates and other logic, down to the
# clock pins of flops and macros.
proc check_clock_pins {} {
  set found {}
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend found $source
      lappend frontier $source
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      if {[get_property $driver is_port]} {
        set nets [get_nets [get_full_name $driver]]
      } else {
        set nets [get_nets -quiet -of_objects $driver]
      }
      foreach net $nets {
        if {$net eq "NULL"} continue
        set key [get_full_name $net]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          lappend found $load
          set cell [get_cells -of_objects $load]
          if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|fakeregfile)} [get_property $cell ref_name]]} continue
          foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            lappend found $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
