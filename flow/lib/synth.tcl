# Synthesis of one level to ASAP7 cells (yosys -c)

yosys -import
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $::env(BLOCK_SETUP)
set out $::env(BUILD_DIR)

set libs [kit_liberty L SS]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
foreach file $::env(SYNTH_SOURCES) {
  read_verilog -defer -sv $file
}
foreach file $::env(SYNTH_BLACKBOXES) {
  read_verilog -defer -lib -sv $file
}
dict for {name value} $synth_parameters {
  chparam -set $name $value $synth_top
}
hierarchy -check -top $synth_top

# Generic synthesis
# Adders take a Kogge-Stone carry network, because the default ripple carry of a 32-bit counter
# alone is longer than the clock period at the slow corner.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $synth_top -flatten -run :fine -extra-map $carry_map {*}$synth_args
opt -purge
synth -top $synth_top -run fine: -extra-map $carry_map {*}$synth_args
opt -purge

# Registers are named after the signals they drive, so that reports and the scan chains can be read.
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# Gates
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load $abc_load_ff"
close $constr
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_period_ps -script $abc_script -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
