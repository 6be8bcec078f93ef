# Global-route length of every net on each layer, as the estimate of check_correlation sees it: the routed database
# is routed again globally with the flow's layer adjustments, and for each layer in turn the estimate is taken with
# a capacitance of 1 on that layer alone, so that each net's wire capacitance reads its length there.
# usage: CHECK_DB=DB CHECK_TABLE=OUT.tsv CHECK_LAYERS="M2 M3 ..." openroad -exit scripts/rc_fit_lengths.tcl

source scripts/check_open.tcl
set table $::env(CHECK_TABLE)
set layers $::env(CHECK_LAYERS)

check_guard {
  check_constraints
  source $::tech(layer_rc)
  set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)
  check_flow_adjustments
  global_route -allow_congestion
}

# the signal and clock nets with a driver
set names {}
foreach net [$check_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend names [$net getName]
}

# one estimate for each layer, with unit capacitance there and a negligible one elsewhere
set all_layers {M1 M2 M3 M4 M5 M6 M7}
set columns {}
check_guard {
  foreach layer $layers {
    foreach other $all_layers {
      set_layer_rc -layer $other -resistance 1e-6 -capacitance [expr {$other eq $layer ? 1.0 : 1e-9}]
    }
    estimate_parasitics -global_routing
    set scene [sta::cmd_scene]
    set column {}
    foreach name $names {
      set net [sta::find_net $name]
      if {$net eq "NULL" || $net eq ""} {
        lappend column nan
      } else {
        lappend column [sta::Net_wire_capacitance $net $scene max]
      }
    }
    lappend columns $column
    check_say "estimated with unit capacitance on $layer"
  }
}

# write net and one raw wire capacitance per layer (in farads for a unit of capacitance per micron; the reader converts)
set handle [open $table w]
puts $handle "net\t[join $layers \t]"
for {set i 0} {$i < [llength $names]} {incr i} {
  set row [list [lindex $names $i]]
  foreach column $columns {
    lappend row [lindex $column $i]
  }
  puts $handle [join $row "\t"]
}
close $handle
check_say "PASS wrote $table for [llength $names] nets"
