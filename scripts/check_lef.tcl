# Abstract read back against the pin plan

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "check_lef"}]
set failures {}

proc result {name ok detail} {
  puts "$::check_name: [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    lappend ::failures $name
  }
}

# run one check, a crash counts as a failure
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# The pin plan: pattern, edge, part of the edge, layer and pin count. The centre is the middle 30% of the edge.
set plan {
  {dc_rreq_* dc_rresp_*}                                   north west   M5 315
  {dc_wreq_*}                                              north east   M5 333
  {rf_wr0_* rf_wr1_*}                                      south west   M5 304
  {disp_*}                                                 south centre M5 109
  {rf_rd0_* rf_rd1_*}                                      south east   M5 272
  {apb_* clk apb_clk rst_n apb_rst_n scan_in* scan_out* scan_en scan_mode} west all M4 126
}

foreach key {FLOW_TECH FLOW_BLOCK CHECK_LEF CHECK_DEF} {
  if {![info exists ::env($key)]} {
    result setup 0 "$key is not set"
    exit 1
  }
}
check read {
  source $::env(FLOW_TECH)
  source $::env(FLOW_BLOCK)/setup.tcl
  puts "$check_name: reading $::env(CHECK_LEF)"
  read_lef $tech(tech_lef)
  # the site only, for the keep-out's grid
  read_lef [lindex $tech(cell_lefs) 0]
  read_lef $::env(CHECK_LEF)
  set master [[ord::get_db] findMaster $block(top)]
  if {$master eq "NULL"} {
    error "no macro $block(top) in $::env(CHECK_LEF)"
  }
  set width [$master getWidth]
  set height [$master getHeight]
}
if {[llength $failures]} {
  puts "$check_name: FAIL"
  exit 1
}

# die size against the floorplan's DEF
check die {
  set channel [open $::env(CHECK_DEF)]
  set header [read $channel 100000]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units] \
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x1 y1 x2 y2]} {
    error "no DIEAREA in $::env(CHECK_DEF)"
  }
  set die_width [expr {double($x2 - $x1) / $def_units}]
  set die_height [expr {double($y2 - $y1) / $def_units}]
  result die [expr {abs([um $width] - $die_width) < 0.0005 && abs([um $height] - $die_height) < 0.0005}] \
    [format "abstract %.3f x %.3f um, floorplan %.3f x %.3f um" [um $width] [um $height] $die_width $die_height]
}

# every signal pin on its edge, part and layer, and as many pins in each row of the plan as it lists
check pins {
  set middle [expr {$width / 2.0}]
  set counts {}
  set wrong {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]]
      continue
    }
    set row -1
    set index 0
    foreach {patterns edge part layer count} $plan {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set row $index
        }
      }
      if {$row >= 0} break
      incr index
    }
    if {$row < 0} {
      lappend wrong "$name belongs to no row of the plan"
      continue
    }
    lassign [lrange $plan [expr {5 * $row}] [expr {5 * $row + 4}]] patterns edge part layer count
    dict incr counts $row
    if {![llength $boxes]} {
      lappend wrong "$name has no shape"
      continue
    }
    foreach box $boxes {
      set found [expr {[$box yMax] == $height ? "north" : [$box yMin] == 0 ? "south" : [$box xMin] == 0 ? "west" \
        : [$box xMax] == $width ? "east" : "inside"}]
      set along [expr {$found in {north south} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
      set span [expr {$found in {north south} ? $width : $height}]
      set in_part [switch $part {
        west {expr {$along < $middle}}
        east {expr {$along > $middle}}
        centre {expr {abs($along - $middle) <= 0.15 * $span}}
        default {expr {$along > 0 && $along < $span}}
      }]
      set found_layer [[$box getTechLayer] getName]
      if {$found ne $edge || $found_layer ne $layer || !$in_part || [$box xMin] < 0 || [$box yMin] < 0 \
          || [$box xMax] > $width || [$box yMax] > $height} {
        lappend wrong [format "%s on %s %s at %.3f um, plan %s %s %s" $name $found $found_layer [um $along] \
          $edge $part $layer]
      }
    }
  }
  set total 0
  set index 0
  foreach {patterns edge part layer count} $plan {
    set found [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
    incr total $found
    result pins_$edge\_$part [expr {$found == $count}] "$found pins of $patterns, plan $count on $layer"
    incr index
  }
  foreach item [lrange $wrong 0 9] {
    puts "$check_name:   misplaced: $item"
  }
  result pins [expr {![llength $wrong]}] "$total signal pins, [llength $wrong] misplaced"

  # the supply pins on the supply layers
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      result supply_$name 0 "no pin $name"
      continue
    }
    lassign [dict get $supplies $name] found_type layers
    set off {}
    foreach layer $layers {
      if {$layer ni $tech(supply_layers)} {
        lappend off $layer
      }
    }
    result supply_$name [expr {$found_type eq $type && [llength $layers] && ![llength $off]}] \
      "$found_type on [join $layers], plan $type on [join $tech(supply_layers)]"
  }
}

# the monitor keep-out blocked on every routing layer below M5
check keepout {
  set site ""
  foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $tech(site)] ne "NULL"} {
      set site [$library findSite $tech(site)]
    }
  }
  if {$site eq ""} {
    error "no site $tech(site)"
  }
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]
  set margin $block(core_margin)
  set left [expr {$margin + round(($block(keepout_x) * [um $width] - $margin) / $site_width) * $site_width}]
  set bottom [expr {$margin + round(($block(keepout_y) * [um $height] - $margin) / $row_height) * $row_height}]
  set right [expr {$left + ceil($block(keepout_size) / $site_width - 1e-6) * $site_width}]
  set top [expr {$bottom + ceil($block(keepout_size) / $row_height - 1e-6) * $row_height}]
  set keepout [lmap value [list $left $bottom $right $top] {expr {round($value * 1000)}}]
  lassign $keepout x1 y1 x2 y2
  result keepout_place [expr {$x1 >= $width / 2 && $x2 <= $width && $y1 >= 0 && $y2 <= $height}] \
    [format "%.3f %.3f to %.3f %.3f um, in the east half" $left $bottom $right $top]

  set level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
  set blocked {}
  set open {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $level} continue
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer && [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1
          && [$box yMin] < $y2} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    # cover the keep-out with the cells between the edges of the boxes over it
    set xs [lsort -integer -unique [concat $x1 $x2 [lmap box $boxes {expr {max($x1, min($x2, [lindex $box 0]))}}] \
      [lmap box $boxes {expr {max($x1, min($x2, [lindex $box 2]))}}]]]
    set ys [lsort -integer -unique [concat $y1 $y2 [lmap box $boxes {expr {max($y1, min($y2, [lindex $box 1]))}}] \
      [lmap box $boxes {expr {max($y1, min($y2, [lindex $box 3]))}}]]]
    set covered 1
    for {set i 0} {$covered && $i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$covered && $j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
        set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
        set inside 0
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
            set inside 1
            break
          }
        }
        set covered $inside
      }
    }
    lappend [expr {$covered ? "blocked" : "open"}] [$layer getName]
  }
  result keepout_blocked [expr {[llength $blocked] && ![llength $open]}] \
    "obstructions over it on [join $blocked], open on [expr {[llength $open] ? [join $open] : "none"}]"
}

if {[llength $failures]} {
  puts "$check_name: FAIL [join $failures]"
  exit 1
}
puts "$check_name: PASS"
