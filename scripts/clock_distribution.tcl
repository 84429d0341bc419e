# Clock distribution at one corner

source flow/scripts/platform.tcl
source flow/opa_top.cfg.tcl

set started [clock milliseconds]

proc fail {message} {
  global corner
  puts "clock_distribution: $corner error: $message"
  exit 1
}

proc number {value} {
  return [format %.1f $value]
}

# Take the inputs
set corner -
foreach name {CLOCK_CHECK_CORNER CLOCK_CHECK_DB CLOCK_CHECK_SPEF CLOCK_CHECK_VIEWS CLOCK_CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CHECK_CORNER)
if {$corner ni $timing(corners)} {
  fail "the top has no corner $corner, only $timing(corners)"
}
set database $::env(CLOCK_CHECK_DB)
set parasitics $::env(CLOCK_CHECK_SPEF)
set view $::env(CLOCK_CHECK_VIEWS)/$slice(master)_$corner.lib
set out $::env(CLOCK_CHECK_OUT)
set libraries [kit_lib_files $design(vt) $corner {}]
foreach path [concat $libraries [list $view $database $parasitics] $timing(sdc)] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
file mkdir $out
file delete $out/${corner}_pins.csv $out/${corner}_summary.txt

# Read the slice's mean inner insertion from its view
# The pin group is cut out by its braces, so that an arc of another pin is
# never taken for the clock pin's.
proc inner_insertion_ps {path pin_name} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"\s*;} $text]} {
    fail "$path does not state a time unit of 1ps"
  }
  if {![regexp -indices "pin\\(\\s*\"?$pin_name\"?\\s*\\)\\s*\\\{" $text match]} {
    fail "$path has no pin $pin_name"
  }
  set depth 0
  set end -1
  for {set index [lindex $match 1]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          set end $index
          break
        }
      }
    }
  }
  if {$end < 0} {
    fail "$path: the group of pin $pin_name is not closed"
  }
  set group [string range $text [lindex $match 1] $end]

  set arcs {}
  foreach arc [lrange [split [string map [list "timing()" \x01] $group] \x01] 1 end] {
    if {![regexp {timing_type\s*:\s*(\w+)\s*;} $arc -> kind] || $kind ni {min_clock_tree_path max_clock_tree_path}} {
      continue
    }
    foreach edge {rise fall} {
      if {![regexp "cell_$edge\\(scalar\\)\\s*\\\{\\s*values\\(\\s*\"(\[^\"\]+)\"\\s*\\)" $arc -> value]
          || ![string is double -strict $value] || $value <= 0 || $value > 10000} {
        fail "$path: $kind of pin $pin_name has no readable cell_$edge value"
      }
      dict lappend arcs $kind $value
    }
  }
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $arcs $kind] || [llength [dict get $arcs $kind]] != 2} {
      fail "$path: pin $pin_name needs exactly one $kind arc with rise and fall"
    }
  }
  foreach low [dict get $arcs min_clock_tree_path] high [dict get $arcs max_clock_tree_path] {
    if {$low > $high} {
      fail "$path: min_clock_tree_path $low ps exceeds max_clock_tree_path $high ps"
    }
  }
  set values [concat {*}[dict values $arcs]]
  return [expr {[tcl::mathop::+ {*}$values] / 4.0}]
}

set inner [inner_insertion_ps $view core_clk]
puts "clock_distribution: $corner slice inner insertion [number $inner] ps (mean of min and max clock_tree_path, rise and fall, $view)"

# Read the corner's libraries, the layout and the constraints
suppress_message STA 1212
define_corners $corner
foreach path $libraries {
  read_liberty -corner $corner $path
}
read_liberty -corner $corner $view
read_db $database
foreach path $timing(sdc) {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $path"
  }
}
set_propagated_clock [all_clocks]
# Drop the constraints' 5% derates, so that the arrivals are those of the
# tree as built.
unset_timing_derate

# Read the parasitics
utl::teeStringBegin
read_spef -corner $corner $parasitics
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]
if {[llength $warnings] > 0} {
  fail "[llength $warnings] messages while reading $parasitics, first: [lindex $warnings 0]"
}
puts "clock_distribution: $corner read $database and $parasitics"

# Time the design once before any pin is asked for its arrival, which
# crashes this OpenROAD while the timing graph is not yet built.
sta::worst_slack -max

