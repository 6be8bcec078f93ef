# Integration notes timing tables

set tables_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "integration_tables"}]
set step [expr {[info exists ::env(TABLES_STEP)] ? $::env(TABLES_STEP) : ""}]
set corners {SS TT FF}

proc say {text} {
  puts "$::tables_name: $text"
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

if {![info exists ::env(TABLES_WORK)]} {
  fail "TABLES_WORK is not set"
}
set work $::env(TABLES_WORK)

# Interfaces in table order, with the port patterns of the constraints. A port belongs to the interface whose
# pattern matches it with the most characters, so disp_cmp_valid is completion and not dispatch.
set interfaces {
  {cache read request}  {dc_rreq_*}
  {cache read response} {dc_rresp_*}
  {cache write}         {dc_wreq_*}
  dispatch              {disp_*}
  completion            {disp_cmp_*}
  {register-file write} {rf_wr0_* rf_wr1_*}
  {register-file read}  {rf_rd0_* rf_rd1_*}
  APB                   {apb_*}
}

# The resets are timed by set_max_delay or at the clock edge, and the scan ports against half a period, so none of
# them has an interface budget.
set left_out {rst_n apb_rst_n scan_*}

# interface of a port name, or "" for none
proc interface_of {name} {
  set best ""
  set length 0
  foreach {interface patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [string length $pattern] > $length} {
        set best $interface
        set length [string length $pattern]
      }
    }
  }
  return $best
}

# tab-separated lines of a file, each checked for its field count
proc read_lines {file} {
  set fields_of {mean 3 budget 2 ports 3 slack 6 worst_setup 3 macro_setup 3 macro_hold 3 flops 5}
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set lines {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {![dict exists $fields_of $kind] || [llength $fields] != [dict get $fields_of $kind] + 1} {
      fail "$file:$number: cannot read '$line'"
    }
    lappend lines $fields
  }
  close $channel
  return $lines
}

