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

# the monitor keep-out open below M5, and blocked from M5 up only where the block has shapes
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

  # sort the abstract's obstructions over the keep-out by layer
  set db_tech [ord::get_db_tech]
  set lowest_open [[$db_tech findLayer M5] getNumber]
  set below {}
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      error "an obstruction over the keep-out has no layer"
    }
    if {[$layer getNumber] < $lowest_open} {
      dict incr below [$layer getName]
    } else {
      dict lappend obstructions [$layer getName] [odb::newSetFromRect [expr {max([$box xMin], $x1)}] \
        [expr {max([$box yMin], $y1)}] [expr {min([$box xMax], $x2)}] [expr {min([$box yMax], $y2)}]]
    }
  }
  result keepout_open [expr {![dict size $below]}] \
    "obstructions below M5 over it: [expr {[dict size $below] ? [join [dict keys $below]] : "none"}]"

  # Read the block's wires, vias and special wires from the DEF. Cells and pins are not read, since the floorplan
  # check keeps cells out of the keep-out and the pin check holds every pin to the die edge.
  if {$def_units != [$db_tech getDbUnitsPerMicron]} {
    error "the DEF has $def_units units a micron and the technology [$db_tech getDbUnitsPerMicron]"
  }
  set numbers {}
  set widths {}
  foreach layer [$db_tech getLayers] {
    dict set numbers [$layer getName] [$layer getNumber]
    dict set widths [$layer getName] [$layer getWidth]
  }
  set ::keepout $keepout
  set ::keepout_shapes {}
  proc add_shape {layer ax1 ay1 ax2 ay2} {
    lassign $::keepout x1 y1 x2 y2
    set bx1 [expr {min($ax1, $ax2)}]
    set by1 [expr {min($ay1, $ay2)}]
    set bx2 [expr {max($ax1, $ax2)}]
    set by2 [expr {max($ay1, $ay2)}]
    if {$bx2 <= $x1 || $bx1 >= $x2 || $by2 <= $y1 || $by1 >= $y2} return
    dict lappend ::keepout_shapes $layer [odb::newSetFromRect [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}] \
      [expr {min($bx2, $x2)}] [expr {min($by2, $y2)}]]
  }

  # the technology's vias, each as its layers, lowest first, and its shapes
  set vias {}
  foreach via [$db_tech getVias] {
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set vias [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $shapes]
  }

  puts "$check_name: reading wires from $::env(CHECK_DEF)"
  set channel [open $::env(CHECK_DEF)]
  set section ""
  set statement ""
  set counts {VIAS 0 SPECIALNETS 0 NETS 0}
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^(VIAS|SPECIALNETS|NETS) \d+ ;} $line -> section]} continue
      if {[regexp {^FILLS } $line]} {
        error "the DEF has fill, which this check does not read"
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} continue
    set words [regexp -all -inline {\S+} $statement]
    set statement ""
    dict incr counts $section

    # a via of the DEF, by its rule or by its rectangles
    if {$section eq "VIAS"} {
      set name [lindex $words 1]
      set rule {}
      set shapes {}
      set routing {}
      for {set i 2} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word eq ";"} break
        if {$word ne "+"} {
          error "unread word '$word' in via $name"
        }
        set key [lindex $words [incr i]]
        switch $key {
          VIARULE {
            dict set rule rule [lindex $words [incr i]]
          }
          CUTSIZE - CUTSPACING - ROWCOL - ORIGIN {
            dict set rule $key [lrange $words [expr {$i + 1}] [expr {$i + 2}]]
            incr i 2
          }
          LAYERS {
            dict set rule LAYERS [lrange $words [expr {$i + 1}] [expr {$i + 3}]]
            incr i 3
          }
          ENCLOSURE - OFFSET {
            dict set rule $key [lrange $words [expr {$i + 1}] [expr {$i + 4}]]
            incr i 4
          }
          RECT {
            lassign [lrange $words [expr {$i + 1}] [expr {$i + 9}]] layer - rx1 ry1 - - rx2 ry2 -
            lappend shapes $layer $rx1 $ry1 $rx2 $ry2
            if {[$db_tech findLayer $layer] ne "NULL" && [[$db_tech findLayer $layer] getType] eq "ROUTING"} {
              lappend routing $layer
            }
            incr i 9
          }
          default {
            error "unread key $key in via $name"
          }
        }
      }
      if {[dict exists $rule LAYERS]} {
        lassign [dict get $rule LAYERS] bottom cut top
        lassign [dict get $rule CUTSIZE] cut_x cut_y
        lassign [dict get $rule CUTSPACING] space_x space_y
        lassign [dict get $rule ENCLOSURE] bottom_x bottom_y top_x top_y
        lassign [expr {[dict exists $rule ROWCOL] ? [dict get $rule ROWCOL] : {1 1}}] rows columns
        lassign [expr {[dict exists $rule ORIGIN] ? [dict get $rule ORIGIN] : {0 0}}] origin_x origin_y
        lassign [expr {[dict exists $rule OFFSET] ? [dict get $rule OFFSET] : {0 0 0 0}}] \
          offset_bx offset_by offset_tx offset_ty
        set half_x [expr {($columns * $cut_x + ($columns - 1) * $space_x) / 2.0}]
        set half_y [expr {($rows * $cut_y + ($rows - 1) * $space_y) / 2.0}]
        set shapes {}
        set metals [list $bottom $bottom_x $bottom_y $offset_bx $offset_by $top $top_x $top_y $offset_tx $offset_ty]
        foreach {layer enclosure_x enclosure_y offset_x offset_y} $metals {
          lappend shapes $layer {*}[lmap value [list [expr {-$half_x - $enclosure_x + $offset_x}] \
            [expr {-$half_y - $enclosure_y + $offset_y}] [expr {$half_x + $enclosure_x + $offset_x}] \
            [expr {$half_y + $enclosure_y + $offset_y}]] {expr {round($value)}}]
        }
        for {set row 0} {$row < $rows} {incr row} {
          for {set column 0} {$column < $columns} {incr column} {
            set cx [expr {round(-$half_x + $column * ($cut_x + $space_x))}]
            set cy [expr {round(-$half_y + $row * ($cut_y + $space_y))}]
            lappend shapes $cut $cx $cy [expr {$cx + $cut_x}] [expr {$cy + $cut_y}]
          }
        }
        set shapes [lmap {layer sx1 sy1 sx2 sy2} $shapes {list $layer [expr {$sx1 + $origin_x}] \
          [expr {$sy1 + $origin_y}] [expr {$sx2 + $origin_x}] [expr {$sy2 + $origin_y}]}]
        set shapes [concat {*}$shapes]
      } else {
        set routing [lsort -unique $routing]
        if {[llength $routing] != 2} {
          error "via $name joins [llength $routing] routing layers"
        }
        lassign $routing bottom top
        if {[dict get $numbers $bottom] > [dict get $numbers $top]} {
          lassign $routing top bottom
        }
      }
      dict set vias $name [list $bottom $top $shapes]
      continue
    }

    # the routing of a net or special net, piece by piece
    set special [expr {$section eq "SPECIALNETS"}]
    set count [llength $words]
    set i 0
    while {$i < $count && [lindex $words $i] ne "+"} {
      incr i
    }
    set layer ""
    set routing 0
    while {$i < $count} {
      set word [lindex $words $i]
      if {$word eq ";"} break
      if {$word eq "+"} {
        set key [lindex $words [incr i]]
        incr i
        if {$key in {ROUTED FIXED COVER NOSHIELD SHIELD}} {
          if {$key eq "SHIELD"} {
            incr i
          }
          incr i -1
          set word NEW
          set routing 1
        } elseif {$routing && $special && $key eq "SHAPE"} {
          incr i
          continue
        } elseif {$key eq "RECT"} {
          lassign [lrange $words $i [expr {$i + 8}]] rect_layer - rx1 ry1 - - rx2 ry2 -
          add_shape $rect_layer $rx1 $ry1 $rx2 $ry2
          incr i 9
          continue
        } elseif {$key in {POLYGON VIA NONDEFAULTRULE STYLE TAPERRULE}} {
          error "[lindex $words 1]: + $key is not read"
        } else {
          set routing 0
          while {$i < $count && [lindex $words $i] ni {+ ;}} {
            incr i
          }
          continue
        }
      }
      if {!$routing} {
        error "[lindex $words 1]: unread word '$word'"
      }
      if {$word eq "NEW"} {
        set layer [lindex $words [incr i]]
        if {![dict exists $numbers $layer]} {
          error "[lindex $words 1]: no layer $layer"
        }
        incr i
        set half [expr {[dict get $widths $layer] / 2}]
        if {$special} {
          set half [expr {[lindex $words $i] / 2.0}]
          incr i
        } elseif {[lindex $words $i] eq "TAPER"} {
          incr i
        }
        set point {}
        set extension {}
        continue
      }
      if {$word eq "("} {
        set close [lsearch -exact -start $i $words ")"]
        set values [lrange $words [expr {$i + 1}] [expr {$close - 1}]]
        set i [expr {$close + 1}]
        lassign $values x y ext
        if {$x eq "*"} {
          set x [lindex $point 0]
        }
        if {$y eq "*"} {
          set y [lindex $point 1]
        }
        set next_extension [expr {$ext ne "" ? $ext : $special ? 0 : $half}]
        if {[llength $point] && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
          lassign $point px py
          if {$px == $x} {
            set low [expr {$py < $y ? [list $py $extension] : [list $y $next_extension]}]
            set high [expr {$py < $y ? [list $y $next_extension] : [list $py $extension]}]
            add_shape $layer [expr {round($x - $half)}] [expr {round([lindex $low 0] - [lindex $low 1])}] \
              [expr {round($x + $half)}] [expr {round([lindex $high 0] + [lindex $high 1])}]
          } elseif {$py == $y} {
            set low [expr {$px < $x ? [list $px $extension] : [list $x $next_extension]}]
            set high [expr {$px < $x ? [list $x $next_extension] : [list $px $extension]}]
            add_shape $layer [expr {round([lindex $low 0] - [lindex $low 1])}] [expr {round($y - $half)}] \
              [expr {round([lindex $high 0] + [lindex $high 1])}] [expr {round($y + $half)}]
          } else {
            error "[lindex $words 1]: diagonal wire on $layer"
          }
        }
        set point [list $x $y]
        set extension $next_extension
        continue
      }
      if {$word eq "MASK"} {
        incr i 2
        continue
      }
      if {$word eq "RECT"} {
        lassign [lrange $words [expr {$i + 1}] [expr {$i + 6}]] - dx1 dy1 dx2 dy2 -
        lassign $point px py
        add_shape $layer [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]
        incr i 7
        continue
      }
      if {$word eq "VIRTUAL"} {
        lassign [lrange $words [expr {$i + 2}] [expr {$i + 3}]] x y
        set point [list [expr {$x eq "*" ? [lindex $point 0] : $x}] [expr {$y eq "*" ? [lindex $point 1] : $y}]]
        incr i 5
        continue
      }
      if {[dict exists $vias $word]} {
        lassign [dict get $vias $word] bottom top shapes
        incr i
        set steps {1 1 0 0}
        if {[lindex $words $i] eq "DO"} {
          set steps [lmap index {1 3 5 6} {lindex $words [expr {$i + $index}]}]
          incr i 7
        } elseif {[lindex $words $i] in {N R0}} {
          incr i
        }
        lassign $point px py
        lassign $steps across up step_x step_y
        for {set column 0} {$column < $across} {incr column} {
          for {set row 0} {$row < $up} {incr row} {
            foreach {shape_layer sx1 sy1 sx2 sy2} $shapes {
              set vx [expr {$px + $column * $step_x}]
              set vy [expr {$py + $row * $step_y}]
              add_shape $shape_layer [expr {$vx + $sx1}] [expr {$vy + $sy1}] [expr {$vx + $sx2}] [expr {$vy + $sy2}]
            }
          }
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        set half [expr {[dict get $widths $layer] / 2}]
        set extension $half
        continue
      }
      error "[lindex $words 1]: unread word '$word'"
    }
  }
  close $channel
  puts "$check_name: read [dict get $counts VIAS] vias, [dict get $counts SPECIALNETS] special nets and\
    [dict get $counts NETS] nets"
  if {[dict get $counts NETS] == 0} {
    error "no nets in $::env(CHECK_DEF)"
  }

  # compare the obstructions with the shapes, layer by layer from M5 up
  set extra {}
  set missing {}
  set layers [lsort -unique [concat [dict keys $obstructions] [dict keys $::keepout_shapes]]]
  set layers [lsort -integer -index 1 [lmap name $layers {list $name [dict get $numbers $name]}]]
  foreach {name number} [concat {*}$layers] {
    if {$number < $lowest_open} continue
    set blocked [odb::orSets [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]]
    set drawn [odb::orSets [expr {[dict exists $::keepout_shapes $name] ? [dict get $::keepout_shapes $name] : {}}]]
    set over [odb::getRectangles [odb::subtractSet $blocked $drawn]]
    set under [odb::getRectangles [odb::subtractSet $drawn $blocked]]
    puts [format "%s:   %s: %d blocked and %d drawn rectangles over it, %d blocked without a shape, %d drawn and\
      not blocked" $check_name $name [llength [odb::getRectangles $blocked]] [llength [odb::getRectangles $drawn]] \
      [llength $over] [llength $under]]
    foreach rect $over {
      lappend extra [format "%s %.3f %.3f %.3f %.3f" $name [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] \
        [um [$rect yMax]]]
    }
    foreach rect $under {
      lappend missing [format "%s %.3f %.3f %.3f %.3f" $name [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] \
        [um [$rect yMax]]]
    }
  }
  set first [expr {[llength $extra] ? ", first [lindex $extra 0]" : ""}]
  result keepout_obstructions [expr {![llength $extra]}] \
    "[llength $extra] rectangles from M5 up over it blocked with no shape of the block under them$first"
  set first [expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]
  result keepout_shapes [expr {![llength $missing]}] \
    "[llength $missing] rectangles of the block's shapes from M5 up over it not blocked$first"
}

if {[llength $failures]} {
  puts "$check_name: FAIL [join $failures]"
  exit 1
}
puts "$check_name: PASS"
