# Functional ECO: patch, place and route

set flow_corners {slow SS fast FF}
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/timing.tcl
source $::env(FLOW_LIB)/eco_patch.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports

# read the released database, the patch and the block's settings
read_db $::env(FLOW_START)
source $out/patch.tcl
source $::env(FLOW_ECO)
set db_block [ord::get_db_block]
set start_cells {}
foreach inst [$db_block getInsts] {
  dict set start_cells [$inst getName] 1
}
flow_step "eco: [dict size $start_cells] cells in [file tail $::env(FLOW_START)]"

# copy the cones, drop the dead gates and stitch the added flops into the chains, with the incremental global route
# following every edit
flow_eco_route_start
set new_cells [flow_eco_apply $eco_siblings]
set swept [flow_eco_sweep $eco(old_nets)]
flow_eco_scan_insert $eco_siblings $::env(FLOW_START_CHAINS) $out/scan_chains.txt

# place the new cells in the fill
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set fill_removed [flow_eco_place $new_cells $fillers $eco(pad_sites)]
global_connect

# time with estimated wires
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
set_dont_use $tech(dont_use)
estimate_parasitics -placement
set new_setup [flow_eco_pin_slack $new_cells max]
set new_hold [flow_eco_pin_slack $new_cells min]
flow_step [format "eco: new cells' inputs estimated at setup %.1f ps, hold %.1f ps" $new_setup $new_hold]

# Repair the new nets' slew and capacitance where the block asks for it, and hold on the new cells: every other cell
# and net is dont_touch, and the new buffers take fill spans like the patch's cells.
set repair_design [expr {[info exists eco(repair_design)] && $eco(repair_design)}]
if {$repair_design || $new_hold < $eco(hold_margin)} {
  set new_nets {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set new_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$db_block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]] && ![llength [$net getBTerms]]} {
      set_dont_touch [sta::find_net [$net getName]]
    }
  }

  # The old cells stay free here, since a buffer inserted before the loads of a net driven anew reconnects their pins.
  if {$repair_design} {
    repair_design
  }
  foreach inst [$db_block getInsts] {
    if {$inst ni $new_cells && [dict exists $start_cells [$inst getName]]} {
      set_dont_touch [sta::find_instance [$inst getName]]
    }
  }
  if {[flow_eco_pin_slack $new_cells min] < $eco(hold_margin)} {
    repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $eco(setup_margin)
  }

  # lift the guard, since the buffers' placement replaces fill cells
  foreach inst [$db_block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$db_block getNets] {
    $net setDoNotTouch 0
  }
  set buffers {}
  foreach inst [$db_block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && $inst ni $new_cells} {
      lappend buffers $inst
    }
  }
  set fill_removed [concat $fill_removed [flow_eco_place $buffers $fillers $eco(pad_sites)]]
  set new_cells [concat $new_cells $buffers]
  foreach inst $buffers {
    flow_eco_changed_cell $inst
  }
  global_connect
  estimate_parasitics -placement
  flow_step [format "eco: %d buffers, new cells' inputs estimated at setup %.1f ps, hold %.1f ps" \
    [llength $buffers] [flow_eco_pin_slack $new_cells max] [flow_eco_pin_slack $new_cells min]]
}

# route the changed nets
set names $eco_changed_nets
flow_eco_route $names $out/reports/route_drc.rpt $out/reports/route_router.log $out/reports/route_retry_nets.txt
flow_route_summary eco_route $out/reports/route_drc.rpt
foreach name $names {
  set net [$db_block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "flow: net $name has no wire after the route"
  }
}

# record what changed
set handle [open $out/reports/changes.txt w]
puts $handle "added [llength $new_cells] [lsort [lmap inst $new_cells {$inst getName}]]"
puts $handle "removed_gates [llength $swept] [lsort $swept]"
puts $handle "removed_fill [llength $fill_removed] [lsort $fill_removed]"
puts $handle "rerouted [llength $names] [lsort $names]"
close $handle

# Write the database before extraction, which drops the router's patches.
write_db $out/route.odb
flow_extract $out/route.spef
flow_report_corners eco_route
