# Clock tree and timing repair

set flow_corners {slow SS fast FF}
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/timing.tcl
set out $::env(FLOW_OUT)

# read the placement with ideal clocks
read_db $out/place.odb
flow_read_sdc $::env(FLOW_SDC)
source $tech(layer_rc)
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set_dont_use $tech(dont_use)
estimate_parasitics -placement

# build the tree and legalize its buffers
source $::env(FLOW_BLOCK)/clock.tcl
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree, so that the port budgets count from the mean register arrival.
# The scan inputs keep their hold checks with the scan enable held low, so the shift paths are repaired here as well.
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
flow_check_constraints
flow_report_clock tree
flow_report_corners tree

# delay the port registers that the tree left early, then legalize the new buffers
source $::env(FLOW_BLOCK)/port_clock.tcl
if {[delay_early_port_registers cts] > 0} {
  detailed_placement
  estimate_parasitics -placement
  flow_report_clock ports
}

# Size up weak drivers of long wires on near-critical paths (drive plan). The routed ECO applies the plan again. At
# global route the resizer refuses cells changed outside its own repair (EST-0104), so the plan is not applied there.
source $::env(FLOW_LIB)/drive_plan.tcl
if {[flow_drive_plan cts [expr {$block(drive_plan_slack) + $block(clock_setup_margin)}] $block(drive_plan_wire)]} {
  detailed_placement
  estimate_parasitics -placement
}

# repair setup at SS and hold at FF, with margins for routing
flow_step "repair timing"
repair_timing -setup -setup_margin $block(clock_setup_margin) -repair_tns 100
# The hold repair may not take a path's setup slack under the same margin (-setup_margin), so that the margin that
# the setup repair left for routing is not spent on hold buffers.
repair_timing -hold -hold_margin $block(clock_hold_margin) -setup_margin $block(clock_setup_margin) \
  -max_buffer_percent $block(clock_hold_buffers)
detailed_placement
check_placement -verbose
global_connect
flow_check_supplies
estimate_parasitics -placement
flow_report_clock clock
flow_report_corners clock
flow_report_hold_classes clock $block(clock_hold_margin)

write_db $out/cts.odb
