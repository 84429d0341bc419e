# Clock tree report

source flow/top/slice_clock.tcl

# Summarize a list of numbers
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# Compare the top's registers with the slices' own registers
set slice_names [::clock_arrival::macros]
set latencies [::clock_arrival::latencies]
set record [open $out/reports/${clock_stage}_clocks.txt w]
foreach clock_name [lsort [dict keys $latencies]] {
  foreach scene $timing(corners) {
    set top {}
    set slices {}
    dict for {pin corners} [dict get $latencies $clock_name] {
      if {![dict exists $corners $scene]} {
        continue
      }
      set time [expr {[dict get $corners $scene] * 1e12}]
      if {[[[$pin instance] cell] name] in $slice_names} {
        lappend slices $time
      } else {
        lappend top $time
      }
    }
    lassign [spread $top] low mean high
    set line [format "clock %s corner %s registers %d insertion_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f" \
      $clock_name $scene [llength $top] $mean $low $high [expr {$high - $low}]]
    if {[llength $slices] > 0} {
      set inner [slice_insertion_ps $slice(lib,$scene)]
      lassign [spread $slices] slice_low slice_mean slice_high
      append line [format " slice_pins_ps %.1f to %.1f slice_inner_ps %.1f slice_registers_ps %.1f top_minus_slices_ps %.1f" \
        $slice_low $slice_high $inner [expr {$slice_mean + $inner}] [expr {$mean - $slice_mean - $inner}]]
    }
    puts "clock_report: $line"
    puts $record $line
  }
}

# Report the worst slew at the clock pins of registers, clock gates and slices
set worst_slew 0.0
set worst_pin {}
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
foreach pin [concat [sta::all_registers -clock_pins] $gate_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock_pin_slew_ps %.1f at %s" $worst_slew $worst_pin]
puts "clock_report: $line"
puts $record $line
close $record
