# VLSU timing ECO

source $::env(FLOW_BLOCK)/port_clock.tcl
set block(eco_setup_margin) 5
set block(eco_hold_margin) 12

set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min]
flow_step [format "eco: repair setup %.1f ps and hold %.1f ps" $setup_slack $hold_slack]

# lock the placed cells, so that only new and resized cells move
set db_block [ord::get_db_block]
set before {}
set locked {}
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# delay the port registers that routing left early
delay_early_port_registers eco

# Size up weak drivers of long wires on near-critical paths (drive plan), and let them move. The window reaches the
# worst eco_drive_paths setup endpoints at SS, the paths that the correlation of estimate and extraction is judged
# on, plus eco_drive_cushion for the slack that this ECO and the final route move (run full5's ECO raised the worst
# slack by 18.4 ps). Full5's one correlation path over lay 145 ps from critical, outside the plan's 155 ps window at
# the ECO by its extracted slack there, and owed 11.6 ps of its error to an OAI21x1, which has no stronger variant:
# such drivers get a buffer after them (flow/lib/eco_drive.tcl).
set block(eco_drive_paths) 200
set block(eco_drive_cushion) 50
source $::env(FLOW_LIB)/drive_plan.tcl
source $::env(FLOW_LIB)/eco_drive.tcl
set planned_before {}
foreach inst $locked {
  dict set planned_before [$inst getName] [[$inst getMaster] getName]
}
set population_slack [flow_eco_population_slack $block(eco_drive_paths) slow]
set drive_window [expr {max($block(drive_plan_slack) + $block(eco_setup_margin), $population_slack + $block(eco_drive_cushion))}]
flow_step [format "eco: the worst %d setup endpoints reach %.1f ps, drive plan window %.1f ps" \
  $block(eco_drive_paths) $population_slack $drive_window]
flow_drive_plan eco $drive_window $block(drive_plan_wire)
flow_eco_drive_buffers eco $drive_window $block(drive_plan_wire)
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $planned_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# mend the few slew misses at SS
repair_design -slew_margin 10

# repair on the extracted wires, with the routes of changed nets estimated
repair_timing -setup -setup_margin $block(eco_setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $block(eco_hold_margin) -setup_margin $block(eco_setup_margin)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# count the nets whose cells were added, resized or moved
set changed_nets {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
flow_step "eco: [dict size $changed_nets] nets changed"

# Route every signal net again from new guides. An incremental global route of only the changed nets left guides
# that missed their pins, and the detailed router stopped on 945 broken nets.
foreach net [$db_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $tech(signal_layers) 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -congestion_report_file $::env(FLOW_OUT)/reports/eco_congestion.rpt -congestion_iterations 50
global_connect

# route the design
detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt -verbose 1

# Save the routes now: extract_parasitics drops the router's patches from the database.
write_db $::env(FLOW_OUT)/eco.odb
set ::eco_written 1

# time the new wires
flow_extract $::env(FLOW_OUT)/eco.spef
flow_report_clock eco
flow_report_corners eco
flow_report_hold_classes eco $block(final_hold_margin)
