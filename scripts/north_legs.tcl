# North legs into the slices

source flow/scripts/platform.tcl
source flow/opa_top.cfg.tcl

proc fail {message} {
  puts "north_legs: error: $message"
  exit 1
}

# Take the inputs
foreach name {NORTH_LEGS_DB NORTH_LEGS_SPEF NORTH_LEGS_VIEW NORTH_LEGS_BUDGET_PS NORTH_LEGS_PORTS NORTH_LEGS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $timing(report_corner)
set database $::env(NORTH_LEGS_DB)
set parasitics $::env(NORTH_LEGS_SPEF)
set view $::env(NORTH_LEGS_VIEW)
set budget $::env(NORTH_LEGS_BUDGET_PS)
set libraries [kit_lib_files $design(vt) $corner {}]
foreach path [concat $libraries [list $view $database $parasitics] $timing(sdc)] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
file mkdir $::env(NORTH_LEGS_OUT)

# Read the slice's mean inner insertion from its view
source flow/top/slice_clock.tcl
set inner [slice_insertion_ps $view]

# Read the corner's libraries, the layout, the constraints and the parasitics
suppress_message STA 1212
define_corners $corner
foreach path $libraries {
  read_liberty -corner $corner $path
}
read_liberty -corner $corner $view
read_db $database
set ::clock_tree_built 1
foreach path $timing(sdc) {
  read_sdc $path
}
set_propagated_clock [all_clocks]
utl::teeStringBegin
read_spef -corner $corner $parasitics
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-\d+\].*$} $messages line]} {
  fail "while reading $parasitics: $line"
}
sta::worst_slack -max
puts "north_legs: read $database and $parasitics at $corner, slice inner insertion [format %.1f $inner] ps"

# Measure every north input leg against its slice's mean register clock
# A leg is the latest arrival at the slice pin less the slice pin's clock
# arrival and the slice's mean inner insertion, as the slice's budget counts it.
set table [open $::env(NORTH_LEGS_OUT)/legs.csv w]
puts $table "slice,pin,arrival_ps,slice_registers_ps,leg_ps"
set worst -1e9
set worst_pin ""
set count 0
foreach cell [get_cells -filter "ref_name == $slice(master)"] {
  set clock_pin [get_pins -of_objects $cell -filter "name == core_clk"]
  set reference [expr {[get_property $clock_pin arrival_max_rise] + $inner}]
  foreach pattern $::env(NORTH_LEGS_PORTS) {
    foreach pin [get_pins -quiet -of_objects $cell -filter "name =~ $pattern && direction == input"] {
      set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "[get_full_name $pin] has no arrival"
      }
      set leg [expr {$arrival - $reference}]
      puts $table [format "%s,%s,%.1f,%.1f,%.1f" [get_full_name $cell] [get_full_name $pin] $arrival $reference $leg]
      incr count
      if {$leg > $worst} {
        set worst $leg
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
close $table
if {$count == 0} {
  fail "no north input pin matched $::env(NORTH_LEGS_PORTS)"
}
puts [format "north_legs: %d north input pins, worst leg %.1f ps at %s against the %s ps budget" $count $worst $worst_pin $budget]
if {$worst > $budget} {
  puts "north_legs: FAIL"
  exit 1
}
puts "north_legs: PASS"
