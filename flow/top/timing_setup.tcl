# Top timing setup

# Read the constraints
set sdc_files $timing(sdc)
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  set sdc_files $::env(FLOW_SDC)
}
foreach path $sdc_files {
  # Stop on any warning while the constraints are read, so that a command
  # whose objects match nothing fails the stage.
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings] > 0} {
    error "timing_setup: [llength $warnings] warnings while reading $path:\n[join $warnings \n]"
  }
  puts "timing_setup: read $path"
}

# Time through asynchronous clears
# cmd_ready falls through two clear arcs when core_rst_n falls, and the
# constraints bound that path. OpenSTA skips clear arcs by default, so the
# path would be left to no stage's repair.
set ::sta_preset_clear_arcs_enabled 1

# Free the scan controls
# The functional constraints hold scan_en and scan_mode at 0, which keeps
# repair from buffering their nets. The flow lets them switch instead, so that
# they reach every scan flop and clock gate buffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
# Drop their setup at the core period, which no mode has: the functional mode
# holds them and the shift mode gives them 4 ns of a 10 ns period.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Set wire models and cells kept out
# The derates come with the constraints.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $synth(dont_use)
