# Synthesis

source $::env(FLOW_TECH)
source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)

# read the cells and macros as black boxes
set seq_lib [lsearch -inline -glob $tech(libs,SS,L) *SEQ_LVT*]
set map_libs {}
foreach flavour $block(synth_flavours) {
  set map_libs [concat $map_libs $tech(libs,SS,$flavour)]
}
foreach lib [concat $map_libs [list $tech(macro_lib)]] {
  yosys read_liberty -lib $lib
}

# read the RTL, its parameters from the environment
set parameters {}
foreach name $block(parameters) {
  lappend parameters -G $name=$::env($name)
}
yosys read_slang --top $block(top) {*}$parameters {*}$::env(FLOW_RTL)
yosys hierarchy -check -top $block(top)

# optimize flat
yosys synth -flatten -top $block(top) -noabc
yosys opt_clean -purge

# keep register names for equivalence
yosys splitnets
yosys rename -wire t:\$_*DFF*

# map flops to DFFHQNx1 and the synchronizer flops to their reset flop
set dont_use_args {}
foreach pattern $tech(dont_use) {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3*
yosys opt

# map logic for delay at SS
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 5.0"
close $constraints
yosys abc -D $block(synth_delay) {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
yosys insbuf -buf {*}$tech(buffer)

# check and report
yosys check -assert -mapped
yosys tee -o $out/synth.stat stat {*}$liberty_args -liberty $tech(macro_lib)
yosys write_verilog -noexpr -nohex -nodec $out/synth.v
