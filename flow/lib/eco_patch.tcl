# Functional ECO on a routed database

# Names from a synthesized netlist in the form that the database keeps: brackets inside an escaped name are
# escaped again, as OpenROAD's Verilog reader does.
proc flow_eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# find an instance by its netlist name or stop
proc flow_eco_inst {name} {
  set inst [[ord::get_db_block] findInst [flow_eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "flow: no instance $name in the database"
  }
  return $inst
}

# the net on a pin, made when the pin has none
proc flow_eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "flow: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Resolve a reference of the patch to a net: {layout INST PIN}, {added INST PIN}, {made INST PIN}, {port NAME}
# or {tie 0|1}. A tie gets a cell of its own, placed later with the other new cells.
proc flow_eco_net {reference} {
  global tech eco_new
  set db_block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    layout - added - made {
      return [flow_eco_pin_net [flow_eco_inst $name] $pin]
    }
    port {
      set bterm [$db_block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "flow: no net on port $name"
      }
      return [$bterm getNet]
    }
    tie {
      lassign [expr {$name ? $tech(tie_high) : $tech(tie_low)}] master output
      set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] "$::eco(prefix)tie[llength $eco_new]"]
      lappend eco_new $inst
      return [flow_eco_pin_net $inst $output]
    }
  }
  error "flow: reference $reference is of no known kind"
}

# the clock port or clock gate behind a clock pin, through buffers and inverters of the tree
proc flow_eco_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list cell [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Keep the names of nets whose pins changed, for the route. Names, since a swept net's object goes stale.
proc flow_eco_changed {net} {
  global eco_changed_nets
  if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $eco_changed_nets} {
    lappend eco_changed_nets [$net getName]
  }
}

proc flow_eco_changed_cell {inst} {
  foreach iterm [$inst getITerms] {
    flow_eco_changed [$iterm getNet]
  }
}

proc flow_eco_destroy_net {net} {
  global eco_changed_nets
  set index [lsearch -exact $eco_changed_nets [$net getName]]
  if {$index >= 0} {
    set eco_changed_nets [lreplace $eco_changed_nets $index $index]
  }
  odb::dbNet_destroy $net
}

