# VLSU block settings

set block(top) vlsu
set block(parameters) {QUEUE_DEPTH}
set block(macro) fakeregfile_64x64

# clocks in ps
set block(core_clock) clk
set block(clock_ports) {clk apb_clk}
set block(clock_period) 1250
set block(setup_uncertainty) 37

# synthesis delay target: the period less uncertainty, 5% derate and flop overhead
set block(synth_flavours) {L SL}
set block(synth_delay) [expr {round($block(clock_period) * 0.95 - $block(setup_uncertainty) - 90)}]

# outline
set block(utilization) 0.52
set block(aspect) 2.0
set block(core_margin) 2.16
set block(tap_distance) 25

# macro rows
set block(channel_min) 12.0
set block(macro_halo) 1.0

# monitor keep-out, lower-left corner as a fraction of the die
set block(keepout_size) 15.0
set block(keepout_x) 0.70
set block(keepout_y) 0.40

# scan
set block(scan_enable) scan_en
set block(scan_in) scan_in
set block(scan_out) scan_out
set block(chains) 16
set block(chain_max) 600
set block(scan_clock_chains) {clk 15 apb_clk 1}

# placement
set block(place_density) 0.62
set block(max_fanout) 24

# Drive plan (flow/lib/drive_plan.tcl): on paths within drive_plan_slack of the final clock, plus the stage's own
# setup margin, no driver of x1 or less drives more than drive_plan_wire of wire. From the estimate's error by driver
# and wire class along the correlation paths of run full4: x1 drivers on 2 to 4 fF erred by up to 7 ps, on 4 to 8 fF
# by up to 12.7 ps a stage, and the paths over the correlation limit held three such stages.
set block(drive_plan_slack) 150
set block(drive_plan_wire) 3.0
set block(slvt_max) 0.25

# setup margins of the repairs at placement, after the tree and at global route, from the losses of a run
source [file join [file dirname [info script]] margins.tcl]
set block(global_route_hold_margin) 10

# Hold margin left at FF after the routed ECO: the 4 to 6 ps that flat timing at the chip can lose inside a block
# (integration notes, hold), rounded up to 6 ps. The ECO repairs to it plus the 5.4 ps that its own routing cost on
# run full4 (repaired to 10 ps, extracted at 4.6 ps), rounded up: 12 ps.
set block(final_hold_margin) 6

# layer RC of the estimates: the platform's, fitted to this block's extraction (generated, see its header)
set tech(layer_rc) [file normalize [file join [file dirname [info script]] layer_rc.tcl]]
