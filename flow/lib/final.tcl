# Fill and final database

set flow_corners {slow SS fast FF}
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/checks.tcl
set out $::env(FLOW_OUT)

# read the repaired design
read_db $out/eco.odb

# the router's last report is the ECO's when the ECO routed again
set drc_report $out/reports/eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $out/reports/route_drc.rpt
}

# find the nets of the router's last violations
set handle [open $drc_report]
set mend_nets {}
foreach line [split [read $handle] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $mend_nets} {
      lappend mend_nets $name
    }
  }
}
close $handle

# Let the block mend what the ECO's route left, adding the nets that it changes to the list. A block's mend must
# keep the router's patches, so it times the ECO's extraction (eco.spef) and does not extract again.
if {[file exists $::env(FLOW_BLOCK)/hold_mend.tcl]} {
  source $::env(FLOW_BLOCK)/hold_mend.tcl
}

# Nets whose pins lost their access points in an earlier try of this stage, kept in a file by the Makefile's loop
set retry_file $out/reports/final_retry_nets.txt
if {[file exists $retry_file]} {
  set handle [open $retry_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne "" && $name ni $mend_nets} {
      lappend mend_nets $name
    }
  }
  close $handle
}

# Route those nets again from an incremental global route. The router can stop on a pin that has no access point
# (DRT-1231) in a net it was not asked to touch. A second route in the same session then starts over on every net,
# so the pin's net is written to the retry file and the stage ends, for the Makefile to run it again.
if {[llength $mend_nets]} {
  flow_step "final: routing [llength $mend_nets] nets again: [join [lrange $mend_nets 0 19]][expr {[llength $mend_nets] > 20 ? " ..." : ""}]"
  source $tech(layer_rc)
  set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
  set_global_routing_layer_adjustment $tech(signal_layers) 0.25
  set_global_routing_layer_adjustment M2 0.4
  set db_block [ord::get_db_block]
  global_route -start_incremental
  foreach name $mend_nets {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
      error "flow: no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc_report $out/reports/final_drc.rpt
  set route_log $out/reports/final_route.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text match pin]} {
      error "flow: the mending route stopped: $message"
    }
    set iterm [$db_block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "flow: no net on $pin after DRT-1231"
    }
    set handle [open $retry_file a]
    puts $handle [[$iterm getNet] getName]
    close $handle
    flow_step "final: retry, $pin has no access point, its net joins the next try"
    exit 3
  }
}

# Fill every gap in the rows with plain fillers of each flavour in use, since the placer matches the implant of
# the neighbours. Decap cells are left out, because their M1 can break spacing to wires that are already routed.
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area
flow_check_supplies
flow_route_summary final $drc_report

# write the database, the DEF for the stream and the netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list {*}$fillers $tech(tap)] $out/final.v
