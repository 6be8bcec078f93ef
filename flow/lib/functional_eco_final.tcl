# Functional ECO: timing on the extracted routes, fill and final database

set flow_corners {slow SS fast FF}
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/timing.tcl
source $::env(FLOW_LIB)/eco_patch.tcl
set out $::env(FLOW_OUT)

# read the routed patch with its extraction
read_db $out/route.odb
source $::env(FLOW_ECO)
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
source $tech(layer_rc)
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
foreach corner {slow fast} {
  read_spef -corner $corner $out/route.spef
}
flow_report_corners eco_final

# the new cells' inputs at each corner
set db_block [ord::get_db_block]
set handle [open $out/reports/changes.txt]
set new_names [lrange [lindex [split [read $handle] "\n"] 0] 2 end]
close $handle
set new_cells [lmap name $new_names {$db_block findInst $name}]
set new_setup [flow_eco_pin_slack $new_cells max]
set new_hold [flow_eco_pin_slack $new_cells min]
flow_step [format "eco: new cells' inputs extracted at setup %.1f ps, hold %.1f ps" $new_setup $new_hold]
if {$new_setup < 0 || $new_hold < $block(final_hold_margin)} {
  error [format "flow: the new cells miss on the extracted routes (setup %.1f ps, hold %.1f ps against %.1f)" \
    $new_setup $new_hold $block(final_hold_margin)]
}

# fill the sites of removed gates and the rest of split fill cells
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set before [llength [$db_block getInsts]]
filler_placement $fillers
flow_step "eco: [expr {[llength [$db_block getInsts]] - $before}] fill cells added"
global_connect
check_placement -verbose
report_design_area
flow_check_supplies
flow_route_summary eco_final $out/reports/route_drc.rpt

# write the database, the DEF for the stream and the netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list {*}$fillers $tech(tap)] $out/final.v