# a figure in ps with thousands separated, signed for a slack
proc figure {value {digits 1} {sign ""}} {
  if {![string is double -strict $value]} {
    fail "no figure where one is needed ('$value')"
  }
  set text [format "%${sign}.${digits}f" $value]
  while {[regsub {^([-+]?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

if {$step eq "inputs"} {
  package require json
  foreach key {TABLES_REPORT TABLES_LIMITS TABLES_CLOCKS} {
    if {![info exists ::env($key)]} {
      fail "$key is not set"
    }
  }
  set output {}

  # read the sign-off mean clock arrival of every clock and corner
  set report $::env(TABLES_REPORT)
  if {[catch {
    set channel [open $report]
    set data [json::json2dict [read $channel]]
    close $channel
  } message]} {
    fail "cannot read $report: $message"
  }
  if {![dict exists $data figures]} {
    fail "$report holds no figures"
  }
  set figures [dict get $data figures]
  foreach clock $::env(TABLES_CLOCKS) {
    set means {}
    foreach corner $corners {
      set key clock_arrival_${clock}_func_${corner}_ns
      if {![dict exists $figures $key]} {
        fail "$report holds no figure $key, the sign-off mean clock arrival of $clock at $corner in the functional mode"
      }
      set value [dict get $figures $key]
      if {![string is double -strict $value] || $value <= 0.0} {
        fail "$report gives $key as '$value', which is no clock arrival"
      }
      lappend output [list mean $clock $corner [expr {1000.0 * $value}]]
      lappend means [format "%.1f" [expr {1000.0 * $value}]]
    }
    say "sign-off mean arrival of $clock: [join $means { / }] ps at [join $corners { / }]"
  }

  # read the budget of each interface from the port tables of the limits
  set limits $::env(TABLES_LIMITS)
  if {![file readable $limits]} {
    fail "cannot read $limits"
  }
  set channel [open $limits]
  set tables {}
  set table ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[string index $line 0] eq "\["} {
      if {$table ne ""} {
        lappend tables $table
      }
      set table [expr {$line eq {[[timing.port]]} ? [dict create line $number] : ""}]
      continue
    }
    if {$table eq ""} continue
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      fail "$limits:$number: cannot read '$line'"
    }
    if {$key eq "name"} {
      if {![regexp {^\[(.*)\]$} $value -> names]} {
        fail "$limits:$number: cannot read the names in '$line'"
      }
      dict set table name [regexp -all -inline {[^\s",]+} $names]
    } elseif {$key in {input_ns output_ns}} {
      if {![regexp {^\[\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]$} $value -> low high]} {
        fail "$limits:$number: cannot read the budget in '$line'"
      }
      dict set table $key [expr {1000.0 * $high}]
    }
  }
  close $channel
  if {$table ne ""} {
    lappend tables $table
  }
  foreach {interface patterns} $interfaces {
    set found {}
    foreach pattern $patterns {
      foreach table $tables {
        if {![dict exists $table input_ns] || ![dict exists $table name]} continue
        foreach name [dict get $table name] {
          if {[string match $name $pattern]} {
            dict set found [dict get $table line] $table
          }
        }
      }
    }
    if {[dict size $found] != 1} {
      fail "$limits: [dict size $found] port tables with a budget match the $interface ports ($patterns), not one"
    }
    set table [lindex [dict values $found] 0]
    if {![dict exists $table output_ns] || [dict get $table input_ns] != [dict get $table output_ns]} {
      fail "$limits: the $interface ports have no single budget for inputs and outputs"
    }
    lappend output [list budget $interface [dict get $table input_ns]]
  }
  say "budgets of [expr {[llength $interfaces] / 2}] interfaces read from $limits"

  set channel [open $work/inputs.tsv w]
  foreach fields $output {
    puts $channel [join $fields "\t"]
  }
  close $channel
  exit 0
}

if {$step eq "corner"} {
  source scripts/check_open.tcl
  set figures {}

  # worst path of a search, as slack, start, end and the kinds of their cells
  proc worst_path {side args} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
      set slack [get_property $path_end slack]
      if {[llength $worst] && $slack >= [lindex $worst 0]} continue
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set worst [list $slack [get_full_name $start] [get_full_name $end] \
        [check_pin_kind $start]/[check_pin_kind $end]]
    }
    return $worst
  }

  # Read the parasitics ahead of the constraints, as sign-off does, so that each budget takes the same reference
  # register nearest the mean clock arrival.
  check_guard {
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
      error "the session's time unit is [sta::unit_scale time] s, and the tables are written in ps"
    }
    check_parasitics
    check_constraints
    check_say "$check_corner: [current_design] with $check_parasitics, mode $check_mode"
  }

  # sort the ports into interfaces
  check_guard {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set members {}
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set skip 0
      foreach pattern $left_out {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip} continue
      set interface [interface_of $name]
      if {$interface eq ""} {
        error "port $name belongs to no interface"
      }
      dict lappend members "$interface [get_property $port direction]" $port
    }
  }

  # worst input and output slack of each interface
  check_guard {
    foreach {interface patterns} $interfaces {
      set inputs [expr {[dict exists $members "$interface input"] ? [dict get $members "$interface input"] : {}}]
      set outputs [expr {[dict exists $members "$interface output"] ? [dict get $members "$interface output"] : {}}]
      if {![llength $inputs] && ![llength $outputs]} {
        error "no port found for interface $interface ($patterns)"
      }
      lappend figures [list ports $interface [llength $inputs] [llength $outputs]]
      foreach {direction ports} [list input $inputs output $outputs] {
        if {![llength $ports]} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
          set worst [worst_path $delay $side $ports]
          if {![llength $worst]} {
            error "no $check path [expr {$direction eq "input" ? "from" : "to"}] the $interface ${direction}s"
          }
          lappend figures [concat slack ${direction}_$check [list $interface] $worst]
        }
      }
      check_say [format "%s: %-20s %3d inputs, %3d outputs" $check_corner $interface [llength $inputs] [llength $outputs]]
    }
  }

  # worst setup path of the block, and the paths from dc_wreq_ready to the macros
  check_guard {
    set worst [worst_path max]
    if {![llength $worst]} {
      error "no setup path"
    }
    lappend figures [concat worst_setup [lrange $worst 0 2]]
    set macros [get_cells -hierarchical -filter "ref_name == $block(macro)" *]
    set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
    foreach {check delay} {setup max hold min} {
      set worst [worst_path $delay -from [get_ports dc_wreq_ready] -to $macro_pins]
      if {![llength $worst]} {
        error "no $check path from dc_wreq_ready to the [llength $macros] $block(macro) macros"
      }
      lappend figures [concat macro_$check [lrange $worst 0 2]]
    }
  }

  # late clock arrival at every flop, by clock
  check_guard {
    set arrivals {}
    foreach pin [check_clock_pins] {
      if {[check_pin_kind $pin] ne "flop"} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        error "flop clock pin [get_full_name $pin] has no clock arrival"
      }
      foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $arrival
      }
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $arrivals $name]} {
        error "clock $name reaches no flop"
      }
      set values [dict get $arrivals $name]
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend figures [list flops $name [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
      check_say [format "%s: %s at %d flops, least %.1f, mean %.1f, most %.1f ps" \
        $check_corner $name [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
    }
  }

  # write the figures once all are found
  check_guard {
    set file $work/$check_corner.tsv
    set channel [open $file.part w]
    foreach fields $figures {
      puts $channel [join $fields "\t"]
    }
    close $channel
    file rename -force $file.part $file
  }
  check_say "$check_corner: [llength $figures] figures written to $file"
  exit 0
}

if {$step eq "tables"} {
  if {![info exists ::env(TABLES_RUN)] || $::env(TABLES_RUN) eq ""} {
    fail "TABLES_RUN is not set"
  }
  set run $::env(TABLES_RUN)
  set setup_corner SS
  set hold_corner FF

  # gather the figures of every corner
  set means {}
  set budgets {}
  foreach fields [read_lines $work/inputs.tsv] {
    switch [lindex $fields 0] {
      mean { dict set means [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      budget { dict set budgets [lindex $fields 1] [lindex $fields 2] }
      default { fail "$work/inputs.tsv: unexpected line [join $fields { }]" }
    }
  }
  set figures {}
  foreach corner $corners {
    foreach fields [read_lines $work/$corner.tsv] {
      set kind [lindex $fields 0]
      switch $kind {
        ports { dict set figures $corner ports [lindex $fields 1] [lrange $fields 2 3] }
        slack { dict set figures $corner [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end] }
        flops { dict set figures $corner flops [lindex $fields 1] [lrange $fields 2 end] }
        default { dict set figures $corner $kind [lrange $fields 1 end] }
      }
    }
  }

  foreach corner $corners {
    set clocks [expr {[dict exists $figures $corner flops] ? [dict keys [dict get $figures $corner flops]] : {}}]
    if {[lsort $clocks] ne [lsort [dict keys $means]]} {
      fail "$corner has flop arrivals for [join $clocks { and }], sign-off means for [join [dict keys $means] { and }]"
    }
  }

  # slack table
  set lines {}
  lappend lines ".. list-table:: Worst slack against the budgets, ps (run $run)"
  lappend lines "   :header-rows: 1" "   :widths: 28 12 15 15 15 15" ""
  lappend lines "   * - Interface" "     - Budget" "     - Input setup" "     - Input hold" "     - Output setup" \
    "     - Output hold"
  set at_macro {}
  set port_worst {}
  foreach {interface patterns} $interfaces {
    if {![dict exists $budgets $interface]} {
      fail "no budget for $interface in $work/inputs.tsv"
    }
    lappend lines "   * - $interface" "     - [figure [dict get $budgets $interface] 0]"
    foreach {direction check corner} [list input setup $setup_corner input hold $hold_corner \
                                          output setup $setup_corner output hold $hold_corner] {
      if {![dict exists $figures $corner ports $interface]} {
        fail "$corner gives no port count for $interface"
      }
      set count [lindex [dict get $figures $corner ports $interface] [expr {$direction eq "input" ? 0 : 1}]]
      if {$count == 0} {
        lappend lines "     -"
        continue
      }
      if {![dict exists $figures $corner ${direction}_$check $interface]} {
        fail "$corner gives no $direction $check slack for $interface"
      }
      lassign [dict get $figures $corner ${direction}_$check $interface] slack start end kinds
      lappend lines "     - [figure $slack 1 +]"
      if {[string match *macro* $kinds]} {
        lappend at_macro "$interface $direction $check ($start to $end)"
      }
      if {$check eq "setup" && (![llength $port_worst] || $slack < [lindex $port_worst 0])} {
        set port_worst [list $slack $start $end $interface $direction]
      }
    }
  }
  lappend lines ""

  # worst paths named in the notes
  foreach kind {worst_setup macro_setup macro_hold} corner [list $setup_corner $setup_corner $hold_corner] {
    if {![dict exists $figures $corner $kind]} {
      fail "$corner gives no $kind figure"
    }
  }
  lassign [dict get $figures $setup_corner worst_setup] slack start end
  lappend lines "The worst setup path of the block at $setup_corner runs from ``$start`` to ``$end`` at [figure $slack 1 +] ps."
  lassign $port_worst slack start end interface direction
  lappend lines "The worst setup path in the table is the $interface $direction from ``$start`` to ``$end`` at\
    [figure $slack 1 +] ps."
  set setup [dict get $figures $setup_corner macro_setup]
  set hold [dict get $figures $hold_corner macro_hold]
  lappend lines "The paths from ``dc_wreq_ready`` to the macro pins have [figure [lindex $setup 0] 1 +] ps of setup at\
    $setup_corner (``[lindex $setup 2]``) and [figure [lindex $hold 0] 1 +] ps of hold at $hold_corner (``[lindex $hold 2]``)."
  if {[llength $at_macro]} {
    lappend lines "These worst paths in the table start or end at a macro: [join $at_macro {, }]."
  } else {
    lappend lines "None of the worst paths in the table starts or ends at a macro."
  }
  lappend lines ""

  # clock table
  lappend lines ".. list-table:: Insertion delay from the clock pin, ps (run $run, functional mode)"
  lappend lines "   :header-rows: 1" "   :widths: 52 16 16 16" "" "   * - Figure"
  foreach corner $corners {
    lappend lines "     - $corner"
  }
  foreach clock [dict keys $means] {
    lappend lines "   * - ``$clock``, mean that the budgets count from (sign-off)"
    foreach corner $corners {
      lappend lines "     - [figure [dict get $means $clock $corner]]"
    }
    set counts {}
    set cells {}
    foreach corner $corners {
      if {![dict exists $figures $corner flops $clock]} {
        fail "$corner gives no flop arrivals for $clock"
      }
      lassign [dict get $figures $corner flops $clock] count least mean most
      dict set counts $count 1
      lappend cells "     - [figure $least 0] / [figure $mean 0] / [figure $most 0]"
    }
    if {[dict size $counts] != 1} {
      fail "$clock reaches [join [dict keys $counts] { and }] flops at different corners"
    }
    lappend lines "   * - ``$clock``, all [figure $count 0] flops, least, mean and most (own check)" {*}$cells
  }

  puts [join $lines "\n"]
  exit 0
}

fail "TABLES_STEP must be inputs, corner or tables, not '$step'"
