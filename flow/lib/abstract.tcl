# Abstract with the monitor keep-out open

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set lowest_open [[[ord::get_db_tech] findLayer M5] getNumber]
set lef $views/$top.lef

# find the keep-out, the block's only placement blockage
set blockages [$db_block getBlockages]
if {[llength $blockages] > 1} {
  error "flow: [llength $blockages] placement blockages, the abstract expects the monitor keep-out alone"
}
if {![llength $blockages]} {
  write_abstract_lef -bloat_occupied_layers $lef
  flow_step "views: no keep-out, the abstract blocks every used layer over the die"
  return
}
set box [[lindex $blockages 0] getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_set [odb::newSetFromRect {*}$keepout]

# write the abstract with every used layer blocked, and one with each layer's shapes exact and merged
set start [clock seconds]
write_abstract_lef -bloat_occupied_layers $lef.whole
write_abstract_lef -bloat_factor 0 $lef.shapes

# collect the shapes from M5 up that reach into the keep-out
set channel [open $lef.shapes]
set inside {}
set in_obstructions 0
set wanted 0
while {[gets $channel line] >= 0} {
  if {!$in_obstructions} {
    set in_obstructions [expr {$line eq "  OBS"}]
    continue
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
    set wanted [expr {$layer ne "NULL" && [$layer getNumber] >= $lowest_open}]
    continue
  }
  if {$line eq "  END"} break
  if {!$wanted} continue
  if {![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    error "flow: unread line in $lef.shapes: $line"
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  if {$x2 <= $keepout_x1 || $x1 >= $keepout_x2 || $y2 <= $keepout_y1 || $y1 >= $keepout_y2} continue
  dict lappend inside $name [odb::newSetFromRect [expr {max($x1, $keepout_x1)}] [expr {max($y1, $keepout_y1)}] \
    [expr {min($x2, $keepout_x2)}] [expr {min($y2, $keepout_y2)}]]
}
close $channel
file delete $lef.shapes

# Collect the via cuts from M5 up that lie over the keep-out, which the writer leaves out of every abstract. Without
# them the core's router could not keep the cut spacing to the block's vias there.
set via_cuts {}
proc add_via_cuts {via x y} {
  global via_cuts inside keepout_x1 keepout_y1 keepout_x2 keepout_y2 lowest_open
  set name [$via getName]
  if {![dict exists $via_cuts $name]} {
    set cuts {}
    set reach {0 0 0 0}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT" && [$layer getNumber] >= $lowest_open} {
        lappend cuts [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lassign $reach left bottom right top
        set reach [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
      }
    }
    dict set via_cuts $name [list $reach $cuts]
  }
  lassign [dict get $via_cuts $name] reach cuts
  lassign $reach left bottom right top
  if {$x + $right <= $keepout_x1 || $x + $left >= $keepout_x2 || $y + $top <= $keepout_y1
      || $y + $bottom >= $keepout_y2} {
    return
  }
  foreach {layer x1 y1 x2 y2} $cuts {
    set x1 [expr {max($x + $x1, $keepout_x1)}]
    set y1 [expr {max($y + $y1, $keepout_y1)}]
    set x2 [expr {min($x + $x2, $keepout_x2)}]
    set y2 [expr {min($y + $y2, $keepout_y2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      dict lappend inside $layer [odb::newSetFromRect $x1 $y1 $x2 $y2]
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$db_block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        add_via_cuts [$decoder getVia] {*}[$decoder getPoint]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        add_via_cuts [$decoder getTechVia] {*}[$decoder getPoint]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        add_via_cuts $via {*}[$sbox getViaXY]
      }
    }
  }
}

# read the whole-die abstract and split it around its obstructions
set channel [open $lef.whole]
set text [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text [expr {$obs_start + 1}]]
if {$obs_start < 0 || $obs_end < 0} {
  error "flow: no obstructions in $lef.whole"
}
set whole {}
set name ""
foreach line [lrange [split [string range $text $obs_start $obs_end] "\n"] 2 end-1] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
    dict set whole $name {}
  } elseif {$name ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    dict lappend whole $name [odb::newSetFromRect {*}$box]
  } else {
    error "flow: unread line in the obstructions of $lef.whole: $line"
  }
}

# Cut the keep-out out of every layer, and block over it from M5 up only the block's own shapes, so that the core
# can place the monitor there and see the free tracks above it. The shapes are not grown, because a router keeps
# its spacing to an obstruction as it does to a wire.
set layers [lsort -unique [concat [dict keys $whole] [dict keys $inside]]]
set layers [lsort -integer -index 1 [lmap name $layers {list $name [[[ord::get_db_tech] findLayer $name] getNumber]}]]
set obstructions "\n  OBS\n"
set counts {}
foreach name [lmap pair $layers {lindex $pair 0}] {
  append obstructions "    LAYER $name ;\n"
  set rects {}
  if {[dict exists $whole $name]} {
    set rects [odb::getRectangles [odb::subtractSet [odb::orSets [dict get $whole $name]] $keepout_set]]
  } elseif {[[[ord::get_db_tech] findLayer $name] getType] ne "CUT"} {
    error "flow: shapes over the keep-out on $name, a layer that the whole-die abstract does not block"
  }
  if {[dict exists $inside $name]} {
    set over [odb::getRectangles [odb::orSets [dict get $inside $name]]]
    dict set counts $name [llength $over]
    lappend rects {*}$over
  }
  foreach rect $rects {
    append obstructions "      RECT [join [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
      expr {$value % $dbu ? $value / double($dbu) : $value / $dbu}
    }]] ;\n"
  }
}

# write the abstract with the new obstructions in place of the old
set channel [open $lef w]
puts -nonewline $channel [string range $text 0 [expr {$obs_start - 1}]]$obstructions
puts -nonewline $channel [string range $text [expr {$obs_end + 1}] end]
close $channel
file delete $lef.whole
set summary [lmap {name count} $counts {string cat $name " " $count}]
flow_step [format "views: abstract open below M5 over the keep-out %.3f %.3f to %.3f %.3f um, in %d s" \
  {*}[lmap value $keepout {expr {$value / double($dbu)}}] [expr {[clock seconds] - $start}]]
if {![llength $summary]} {
  set summary none
}
flow_step "views: obstruction rectangles over the keep-out from M5 up: [join $summary ", "]"
