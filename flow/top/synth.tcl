# Top synthesis

yosys -import
source flow/scripts/platform.tcl
source $::env(FLOW_CONFIG)

set top $design(name)
set out $::env(FLOW_OUT)
file mkdir $out/reports

set rtl $design(rtl)
if {[info exists ::env(FLOW_RTL)] && $::env(FLOW_RTL) ne ""} {
  set rtl $::env(FLOW_RTL)
}
puts "synth: $top from [llength $rtl] files, $slice(master) from $slice(lib,slow)"

# Read the cells and the hardened slice as black boxes
# The slice's ports come from its Liberty view alone, so that a view that no
# longer matches the RTL fails here.
set cell_libs [kit_lib_files $design(vt) slow {}]
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -lib $slice(lib,slow)

# Elaborate
read_slang --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$rtl
setattr -unset init
hierarchy -check -top $top
yosys proc

# Keep the copies of the north distribution registers
# Each copy drives one pair of slices from over that pair, so they must not be
# merged back into one flop.
foreach {module register} $synth(copy_registers) {
  setattr -set keep 1 $module/w:$register %ci1:+\$dff\[Q\] $module\$*/w:$register %ci1:+\$dff\[Q\]
}

# Mark synchronizer stages, which stay out of the scan chains
foreach module $synth(scan_exclude_modules) {
  setattr -set scan_exclude 1 $module/t:* $module\$*/t:*
}

# Generic synthesis, module by module
synth -top $top -noabc

# Name each flop after the register bit it holds
# Flops are named inside their own modules before flattening, so that a stage's
# flops keep its instance path (u_rx_stage_0.out_data[7]) even where they drive
# one of its ports.
splitnets
yosys rename -wire t:*DFF*

# Flatten all but the slices
flatten
opt -fast
opt_clean -purge

# Map flops to the first flavor's cells, which have scan twins
set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $design(vt) 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map logic for delay
set map_libs {}
foreach vt $synth(vt) {
  foreach lib [lsearch -inline -all -glob $cell_libs *_${vt}_*] {
    lappend map_libs -liberty $lib
  }
}
puts "synth: ABC delay target $synth(abc_delay_ps) ps"
abc -D $synth(abc_delay_ps) {*}$map_libs {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf BUFx2_ASAP7_75t_[vt_tag [lindex $design(vt) 0]] A Y
check -assert -mapped

# List the marked flops that the scan swap must keep
# Only flops without an asynchronous pin are listed, since the swap keeps those
# anyway. Brackets are escaped, as the database keeps them in instance names.
tee -q -o $out/scan_exclude.txt select -list a:scan_exclude t:DFFHQN* %i
set channel [open $out/scan_exclude.txt]
set names [string map {\[ \\[ \] \\]} [read $channel]]
close $channel
set channel [open $out/scan_exclude.txt w]
puts -nonewline $channel $names
close $channel

# Report and write
tee -o $out/reports/synth_stat.txt stat {*}$map_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