# Copy the patch into the database. Added registers become scan flops, joined to their sibling's clock and scan
# enable nets. Returns the new instances; the names of the nets whose pins changed are kept in eco_changed_nets.
proc flow_eco_apply {siblings} {
  global eco tech eco_new eco_changed_nets
  set db_block [ord::get_db_block]
  set db [ord::get_db]
  set eco_new {}
  set eco_changed_nets {}

  # create the added registers as scan flops
  foreach entry $eco(added) {
    lassign $entry name master
    if {$master ne $tech(flop)} {
      error "flow: added register $name is a $master, not $tech(flop)"
    }
    if {[$db_block findInst [flow_eco_db_name $name]] ne "NULL"} {
      error "flow: added register $name is already in the database"
    }
    lappend eco_new [odb::dbInst_create $db_block [$db findMaster $tech(scan_flop)] [flow_eco_db_name $name]]
  }

  # create the copied gates
  foreach entry $eco(cells) {
    lassign $entry name master
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
      error "flow: no master $master for $name"
    }
    lappend eco_new [odb::dbInst_create $db_block $lib_master [flow_eco_db_name $name]]
  }

  # connect the gates' inputs
  foreach entry $eco(cells) {
    lassign $entry name master pins
    set inst [flow_eco_inst $name]
    foreach pair $pins {
      lassign $pair pin reference
      [$inst findITerm $pin] connect [flow_eco_net $reference]
    }
  }

  # connect each added register: data from the patch, clock, scan enable and scan input from its sibling
  foreach entry $eco(clocks) {
    lassign $entry name source
    if {![dict exists $siblings $name]} {
      error "flow: no sibling register named for $name"
    }
    set sibling [flow_eco_inst [dict get $siblings $name]]
    set sibling_source [flow_eco_clock_source [$sibling findITerm CLK]]
    set wanted [expr {[lindex $source 0] eq "port" ? $source : [lrange $source 0 2]}]
    if {$sibling_source ne $wanted} {
      error "flow: $name is clocked from $wanted in the synthesis, its sibling [$sibling getName] from $sibling_source"
    }
    set inst [flow_eco_inst $name]
    foreach pin {CLK SE} {
      set net [[$sibling findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      flow_eco_changed $net
    }
    flow_step "eco: $name joins the clock net [[[$inst findITerm CLK] getNet] getName] of [$sibling getName]"
  }

  # Drive each net of the patch's redrives from its new source: every load of the old net moves to the source's net,
  # and the old driver, left without load, is swept with the other dead gates.
  set eco(old_nets) {}
  if {![info exists eco(redrive)]} {
    set eco(redrive) {}
  }
  foreach entry $eco(redrive) {
    lassign $entry driver reference
    lassign $driver kind name pin
    set old_net [flow_eco_pin_net [flow_eco_inst $name] $pin]
    set new_net [flow_eco_net $reference]
    if {[llength [$old_net getBTerms]]} {
      error "flow: net [$old_net getName] to be driven anew reaches a port"
    }
    set moved 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $new_net
      incr moved
    }
    lappend eco(old_nets) $old_net
    flow_eco_changed $new_net
    flow_step "eco: [$old_net getName] driven anew, its $moved loads moved to [$new_net getName]"
  }

  # connect the registers' new inputs, the changed ones from their old nets
  foreach entry $eco(endpoints) {
    lassign $entry name pin reference
    if {$pin eq "CLK"} continue
    set iterm [[flow_eco_inst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      $iterm disconnect
      lappend eco(old_nets) $old_net
      flow_eco_changed $old_net
    }
    $iterm connect [flow_eco_net $reference]
  }
  foreach inst $eco_new {
    flow_eco_changed_cell $inst
  }
  flow_step "eco: [llength $eco(added)] registers and [llength $eco(cells)] gates added, [llength $eco(redrive)] nets driven anew, [llength $eco(endpoints)] register inputs moved"
  return $eco_new
}

# Remove the gates that drive nothing after the change, from the old nets on. Returns their names.
proc flow_eco_sweep {nets} {
  global eco_changed_nets
  set db_block [ord::get_db_block]
  set removed {}

  # Work on names, since two dead gates can share an input net, which is then destroyed before its second visit.
  set work [lmap net $nets {$net getName}]
  while {[llength $work]} {
    set net [$db_block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver eq ""} {
      flow_eco_destroy_net $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    flow_eco_destroy_net $net
    foreach input $inputs {
      flow_eco_changed $input
      lappend work [$input getName]
    }
  }
  flow_step "eco: [llength $removed] gates drive nothing and are removed: [join $removed]"
  return $removed
}

# the scan input pin that a flop's output reaches through buffers, or the scan output port
proc flow_eco_scan_next {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::block(scan_out)*" [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  error "flow: no scan successor of [$inst getName]"
}

# Stitch each added flop into its sibling's chain, right after the sibling: the flop takes the link that fed the
# sibling's successor, hold buffers included, and feeds the successor itself. The chain file is written anew.
proc flow_eco_scan_insert {siblings chains_in chains_out} {
  global eco_changed_nets
  set db_block [ord::get_db_block]
  set handle [open $chains_in]
  set chains {}
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line index port length first last
    dict set chains $index [list $port $length $first $last]
  }
  close $handle

  dict for {name sibling_name} $siblings {
    set inst [flow_eco_inst $name]
    set sibling [flow_eco_inst $sibling_name]
    set next [flow_eco_scan_next $sibling]
    set link_net [$next getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [flow_eco_pin_net $inst QN]
    }
    [$inst findITerm SI] connect $link_net
    $next disconnect
    $next connect $output_net
    flow_eco_changed $link_net
    flow_eco_changed $output_net

    # find the chain by walking to its scan output
    set walker $inst
    set last_flop ""
    for {set step 0} {$step < 2000} {incr step} {
      set hop [flow_eco_scan_next $walker]
      if {[string match "*dbBTerm*" $hop]} break
      set walker [$hop getInst]
      set last_flop $walker
    }
    if {![regexp {\[(\d+)\]$} [$hop getName] match index]} {
      error "flow: chain of $name ends on [$hop getName]"
    }
    lassign [dict get $chains $index] port length first last
    if {$last_flop eq ""} {
      set last $name
    }
    dict set chains $index [list $port [expr {$length + 1}] $first $last]
    flow_step "eco: $name stitched into chain $index after $sibling_name, now [expr {$length + 1}] flops"
  }

  set handle [open $chains_out w]
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] port length first last
    puts $handle "$index $port $length $first $last"
  }
  close $handle
}

# Fill cells by row, in order of x: {x_min x_max inst}
proc flow_eco_fill_rows {fill_masters} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set sorted {}
  dict for {y cells} $rows {
    dict set sorted $y [lsort -integer -index 0 $cells]
  }
  return $sorted
}

