# Timing model of one corner

# Read one corner only, because with several loaded a model takes the slow corner's clock-to-output.
set corner $::env(FLOW_MODEL_CORNER)
set flow_corners [list $corner [string toupper $corner]]
source $::env(FLOW_LIB)/open.tcl
set out $::env(FLOW_OUT)
set views $out/views
set top $block(top)

# read the final layout and the constraints without drivers
read_db $out/final.odb
set ::clock_tree_built 1
set ::flow_views 1
flow_read_sdc $::env(FLOW_SDC)

# Clear the output loads. The model's tables add the integrating block's load to the delays as timed here, so a
# load left in place would count twice.
set_load 0 [all_outputs]
read_spef $views/${top}_$corner.spef

# write the model
set library $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library

# Add the earliest clock-to-output beside the latest, which is all that write_timing_model keeps. The timer takes
# the later of two arcs for max and the earlier for min. OpenSTA merges arcs that differ only in their tables, so
# the copy carries an sdf_cond of its own. Both arrivals are measured as the writer does, without derates.
unset_timing_derate
sta::find_requireds
set clock_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_port [get_name $clock] [get_full_name $source]
  }
}
set arrival {}
foreach port [all_outputs] {
  foreach vertex [[sta::get_port_pin $port] vertices] {
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[string match "* input *" $tag] || ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> clock edge]} {
            continue
          }
          if {![dict exists $clock_port $clock]} continue
          set launch [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
          set time [sta::time_sta_ui [expr {[$path arrival] - $launch}]]
          set edge [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
          set key [list [get_full_name $port] [dict get $clock_port $clock] $edge $rf $side]
          if {[dict exists $arrival $key]} {
            set time [tcl::mathfunc::$side $time [dict get $arrival $key]]
          }
          dict set arrival $key $time
        }
        $paths finish
      }
    }
  }
}

# copy each clock-to-output arc with its delays lowered by the spread between latest and earliest arrival
set channel [open $library]
set lines [split [read $channel] "\n"]
close $channel
set edited {}
set pin ""
set group {}
set depth 0
set added 0
foreach line $lines {
  if {![llength $group]} {
    regexp {^\s*pin\("(.*)"\)\s*\{} $line -> pin
    if {![regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend edited $line
      continue
    }
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue
  lappend edited {*}$group
  set text [join $group "\n"]
  set group {}
  if {![regexp {related_pin\s*:\s*"([^"]+)"} $text -> related]
      || ![regexp {timing_type\s*:\s*(rising_edge|falling_edge)} $text -> edge]} continue
  set spread {}
  foreach rf {rise fall} {
    foreach side {max min} {
      if {![dict exists $arrival [list $pin $related $edge $rf $side]]} {
        error "flow: no $side $rf arrival at $pin from $related"
      }
    }
    set latest [dict get $arrival [list $pin $related $edge $rf max]]
    dict set spread $rf [expr {$latest - [dict get $arrival [list $pin $related $edge $rf min]]}]
  }
  if {[dict get $spread rise] < 0.001 && [dict get $spread fall] < 0.001} continue
  set table ""
  foreach copy [split $text "\n"] {
    if {[regexp {^(\s*)timing\(\)} $copy -> indent]} {
      lappend edited $copy "$indent  sdf_cond : \"earliest\";"
      continue
    }
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $copy -> table
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $copy -> head values tail]} {
      set lower [dict get $spread [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
      set copy $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $lower}]}] ","]$tail
    }
    lappend edited $copy
  }
  incr added
}
set channel [open $library w]
puts -nonewline $channel [join $edited "\n"]
close $channel
flow_step "views: wrote [file tail $library] with $added earliest clock-to-output arcs"
