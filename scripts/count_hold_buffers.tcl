# Hold buffers of a database by class: scan shift links, input-port registers, macro inputs, other functional paths.
# A hold buffer is an instance that repair_timing -hold named hold*. Each series string of hold buffers is followed
# back to its driver and on to its loads; the string is classed by the first rule that matches:
#   scan   every load is a scan input (SI) of a flop
#   macro  a load is a pin of a macro
#   port   the driver, through buffers, is an input port
#   other  anything else (functional register-to-register paths)
# usage: CHECK_DB=DB openroad -exit scripts/count_hold_buffers.tcl

set db $::env(CHECK_DB)
read_db $db
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# the output and input pins of a buffer
proc buffer_pins {inst} {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm } elseif {[$iterm isInputSignal]} { set in $iterm }
  }
  return [list $in $out]
}

# loads of a net, through hold buffers
proc hold_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lassign [buffer_pins $inst] in out
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend loads {*}[hold_loads [$out getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# tell whether a net is driven, through buffers and inverters, by an input port
proc from_port {net depth} {
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
  }
  if {$depth > 6} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    lassign [buffer_pins [$iterm getInst]] in out
    if {$in eq "" || [$in getNet] eq "NULL"} { return 0 }
    return [from_port [$in getNet] [expr {$depth + 1}]]
  }
  return 0
}

set total 0
array set count {scan 0 macro 0 port 0 other 0}
array set strings {scan 0 macro 0 port 0 other 0}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  lassign [buffer_pins $inst] in out
  set driver_net [$in getNet]
  # class each string once, at its first buffer (the one whose input net has no hold buffer driver)
  set first 1
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set first 0 }
  }
  if {!$first} continue
  # count the buffers of this string
  set members 0
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach member $frontier {
      incr members
      lassign [buffer_pins $member] min mout
      foreach iterm [[$mout getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} { lappend next [$iterm getInst] }
      }
    }
    set frontier $next
  }
  set loads [hold_loads [$out getNet]]
  set class other
  set all_si [llength $loads]
  foreach load $loads {
    if {[[$load getMTerm] getName] ne "SI"} { set all_si 0 }
  }
  if {$all_si} {
    set class scan
  } else {
    foreach load $loads {
      if {[[[$load getInst] getMaster] isBlock]} { set class macro }
    }
    if {$class eq "other" && [from_port $driver_net 0]} { set class port }
  }
  incr count($class) $members
  incr strings($class)
}
set classed [expr {$count(scan) + $count(macro) + $count(port) + $count(other)}]
puts [format "hold_buffers: %s: %d hold buffers, %d classed" $db $total $classed]
foreach class {scan port macro other} {
  puts [format "hold_buffers: %-6s %5d buffers in %5d strings (%.1f%%)" $class $count($class) $strings($class) \
    [expr {$total ? 100.0 * $count($class) / $total : 0}]]
}
if {$classed != $total} {
  puts "hold_buffers: FAIL [expr {$total - $classed}] hold buffers not classed"
  exit 1
}