# Walk each clock's network from its port
# Buffers, inverters and clock gates pass the clock on, and every other load
# ends the walk.
set block [ord::get_db_block]
set clock_nets {}
set gate_pins {}
foreach clock_name {core_clk hclk} {
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no connected port $clock_name"
  }
  set root [get_nets -quiet [string map {\[ \\\[ \] \\\]} [[$port getNet] getName]]]
  if {[llength $root] != 1} {
    fail "no net on port $clock_name"
  }
  set nets [list $root]
  set seen [dict create [get_full_name $root] 1]
  set reached {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    dict lappend clock_nets $clock_name $net
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      dict set reached [get_full_name $pin] 1
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        continue
      }
      if {[get_property $cell is_clock_gate]} {
        if {[get_property $pin is_clock]} {
          dict lappend gate_pins $clock_name $pin
        }
      } elseif {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next in {"" NULL} || [dict exists $seen [get_full_name $next]]} {
          continue
        }
        dict set seen [get_full_name $next] 1
        lappend nets $next
      }
    }
  }
  dict set reached_pins $clock_name $reached
}

# Check the SPEF annotation of every clock net
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set report [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers?\.\n(.*?)Found (\d+) partially unannotated drivers?\.\n?(.*)$} $report \
        -> missing_count missing_list partial_count partial_list]} {
  fail "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split "$missing_list\n$partial_list" \n] {
  if {[string trim $line] ne ""} {
    lappend missing [string trim $line]
  }
}
if {[llength $missing] != $missing_count + $partial_count} {
  fail "the parasitic annotation report lists [llength $missing] drivers for $missing_count and $partial_count"
}
set unannotated {}
set net_count 0
dict for {clock_name nets} $clock_nets {
  foreach net $nets {
    incr net_count
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    if {[llength $drivers] == 0} {
      set drivers [list $clock_name]
    }
    foreach driver $drivers {
      if {$driver in $missing} {
        lappend unannotated "[get_full_name $net] (driver $driver)"
      }
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] clock nets lack parasitics in $parasitics: [join [lrange $unannotated 0 9] {, }]"
}
puts "clock_distribution: $corner $net_count clock nets, every one annotated from the SPEF"

# Read arrival and slew at a clock pin, both in ps
# The arrival is the late one of the rising edge, which leaves the port at 0.
proc pin_timing {pin clock_name} {
  if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    return {}
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew_values [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  foreach value [concat $arrival $slew_values] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
  }
  return [list $arrival [tcl::mathfunc::max {*}$slew_values]]
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# Measure the slice clock pins
set rows {}
set slice_arrivals {}
set slice_cells [get_cells -quiet -filter "ref_name == $slice(master)"]
if {[llength $slice_cells] != $slice(count)} {
  fail "[llength $slice_cells] instances of $slice(master), expected $slice(count)"
}
foreach cell $slice_cells {
  set pin [get_pins -quiet -of_objects $cell -filter "name == core_clk"]
  set name [get_full_name $cell]/core_clk
  if {[llength $pin] != 1 || ![dict exists $reached_pins core_clk $name]} {
    fail "$name is not on the core_clk network"
  }
  set measured [pin_timing $pin core_clk]
  if {$measured eq ""} {
    fail "$name has no core_clk arrival"
  }
  lassign $measured arrival slew
  lappend slice_arrivals $arrival
  lappend rows [list core_clk slice $name $slice(master) $arrival $slew $inner [expr {$arrival + $inner}]]
}

# Measure the top's register clock pins and clock gates
foreach clock_name {core_clk hclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {$reference eq $slice(master)} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $reached_pins $clock_name $name]} {
      fail "$name is clocked by $clock_name off the walked network"
    }
    set measured [pin_timing $pin $clock_name]
    if {$measured eq ""} {
      fail "$name has no $clock_name arrival"
    }
    lassign $measured arrival slew
    lappend arrivals [list $arrival $name]
    lappend rows [list $clock_name register $name $reference $arrival $slew {} {}]
  }
  if {[llength $arrivals] == 0} {
    fail "no registers on $clock_name"
  }
  set register_arrivals($clock_name) $arrivals
  set gate_count($clock_name) 0
  if {[dict exists $gate_pins $clock_name]} {
    foreach pin [dict get $gate_pins $clock_name] {
      set measured [pin_timing $pin $clock_name]
      if {$measured eq ""} {
        fail "[get_full_name $pin] has no $clock_name arrival"
      }
      lassign $measured arrival slew
      lappend rows [list $clock_name clock_gate [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $arrival $slew {} {}]
      incr gate_count($clock_name)
    }
  }
}

