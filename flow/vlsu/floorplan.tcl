# VLSU floorplan

source $::env(FLOW_LIB)/pins.tcl

set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set die [$db_block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_left + $core_right) / 2.0}]
set slot [expr {($middle - $core_left) / 4.0}]

# find the beat buffer banks by their master
set banks {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $block(macro)} continue
  if {![regexp {u_([ls])db\W.*u_bank([0-3])\W} [$inst getName] -> kind bank]} {
    error "flow: macro [$inst getName] belongs to no beat buffer bank"
  }
  dict set banks $kind $bank $inst
}
foreach kind {l s} {
  if {![dict exists $banks $kind] || [dict size [dict get $banks $kind]] != 4} {
    error "flow: expected four banks in the [expr {$kind eq "l" ? "load" : "store"}] beat buffer"
  }
}

# snap down to a multiple of the grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_bank {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Put both macro rows against the north edge with their pins on the M4 track grid, which starts at 0.012 with a
# 0.048 pitch, the same offset that the macro's own pins have from its origin.
set site_width [ord::dbu_to_microns [[flow_site $tech(site)] getWidth]]
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set macro_master [[ord::get_db] findMaster $block(macro)]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set macro_y [snap [expr {$core_top - $macro_height}] $track]

# load banks over the west half, pins west into the channel on their left
for {set bank 0} {$bank < 4} {incr bank} {
  set slot_left [expr {$core_left + $bank * $slot}]
  set x [snap [expr {$slot_left + $slot - $macro_width}] $site_width]
  set channel [expr {$x - $slot_left}]
  if {$channel < $block(channel_min)} {
    error "flow: load bank $bank channel $channel um"
  }
  place_bank [dict get $banks l $bank] $x $macro_y R0
  flow_step [format "load bank %d at %.3f %.3f R0, channel %.2f um" $bank $x $macro_y $channel]
}

# store banks over the east half, mirrored so that the pins face the channel on their right
for {set bank 0} {$bank < 4} {incr bank} {
  set slot_left [expr {$middle + $bank * $slot}]
  set x [expr {[snap [expr {$slot_left - 1e-6}] $site_width] + $site_width}]
  set channel [expr {$slot_left + $slot - $x - $macro_width}]
  if {$channel < $block(channel_min)} {
    error "flow: store bank $bank channel $channel um"
  }
  place_bank [dict get $banks s $bank] $x $macro_y MY
  flow_step [format "store bank %d at %.3f %.3f MY, channel %.2f um" $bank $x $macro_y $channel]
}

# monitor keep-out on the row and site grid, no cells and no wires below M5
set row_height [ord::dbu_to_microns [[flow_site $tech(site)] getHeight]]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set keepout_x [expr {$core_left + round(($block(keepout_x) * $die_width - $core_left) / $site_width) * $site_width}]
set keepout_y [expr {$core_bottom + round(($block(keepout_y) * $die_height - $core_bottom) / $row_height) * $row_height}]
set keepout_width [expr {ceil($block(keepout_size) / $site_width - 1e-6) * $site_width}]
set keepout_height [expr {ceil($block(keepout_size) / $row_height - 1e-6) * $row_height}]
set keepout [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_width}] [expr {$keepout_y + $keepout_height}]] {
  ord::microns_to_dbu $value
}]
odb::dbBlockage_create $db_block {*}$keepout
# The routing obstruction is the keep-out grown off the traps of the track grid: in run full3, with the west edge
# 27 nm from an M3 track, a wire on that track was legal but its via's M2 pad was 13 nm from the obstruction (18 is
# the rule), and the router left it so after 64 iterations.
set obstruction [flow_obstruction_box $keepout {M1 M2 M3 M4}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $db_block [[ord::get_db_tech] findLayer $layer] {*}$obstruction
}
# Cut the rows one row and 1.08 um beyond the keep-out, because the rails on its edges are trimmed with the blocked
# layers and would leave the next cells without a supply.
set halo_x [ord::microns_to_dbu [expr {20 * $site_width}]]
set halo_y [ord::microns_to_dbu $row_height]
flow_cut_rows [expr {[lindex $keepout 0] - $halo_x}] [expr {[lindex $keepout 1] - $halo_y}] \
  [expr {[lindex $keepout 2] + $halo_x}] [expr {[lindex $keepout 3] + $halo_y}]
flow_step [format "keep-out %.3f %.3f, %.3f x %.3f um" $keepout_x $keepout_y $keepout_width $keepout_height]

# cache pins on the north edge, data bits over their bank
for {set bank 0} {$bank < 4} {incr bank} {
  set low [expr {64 * $bank}]
  set load_pins {}
  set store_pins {}
  for {set bit $low} {$bit < $low + 64} {incr bit} {
    lappend load_pins "dc_rresp_data\[$bit\]"
    lappend store_pins "dc_wreq_data\[$bit\]"
  }
  if {$bank == 3} {
    set load_pins [concat $load_pins [flow_ports dc_rreq_valid dc_rreq_ready dc_rreq_addr* dc_rreq_id* dc_rresp_valid dc_rresp_id* dc_rresp_err]]
  }
  if {$bank == 0} {
    set store_pins [concat [flow_ports dc_wreq_valid dc_wreq_ready dc_wreq_addr* dc_wreq_mask*] $store_pins]
  }
  set load_left [expr {$core_left + $bank * $slot}]
  set store_left [expr {$middle + $bank * $slot}]
  flow_place_pins $load_pins north M5 $load_left [expr {$load_left + $slot}]
  flow_place_pins $store_pins north M5 $store_left [expr {$store_left + $slot}]
}

# dispatch in the south centre, register-file writes south-west, reads south-east
set dispatch [flow_ports disp_valid disp_ready disp_op* disp_cmp_* disp_sb_empty]
set dispatch_half 18.0
flow_place_pins $dispatch south M5 [expr {$middle - $dispatch_half}] [expr {$middle + $dispatch_half}]
flow_place_pins [flow_ports rf_wr0_* rf_wr1_*] south M5 $core_left [expr {$middle - $dispatch_half - 2.0}]
flow_place_pins [flow_ports rf_rd0_* rf_rd1_*] south M5 [expr {$middle + $dispatch_half + 2.0}] $core_right

# scan, APB outputs, clocks and resets, APB inputs up the west edge
set west [flow_ports scan_in* scan_en scan_mode scan_out* apb_prdata* apb_pready apb_pslverr \
  rst_n clk apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*]
flow_place_pins $west west M4 $core_bottom $core_top

# every port must have a place
foreach bterm [$db_block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "flow: port [$bterm getName] has no pin"
  }
}
flow_step "pins: [llength [$db_block getBTerms]] placed"
