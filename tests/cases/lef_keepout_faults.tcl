# Abstracts that close or misstate the monitor keep-out

set out $::env(FAULT_OUT)
set lef $::env(FAULT_LEF)
file mkdir $out
read_db $::env(FAULT_DB)
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set lowest_open [[[ord::get_db_tech] findLayer M5] getNumber]

# write the abstract the old way, every used layer blocked over the whole die
write_abstract_lef -bloat_occupied_layers $out/vlsu_whole_die.lef
puts "faults: wrote $out/vlsu_whole_die.lef with the writer's whole-die obstructions"

# find the keep-out
set blockages [$db_block getBlockages]
if {[llength $blockages] != 1} {
  error "faults: [llength $blockages] placement blockages in $::env(FAULT_DB), expected the keep-out alone"
}
set box [[lindex $blockages 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2

# read the good abstract and find its obstructions over the keep-out from M5 up
set channel [open $lef]
set lines [split [read $channel] "\n"]
close $channel
set in_obstructions 0
set layer ""
set first_inside -1
set m5_inside {}
set m5_line -1
set index 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $line eq "  END"} {
    break
  } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$layer eq "M5"} {
      set m5_line $index
    }
  } elseif {$in_obstructions && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> rx1 ry1 rx2 ry2]} {
    lassign [lmap value [list $rx1 $ry1 $rx2 $ry2] {expr {round($value * $dbu)}}] rx1 ry1 rx2 ry2
    set number [[[ord::get_db_tech] findLayer $layer] getNumber]
    if {$number >= $lowest_open && $rx1 >= $x1 && $rx2 <= $x2 && $ry1 >= $y1 && $ry2 <= $y2} {
      if {$first_inside < 0} {
        set first_inside $index
      }
      if {$layer eq "M5"} {
        lappend m5_inside [odb::newSetFromRect $rx1 $ry1 $rx2 $ry2]
      }
    }
  }
  incr index
}
if {$first_inside < 0 || $m5_line < 0} {
  error "faults: $lef has no obstruction inside the keep-out from M5 up, or none on M5"
}

# drop one obstruction over the keep-out, leaving a shape of the block open
set dropped [lindex $lines $first_inside]
set channel [open $out/vlsu_shape_unblocked.lef w]
puts -nonewline $channel [join [lreplace $lines $first_inside $first_inside] "\n"]
close $channel
puts "faults: dropped '[string trim $dropped]' in $out/vlsu_shape_unblocked.lef"

# block a piece of M5 over the keep-out where the block has no M5 shape
set free [odb::subtractSet [odb::newSetFromRect $x1 $y1 $x2 $y2] [odb::orSets $m5_inside]]
set largest ""
foreach rect [odb::getRectangles $free] {
  if {$largest eq "" || [$rect dx] * [$rect dy] > [$largest dx] * [$largest dy]} {
    set largest $rect
  }
}
if {$largest eq "" || [$largest dx] < 4 || [$largest dy] < 4} {
  error "faults: no free M5 over the keep-out to plant an obstruction in"
}
set planted [list [$largest xMin] [$largest yMin] [expr {[$largest xMin] + min([$largest dx], 200)}] \
  [expr {[$largest yMin] + min([$largest dy], 1000)}]]
set rect_line "      RECT [join [lmap value $planted {expr {$value / double($dbu)}}]] ;"
set channel [open $out/vlsu_obstruction_unshaped.lef w]
puts -nonewline $channel [join [linsert $lines [expr {$m5_line + 1}] $rect_line] "\n"]
close $channel
puts "faults: planted '[string trim $rect_line]' on M5 in $out/vlsu_obstruction_unshaped.lef"
