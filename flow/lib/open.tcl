# Design set-up for every stage

source $::env(FLOW_TECH)
source $::env(FLOW_BLOCK)/setup.tcl
source $tech(suppress)

# read the kit
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
read_lef $tech(macro_lef)

# read the cells at SS, or at each corner that the stage lists as name and kit corner
if {[info exists flow_corners]} {
  define_corners {*}[dict keys $flow_corners]
  dict for {corner kit_corner} $flow_corners {
    foreach lib $tech(libs,$kit_corner) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $tech(macro_lib)
  }
} else {
  foreach lib $tech(libs,SS) {
    read_liberty $lib
  }
  read_liberty $tech(macro_lib)
}

# make a query in the SDC that matches nothing an error
set ::flow_strict 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::flow_unchecked_$query] eq ""} {
    rename ::$query ::flow_unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      if {$::flow_strict && [lsearch -exact $args -quiet] < 0} {
        flow_check_query QUERY $args
      }
      return [::flow_unchecked_QUERY {*}$args]
    }]
  }
}

proc flow_check_query {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      set patterns [concat $patterns $word]
    }
  }
  if {![llength $patterns]} {
    set patterns [list {}]
  }
  foreach pattern $patterns {
    set words [expr {$pattern eq "" ? {} : [list $pattern]}]
    if {![llength [::flow_unchecked_$query -quiet {*}$options {*}$words]]} {
      error "flow: $query $options $pattern matches nothing"
    }
  }
}

proc flow_read_sdc {file} {
  set ::flow_strict 1
  set failed [catch {read_sdc $file} message]
  set ::flow_strict 0
  if {$failed} {
    error "flow: $file: $message"
  }
}

# report progress with a stage name
proc flow_step {text} {
  puts "flow: $text"
}

# find a site by name in the cell libraries
proc flow_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "flow: no site $name"
}

# split the rows that cross a box, which keeps cells out of it for good
proc flow_cut_rows {x1 y1 x2 y2} {
  set db_block [ord::get_db_block]
  set cut 0
  foreach row [$db_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set direction [$row getDirection]
    lassign [$row getOrigin] x y
    set left [expr {($x1 - $x) / $spacing}]
    set right_start [expr {$x + int(ceil(double($x2 - $x) / $spacing)) * $spacing}]
    set right [expr {([$box xMax] - $right_start) / $spacing}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $db_block ${name}_left $site $x $y $orient $direction $left $spacing
    }
    if {$right > 0} {
      odb::dbRow_create $db_block ${name}_right $site $right_start $y $orient $direction $right $spacing
    }
    incr cut
  }
  flow_step "rows: $cut cut around [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
}

# half extent of a default via's pad on layer `pad` (along axis x or y), for vias between `pad` and `other`
proc flow_pad_reach {pad other axis} {
  set reach 0
  foreach via [[ord::get_db_tech] getVias] {
    set on {}
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL"} {
        dict set on [$layer getName] $shape
      }
    }
    if {![dict exists $on $pad] || ![dict exists $on $other]} continue
    set shape [dict get $on $pad]
    set size [expr {$axis eq "x" ? [$shape getDX] : [$shape getDY]}]
    set reach [expr {max($reach, $size / 2)}]
  }
  return $reach
}

# true when an edge at `edge`, facing outwards in direction `sign` along `axis`, meets every rule
proc flow_edge_clear {rules axis edge sign m} {
  foreach rule $rules {
    lassign $rule name track_axis patterns legal need
    if {$track_axis ne $axis || $need == 0} continue
    set first {}
    foreach pattern $patterns {
      lassign $pattern origin count step
      set k [expr {int(floor(double($edge - $origin) / $step))}]
      for {set j [expr {$k - 8}]} {$j <= $k + 8} {incr j} {
        if {$j < 0 || $j >= $count} continue
        set distance [expr {$sign * ($origin + $j * $step - $edge)}]
        if {$distance >= $legal - $m && ($first eq "" || $distance < $first)} {
          set first $distance
        }
      }
    }
    if {$first ne "" && $first < $need + $m} {
      return 0
    }
  }
  return 1
}

# Grow a routing obstruction box so that the router meets no track next to it on which a wire is legal but a via is
# not. On each edge, for each blocked layer whose tracks run along that edge, the first track outside on which a
# wire keeps its spacing must lie far enough out that the via pads of the blocked layers above and below it keep
# theirs, where a pad reaches past the wire's centre line by half its length. An edge that meets this as drawn stays;
# otherwise it moves out to the middle of the first range of growths that meets it with `margin` to spare. Layers
# that are not blocked are left to the router (their tracks can be used right up to the edge). Returns the grown box
# in database units, in the order x1 y1 x2 y2.
proc flow_obstruction_box {box layers {margin 0.004}} {
  set db_tech [ord::get_db_tech]
  set db_block [ord::get_db_block]
  set m [ord::microns_to_dbu $margin]
  set routing {}
  foreach layer [$db_tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  # per blocked layer: its tracks across each axis, the distance at which a wire on a track is legal, and the
  # distance that the pads of the blocked neighbours need
  set rules {}
  foreach name $layers {
    set layer [$db_tech findLayer $name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set axis [expr {$vertical ? "x" : "y"}]
    set grid [$db_block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "flow: no tracks on $name"
    }
    set patterns {}
    set count [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    for {set i 0} {$i < $count} {incr i} {
      lappend patterns [expr {$vertical ? [$grid getGridPatternX $i] : [$grid getGridPatternY $i]}]
    }
    set legal [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set need 0
    set index [lsearch $routing $name]
    foreach other [list [lindex $routing [expr {$index - 1}]] [lindex $routing [expr {$index + 1}]]] {
      if {$other eq "" || $other ni $layers} continue
      set reach [flow_pad_reach $other $name $axis]
      set need [expr {max($need, $reach + [[$db_tech findLayer $other] getSpacing])}]
    }
    lappend rules [list $name $axis $patterns $legal $need]
  }
  lassign $box x1 y1 x2 y2
  set grown {}
  set limit [ord::microns_to_dbu 0.2]
  foreach {edge axis sign} [list $x1 x -1 $y1 y -1 $x2 x 1 $y2 y 1] {
    set start -1
    set end -1
    for {set g 0} {$g <= $limit} {incr g} {
      set clear [flow_edge_clear $rules $axis [expr {$edge + $sign * $g}] $sign $m]
      if {$clear && $start < 0} {
        set start $g
      } elseif {!$clear && $start >= 0} {
        set end [expr {$g - 1}]
        break
      }
    }
    if {$start < 0} {
      error "flow: no growth up to [ord::dbu_to_microns $limit] um clears the obstruction edge at $axis [ord::dbu_to_microns $edge]"
    }
    if {$end < 0} {
      set end $limit
    }
    set g [expr {$start == 0 ? 0 : ($start + $end) / 2}]
    lappend grown [expr {$edge + $sign * $g}]
  }
  lassign $grown x1 y1 x2 y2
  set result [list $x1 $y1 $x2 $y2]
  flow_step [format "routing obstruction grown by %s nm (west south east north)" \
    [join [lmap old $box new $result {expr {round(1000.0 * abs([ord::dbu_to_microns [expr {$new - $old}]]))}}] " "]]
  return $result
}
