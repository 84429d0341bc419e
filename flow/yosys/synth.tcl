# Synthesis

yosys -import
source flow/scripts/platform.tcl
source $::env(FLOW_CONFIG)
read_design_file $design(file)

set top $design(name)
set out $::env(FLOW_OUT)
file mkdir $out/reports

puts "synth: $top from [llength $design(rtl)] files"

# Read cells and macros as black boxes
set cell_libs [kit_lib_files $design(vt) slow {}]
set macro_libs [kit_lib_files {} slow $design(macros)]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions]
if {[info exists top_parameters]} {
  foreach {name value} $top_parameters {
    lappend slang_args -G $name=$value
    puts "synth: $name = $value"
  }
}
read_slang {*}$slang_args {*}$design(rtl)
setattr -unset init
hierarchy -check -top $top
yosys proc

# Mark synchronizer stages, which stay out of the scan chains
foreach module $synth(scan_exclude_modules) {
  setattr -set scan_exclude 1 $module/t:* $module\$*/t:*
}

# Generic synthesis, flat, adders as Kogge-Stone carry trees
synth -top $top -flatten -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name each flop after the register bit it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops to the first flavour's cells, which have scan twins
set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $design(vt) 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map logic for delay
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth(abc_driver)"
puts $channel "set_load $synth(abc_load_ff)"
close $channel
set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}
puts "synth: ABC delay target $synth(abc_delay_ps) ps"
abc -D $synth(abc_delay_ps) {*}$liberty {*}$dont_use -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf BUFx2_ASAP7_75t_[vt_tag [lindex $design(vt) 0]] A Y
check -assert -mapped

# Report and write
tee -q -o $out/scan_exclude.txt select -list a:scan_exclude t:*DFF* %i
foreach lib $macro_libs {
  lappend liberty -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
puts "synth: wrote $out/synth.v"
