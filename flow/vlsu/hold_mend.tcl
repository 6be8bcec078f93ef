# VLSU hold mend on the routed ECO

# Repair hold once more on the ECO's own extraction. The ECO routes every net again after its repair, which moved
# hold by up to 8.5 ps in run full6 (a scan input at +3.5 ps at FF in sign-off after a repair to 12 ps). Only the
# new buffers move, and only their nets are routed again, so every other route stays as extracted.
set block(mend_hold_margin) 12
set block(mend_setup_margin) 5

# time the ECO's routes at both corners
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
source $tech(layer_rc)
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set_dont_use $tech(dont_use)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_OUT)/eco.spef
}
flow_step [format "final: hold before the mend %.1f ps at SS, %.1f ps at FF" \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# lock the placed cells, so that only new buffers move
set db_block [ord::get_db_block]
set mend_before {}
set mend_locked {}
foreach inst [$db_block getInsts] {
  dict set mend_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend mend_locked $inst
  }
}

# repair and legalize
repair_timing -hold -hold_margin $block(mend_hold_margin) -setup_margin $block(mend_setup_margin)
detailed_placement
foreach inst $mend_locked {
  $inst setPlacementStatus PLACED
}

# route the nets of new, resized or moved cells again
set mend_cells 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $mend_before $name] && [dict get $mend_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr mend_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $mend_nets} {
      lappend mend_nets [$net getName]
    }
  }
}
flow_step [format "final: hold mend to %.0f ps changed %d cells, estimated hold %.1f ps at SS, %.1f ps at FF" \
  $block(mend_hold_margin) $mend_cells [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
