# Placement repair and legalization

source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/report.tcl
set out $::env(FLOW_OUT)

# read the stitched placement with the scan enable free, so that its net is buffered like any other
read_db $out/global_place.odb
set ::flow_scan_free 1
flow_read_sdc $::env(FLOW_SDC)
source $tech(layer_rc)
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set_dont_use $tech(dont_use)
estimate_parasitics -placement

# Put a buffer between each switching port and its logic, as sign-off requires, so that every later repair sees it.
flow_step "repair design"
buffer_ports -inputs -outputs -buffer_cell [lindex $tech(buffer) 0]

# Repair slew, load and fanout, then legalize. The fanout limit makes the repair build a tree for the scan enable,
# where a slew repair alone strings its buffers into a chain.
set_max_fanout $block(max_fanout) [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

# Hold the scan enable low from here on, as the functional mode does, because these constraints would time the
# shift paths at the core period.
set_case_analysis 0 [get_ports $block(scan_enable)]
flow_report repair_design

# size up weak drivers of long wires on near-critical paths (drive plan)
source $::env(FLOW_LIB)/drive_plan.tcl
if {[flow_drive_plan place [expr {$block(drive_plan_slack) + $block(place_setup_margin)}] $block(drive_plan_wire)]} {
  detailed_placement
  estimate_parasitics -placement
}

# repair setup at SS
flow_step "repair timing"
repair_timing -setup -setup_margin $block(place_setup_margin) -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
flow_check_supplies
estimate_parasitics -placement
flow_report place

write_db $out/place.odb
write_verilog $out/place.v