# Write the pin table
proc csv_field {text} {
  if {[regexp {[,"]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

set table [open $out/${corner}_pins.csv w]
puts $table "corner,clock,kind,pin,cell,arrival_ps,slew_ps,inner_insertion_ps,register_arrival_ps"
foreach row $rows {
  lassign $row clock_name kind name reference arrival slew inner_value register_value
  set fields [list $corner $clock_name $kind $name $reference [number $arrival] [number $slew]]
  lappend fields [expr {$inner_value eq "" ? "" : [number $inner_value]}]
  lappend fields [expr {$register_value eq "" ? "" : [number $register_value]}]
  puts $table [join [lmap field $fields {csv_field $field}] ,]
}
close $table

# Summarize the corner
foreach clock_name {core_clk hclk} {
  set ordered [lsort -real -index 0 $register_arrivals($clock_name)]
  lassign [summary [lmap item $ordered {lindex $item 0}]] low mean high spread
  set figures(${clock_name}_registers) [llength $ordered]
  set figures(${clock_name}_clock_gates) $gate_count($clock_name)
  set figures(${clock_name}_register_min_ps) "[number $low] [lindex $ordered 0 1]"
  set figures(${clock_name}_register_max_ps) "[number $high] [lindex $ordered end 1]"
  set figures(${clock_name}_register_mean_ps) [number $mean]
  set register_mean($clock_name) $mean
  set register_low($clock_name) $low
  set figures(${clock_name}_register_skew_ps) [number $spread]
  puts "clock_distribution: $corner $clock_name [llength $ordered] top registers and $gate_count($clock_name) clock gates,\
    arrival [number $low] to [number $high] ps, mean [number $mean] ps, skew [number $spread] ps"
}
lassign [summary $slice_arrivals] low slice_mean high spread
set slice_registers [expr {$slice_mean + $inner}]
set balance [expr {$register_mean(core_clk) - $slice_registers}]
set figures(slice_pins) [llength $slice_arrivals]
set figures(slice_pin_min_ps) [number $low]
set figures(slice_pin_max_ps) [number $high]
set figures(slice_pin_spread_ps) [number $spread]
set figures(slice_inner_insertion_ps) [number $inner]
set figures(slice_register_mean_ps) [number $slice_registers]
set figures(top_minus_slice_registers_ps) [number $balance]
# The latest slice's register arrival against the top's earliest register
set figures(top_earliest_before_slice_registers_ps) [number [expr {$high + $inner - $register_low(core_clk)}]]
puts "clock_distribution: $corner slice pins [number $low] to [number $high] ps, spread [number $spread] ps,\
  slice registers [number $slice_registers] ps, the top's registers [number $balance] ps after them"

foreach clock_name {core_clk hclk} {
  set worst($clock_name) {-1 -}
}
foreach row $rows {
  lassign $row clock_name kind name reference arrival slew
  if {$slew > [lindex $worst($clock_name) 0]} {
    set worst($clock_name) [list $slew $name]
  }
}
foreach clock_name {core_clk hclk} {
  set figures(${clock_name}_slew_max_ps) "[number [lindex $worst($clock_name) 0]] [lindex $worst($clock_name) 1]"
  puts "clock_distribution: $corner $clock_name worst clock pin slew [number [lindex $worst($clock_name) 0]] ps at [lindex $worst($clock_name) 1]"
}
set figures(clock_nets) $net_count

set record [open $out/${corner}_summary.txt w]
puts $record "corner $corner"
puts $record "database $database"
puts $record "parasitics $parasitics"
puts $record "view $view"
foreach key [lsort [array names figures]] {
  puts $record "$key $figures($key)"
}
close $record
puts "clock_distribution: $corner wrote $out/${corner}_pins.csv ([llength $rows] pins) and $out/${corner}_summary.txt"
puts "clock_distribution: $corner took [expr {([clock milliseconds] - $started) / 1000}] s"
