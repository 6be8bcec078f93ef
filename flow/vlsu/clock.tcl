# VLSU clock tree

set block(clock_root_buffer) BUFx16f_ASAP7_75t_L
set block(clock_buffers) {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set block(clock_layer) M5
set block(macro_gate) ICGx5_ASAP7_75t_L
set block(macro_branch_buffer) BUFx6f_ASAP7_75t_L
set block(clock_buffer_macro_top) BUFx12f_ASAP7_75t_L
set block(macro_lead_slow) 80.0
set block(macro_lead_fast) 45.0

# find the clock gates of the macro clock pins
set db_block [ord::get_db_block]
set core_net [[$db_block findBTerm clk] getNet]
set macro_gates {}
set macro_pins {}
set macro_pairs {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $block(macro)} continue
  set pair {}
  foreach pin {rclk wclk} {
    set gate ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $core_net} {
      error "flow: [$inst getName]/$pin is not driven by a clock gate on clk"
    }
    lappend macro_gates $gate
    lappend pair $gate
    dict set macro_pins [$gate getName] "[$inst getName]/$pin"
  }
  dict set macro_pairs [$inst getName] $pair
}
flow_step "clock: [llength $macro_gates] macro clock gates"

# Size the macro clock gates up, because an ICGx1 takes about 150 ps at SS to drive the 25 fF of a macro clock pin
# and breaks the clock slew limit.
set gate_master [[ord::get_db] findMaster $block(macro_gate)]
foreach gate $macro_gates {
  $gate swapMaster $gate_master
}

# Take the macro clock gates off the net while the tree is built, because the builder would balance them with the
# registers. They are hung on an earlier branch afterwards, so that the macros see the clock ahead of their
# inputs' launch and meet their 50 ps input hold.
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}

# build the tree on M5 wires with strong buffers, fed from the west-edge port over a buffered trunk
set_wire_rc -clock -layer $block(clock_layer)
clock_tree_synthesis -root_buf $block(clock_root_buffer) -buf_list $block(clock_buffers) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# place a clock buffer driving a new net
proc add_clock_buffer {master name x y} {
  set db_block [ord::get_db_block]
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $db_block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Buffer the trunk from the west-edge port to the root of the tree in two strong stages, one at the port and one
# halfway to the root, because the port's net alone would reach the root at over 140 ps of slew at SS.
set port_box [[lindex [$core_net getBTerms] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_x 0.0
set root_y 0.0
set roots [$core_net getITerms]
foreach iterm $roots {
  lassign [$iterm getAvgXY] found x y
  if {[ord::dbu_to_microns $x] > $root_x} {
    set root_x [ord::dbu_to_microns $x]
    set root_y [ord::dbu_to_microns $y]
  }
}
set trunk_port [add_clock_buffer $block(clock_root_buffer) clkbuf_trunk_port [expr {$port_x + 2.0}] $port_y]
set trunk_middle [add_clock_buffer $block(clock_root_buffer) clkbuf_trunk_middle [expr {($port_x + $root_x) / 2.0}] \
  [expr {($port_y + $root_y) / 2.0}]]
set trunk_net [[$trunk_middle findITerm Y] getNet]
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$trunk_port findITerm A] connect $core_net
[$trunk_middle findITerm A] connect [[$trunk_port findITerm Y] getNet]
flow_step [format "clock: trunk from the port at %.1f %.1f to the root at %.1f, %d roots" $port_x $port_y $root_x [llength $roots]]
estimate_parasitics -placement

# clk arrival at a pin in ps, as {corner value}
proc clock_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk]} {
    error "flow: clk does not reach $pin"
  }
  return [dict map {corner time} [dict get $times clk] {expr {$time * 1e12}}]
}

# mean clk arrival at the registers in ps, as {corner value}
proc register_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [dict map {corner time} $means {expr {$time * 1e12}}]
}

# list the nets of the clk tree above the gates, with their driver pin
proc tree_nets {root} {
  set nets [dict create [$root getName] [list $root [[lindex [$root getBTerms] 0] getName]]]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        dict set nets [$net getName] [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        # skip the builder's dummy loads, which drive nothing
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set best [expr {min($best, $distance)}]
  }
  return [ord::dbu_to_microns [expr {round($best)}]]
}

