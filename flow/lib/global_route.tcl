# Global routing and timing repair

set flow_corners {slow SS fast FF}
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/timing.tcl
set out $::env(FLOW_OUT)

# read the clock tree stage with propagated clocks
read_db $out/cts.odb
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
source $tech(layer_rc)
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set_dont_use $tech(dont_use)

# Route on M2 to M7 with a quarter of each layer held back for the detailed router. M2 carries the pin access of
# the rows, so it keeps more back.
set_global_routing_layer_adjustment $tech(signal_layers) 0.25
set_global_routing_layer_adjustment M2 0.4
file mkdir $out/reports
global_route -congestion_report_file $out/reports/congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
flow_report_clock global_route
flow_report_corners global_route

# repair what the routes moved, then route the changed nets again
flow_step "repair timing"
set setup_margin $block(global_route_setup_margin)
set hold_margin $block(global_route_hold_margin)
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
check_placement -verbose
global_connect
flow_check_supplies
estimate_parasitics -global_routing
flow_report_clock repaired
flow_report_corners repaired
flow_report_hold_classes repaired $hold_margin

write_db $out/global_route.odb
