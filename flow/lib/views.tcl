# Hand-off views of the routed block

# Run with FLOW_VIEWS=layout for the abstract, netlist and parasitics, then with FLOW_VIEWS=constraints once for
# each mode's SDC in FLOW_SDC, because one session cannot drop the constraints that it has read.
set part $::env(FLOW_VIEWS)
if {$part eq "constraints"} {
  set flow_corners {ss SS tt TT ff FF}
}
source $::env(FLOW_LIB)/open.tcl
set out $::env(FLOW_OUT)
set views $out/views
set top $block(top)
file mkdir $views

# read the final layout
read_db $out/final.odb

if {$part eq "layout"} {
  # Write the abstract, open over the monitor keep-out, before the extraction, which drops the router's patches
  # from the wires.
  source $::env(FLOW_LIB)/abstract.tcl

  # extract the routed wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules

  # The kit's extraction rules hold a single model (DensityRate 1 0), so the slow, typical and fast corners share
  # one extraction, as in sign-off. Each corner still gets its own file.
  write_spef $views/${top}_ss.spef
  if {![file exists $views/${top}_ss.spef] || [file size $views/${top}_ss.spef] == 0} {
    error "flow: no parasitics written to $views/${top}_ss.spef"
  }
  file copy -force $views/${top}_ss.spef $views/${top}_tt.spef
  file copy -force $views/${top}_ss.spef $views/${top}_ff.spef
  flow_step "views: wrote ${top}_ss.spef, ${top}_tt.spef and ${top}_ff.spef"

  # write the netlist without fill, decaps and taps
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
  flow_step "views: wrote $top.lef and $top.v"
} elseif {$part eq "constraints"} {
  # read the parasitics at all three corners, so that each port budget counts from a register that lies near the
  # mean clock arrival at every corner
  read_spef $views/${top}_ss.spef
  set ::clock_tree_built 1
  flow_read_sdc $::env(FLOW_SDC)

  # write the constraints as read, every budget a number against its reference register
  set sdc $views/[file tail $::env(FLOW_SDC)]
  write_sdc -no_timestamp $sdc
  flow_step "views: wrote [file tail $sdc]"
} else {
  error "flow: FLOW_VIEWS must be layout or constraints, not $part"
}
