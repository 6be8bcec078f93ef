# Scan insertion

# swap every plain flop for the scan flop, scan enable on SE
proc flow_scan_swap {} {
  global tech
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $tech(scan_flop)]
  set enable [[$block findBTerm $::block(scan_enable)] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech(flop)} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }
  flow_step "scan: [llength $flops] flops swapped for $tech(scan_flop)"
}

# find the clock port behind a clock pin, through gates and buffers
proc flow_scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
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
    set next ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
        set next $pin
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# tell whether a flop takes data from another clock domain within a few gates
proc flow_scan_first_stage {inst domain domains} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[dict exists $domains [$driver getName]]} {
          if {[dict get $domains [$driver getName]] ne $domain} {
            return 1
          }
          continue
        }
        if {[[$driver getMaster] isSequential]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# order flops in bands across the core, alternating direction
proc flow_scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(floor([ord::dbu_to_microns $y] / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order the flops of one clock port by clock branch, then by location. Flops that share a clock net (one clock gate,
# or the ungated clock) follow each other, in bands within the branch, and the branches follow each other in bands
# of their centres. A shift link then crosses from one gated branch to another only where a branch ends, because
# gated branches reach their flops tens of picoseconds apart and every such link needs hold buffers.
proc flow_scan_order_by_branch {flops band} {
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $branches {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {int(floor([ord::dbu_to_microns [expr {round($y)}]] / (4 * $band)))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[flow_scan_order [dict get $branches [lindex $item 2]] $band]
  }
  flow_step "scan: [llength $flops] flops ordered in [dict size $branches] clock branches"
  return $ordered
}

# stitch chains by clock branch and location, write the chain list
proc flow_scan_stitch {chain_file} {
  global tech block
  set db_block [ord::get_db_block]
  set domains {}
  set members {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(scan_flop)} continue
    set port [flow_scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "flow: scan flop [$inst getName] has no clock port"
    }
    dict set domains [$inst getName] $port
    dict lappend members $port $inst
  }

  set chain 0
  set file [open $chain_file w]
  foreach {port count} $block(scan_clock_chains) {
    if {![dict exists $members $port]} {
      error "flow: no scan flop on $port"
    }
    set flops [flow_scan_order_by_branch [dict get $members $port] 10.0]
    set total [llength $flops]
    set length [expr {int(ceil(double($total) / $count))}]
    # stitch even when too long, so that the placement goes on and the floorplan check reports the miss
    if {$length > $block(chain_max)} {
      puts "flow: WARNING $total flops on $port need chains of $length, over $block(chain_max)"
    }
    for {set k 0} {$k < $count} {incr k} {
      set links [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
      # keep a synchronizer's first stage off the chain end
      set last [expr {[llength $links] - 1}]
      while {$last > 0 && [flow_scan_first_stage [lindex $links $last] $port $domains]} {
        set links [linsert [lreplace $links $last $last] 0 [lindex $links $last]]
      }
      flow_scan_link $db_block $chain $links
      puts $file "$chain $port [llength $links] [[lindex $links 0] getName] [[lindex $links end] getName]"
      flow_step "scan: chain $chain on $port, [llength $links] flops"
      incr chain
    }
  }
  close $file
  if {$chain != $block(chains)} {
    error "flow: $chain chains stitched, $block(chains) planned"
  }
}

# connect the scan input, the flops and the scan output of one chain
proc flow_scan_link {db_block chain links} {
  set input [$db_block findBTerm "$::block(scan_in)\[$chain\]"]
  set output [$db_block findBTerm "$::block(scan_out)\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "flow: no scan ports for chain $chain"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block "$::block(scan_in)_$chain"]
    $input connect $net
  }
  foreach inst $links {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $db_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # drop the tie that held scan_out low
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    set drivers {}
    foreach pin [$tied getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads
      }
    }
    if {!$loads} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }
}