# centre of an instance
proc flow_eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Place the new cells in the fill near their fan-in and fan-out, without moving any other cell. The target of
# each cell is the mean of the cells on its data nets, found for the new cells together over a few rounds. A cell
# takes the fill of a row span with pad_sites of fill left on each side, so that it touches no neighbour's pin.
proc flow_eco_place {insts fill_masters pad_sites} {
  set db_block [ord::get_db_block]
  set site_width [[[lindex [$db_block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]
  set pad [expr {$pad_sites * $site_width}]
  set orients {}
  foreach row [$db_block getRows] {
    dict set orients [[$row getBBox] yMin] [list [$row getOrient] [lindex [$row getOrigin] 0] [$row getSpacing]]
  }

  # targets from the placed neighbours, then from each other
  set targets {}
  foreach inst $insts {
    dict set targets [$inst getName] [flow_eco_centre [lindex [$db_block getInsts] 0]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set next {}
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $pin in {CLK SE SI}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $targets [$neighbour getName]]} {
            lassign [dict get $targets [$neighbour getName]] x y
          } else {
            lassign [flow_eco_centre $neighbour] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        dict set next [$inst getName] [dict get $targets [$inst getName]]
      }
    }
    set targets $next
  }

  # take a fill span for each cell
  set rows [flow_eco_fill_rows $fill_masters]
  set removed {}
  foreach inst $insts {
    lassign [dict get $targets [$inst getName]] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 1e18
    dict for {y cells} $rows {
      set dy [expr {abs($y + $row_height / 2.0 - $target_y)}]
      if {$dy > $best_cost} continue
      # runs of touching fill cells
      set run_start -1
      set run_end -1
      set edges {}
      foreach cell [concat $cells [list {-1 -1 {}}]] {
        lassign $cell x_min x_max
        if {$x_min == $run_end} {
          set run_end $x_max
          lappend edges $x_min
          continue
        }
        if {$run_start >= 0 && $run_end - $run_start >= $width + 2 * $pad} {
          foreach x $edges {
            if {$x - $run_start < $pad || $run_end - $x - $width < $pad} continue
            set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $x $y]
            }
          }
        }
        set run_start $x_min
        set run_end $x_max
        set edges [list $x_min]
      }
    }
    if {$best eq ""} {
      error "flow: no fill span for [$inst getName]"
    }
    lassign $best x y

    # remove the fill under the cell and place it
    set kept {}
    foreach cell [dict get $rows $y] {
      lassign $cell x_min x_max fill
      if {$x_max > $x && $x_min < $x + $width} {
        lappend removed [$fill getName]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $cell
      }
    }
    dict set rows $y $kept
    lassign [dict get $orients $y] orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    flow_step [format "eco: %s placed at %.3f %.3f, %.1f um from its target" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {round($best_cost)}]]]
  }
  return $removed
}

# Start an incremental global route. It must start before the edits, since it routes only the nets that change
# while it runs: a net made before it starts gets no guide.
proc flow_eco_route_start {} {
  global tech
  source $tech(layer_rc)
  set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
  set_global_routing_layer_adjustment $tech(signal_layers) 0.25
  set_global_routing_layer_adjustment M2 0.4
  global_route -start_incremental
}

# Route a list of nets again, ending the incremental global route. A pin without access points (DRT-1231) ends the
# session with exit 3, its net written to retry_file for the Makefile's next try.
proc flow_eco_route {names drc_report route_log retry_file} {
  set db_block [ord::get_db_block]
  if {[file exists $retry_file]} {
    set handle [open $retry_file]
    foreach name [split [string trim [read $handle]] "\n"] {
      if {$name ne "" && $name ni $names} {
        lappend names $name
      }
    }
    close $handle
  }
  flow_step "eco: routing [llength $names] nets: [join [lrange $names 0 29]][expr {[llength $names] > 30 ? " ..." : ""}]"
  foreach name $names {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
      error "flow: no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text match pin]} {
      error "flow: the route stopped: $message"
    }
    set iterm [$db_block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "flow: no net on $pin after DRT-1231"
    }
    set handle [open $retry_file a]
    puts $handle [[$iterm getNet] getName]
    close $handle
    flow_step "eco: retry, $pin has no access point, its net joins the next try"
    exit 3
  }
}

# worst slack over the input pins of some instances, setup (max) or hold (min), over the corners
proc flow_eco_pin_slack {insts min_max} {
  set worst 1e9
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "flow: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slack [get_property $pin slack_$min_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