# Build the macro branch as a small tree of its own below the macro rows: one buffer at the centre, one over each
# half, and one between the two gates of each macro.
set core_box [$db_block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set macro_bottom 1e9
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq $block(macro)} {
    set macro_bottom [expr {min($macro_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set branch_y [expr {$macro_bottom - 4.0}]
set middle [expr {($core_left + $core_right) / 2.0}]
set top [add_clock_buffer $block(clock_buffer_macro_top) clkbuf_macro_top $middle $branch_y]
set halves {}
foreach {half x} [list load [expr {($core_left + $middle) / 2.0}] store [expr {($middle + $core_right) / 2.0}]] {
  set buffer [add_clock_buffer $block(clock_buffer_macro_top) clkbuf_macro_$half $x $branch_y]
  [$buffer findITerm A] connect [[$top findITerm Y] getNet]
  dict set halves $half $buffer
}
set branches {}
dict for {macro pair} $macro_pairs {
  set x 0.0
  set y 0.0
  foreach gate $pair {
    lassign [$gate getLocation] gate_x gate_y
    set x [expr {$x + [ord::dbu_to_microns $gate_x] / [llength $pair]}]
    set y [expr {$y + [ord::dbu_to_microns $gate_y] / [llength $pair]}]
  }
  set half [expr {[string match u_ld* $macro] ? "load" : "store"}]
  set buffer [add_clock_buffer $block(macro_branch_buffer) clkbuf_macro_[dict size $branches] $x $y]
  [$buffer findITerm A] connect [[[dict get $halves $half] findITerm Y] getNet]
  foreach gate $pair {
    [$gate findITerm CLK] connect [[$buffer findITerm Y] getNet]
  }
  dict set branches $buffer $pair
}
set branch_input [$top findITerm A]

# Feed the branch from the nearest tree net that arrives early enough. The delay from that net's driver to the
# macro pins is guessed at first, then measured, and the feed moves to an earlier net while the lead falls short.
set margin 3.0
set nets [tree_nets $core_net]
set means [register_mean]
set offset {slow 140.0 fast 80.0}
lassign [$top getLocation] top_x top_y
for {set pass 0} {$pass < 6} {incr pass} {
  set chosen ""
  set chosen_score 1e9
  dict for {net_name entry} $nets {
    lassign $entry net driver
    set arrival [clock_arrival $driver]
    set spare 1e9
    foreach corner {slow fast} {
      set limit [expr {[dict get $means $corner] - $block(macro_lead_$corner) - $margin - [dict get $offset $corner]}]
      set spare [expr {min($spare, $limit - [dict get $arrival $corner])}]
    }
    if {$spare < 0} continue
    set score [expr {[net_distance $net $top_x $top_y] + $spare}]
    if {$score < $chosen_score} {
      set chosen $net
      set chosen_driver $driver
      set chosen_score $score
    }
  }
  if {$chosen eq ""} {
    error "flow: no clock net arrives early enough for the macro branch"
  }
  if {[$branch_input getNet] ne "NULL"} {
    $branch_input disconnect
  }
  $branch_input connect $chosen
  estimate_parasitics -placement
  set means [register_mean]

  # measure the lead of every macro pin
  set driver_arrival [clock_arrival $chosen_driver]
  set worst {slow 1e9 fast 1e9}
  set latest {slow 0.0 fast 0.0}
  foreach gate $macro_gates {
    set arrival [clock_arrival [dict get $macro_pins [$gate getName]]]
    foreach corner {slow fast} {
      dict set worst $corner [expr {min([dict get $worst $corner], [dict get $means $corner] - [dict get $arrival $corner])}]
      dict set latest $corner [expr {max([dict get $latest $corner], [dict get $arrival $corner] - [dict get $driver_arrival $corner])}]
    }
  }
  set offset $latest
  flow_step [format "clock: pass %d, branch fed from %s, least macro lead %.1f ps slow %.1f ps fast" $pass \
    [$chosen getName] [dict get $worst slow] [dict get $worst fast]]
  if {[dict get $worst slow] >= $block(macro_lead_slow) && [dict get $worst fast] >= $block(macro_lead_fast)} break
}
set short [expr {[dict get $worst slow] < $block(macro_lead_slow) || [dict get $worst fast] < $block(macro_lead_fast)}]
dict for {buffer pair} $branches {
  foreach gate $pair {
    set arrival [clock_arrival [dict get $macro_pins [$gate getName]]]
    flow_step [format "clock: %s from %s, lead %.1f ps slow %.1f ps fast" [dict get $macro_pins [$gate getName]] \
      [$buffer getName] [expr {[dict get $means slow] - [dict get $arrival slow]}] \
      [expr {[dict get $means fast] - [dict get $arrival fast]}]]
  }
}
if {$short} {
  flow_step "clock: WARNING the macro branch falls short of the lead"
}

# hold margin of the repair after the tree (the setup margin is in margins.tcl)
set block(clock_hold_margin) 10

# Allow hold buffers up to 40% of the instances. The scan inputs and the input ports take about one buffer a flop,
# because an input is launched from the mean arrival with the early derate and captured with the late one.
set block(clock_hold_buffers) 40
