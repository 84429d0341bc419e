# Scan chain stitching

set block [ord::get_db_block]
set band_height [expr {round($scan(band_height) * [$block getDbUnitsPerMicron])}]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 13 "scan port $name not found"
  }
  return [$bterm getNet]
}

# Collect the scan flops that the swap left unstitched. Synchronizer stages
# and flops with an asynchronous set or reset were never swapped, so they
# stay out of the chain.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
    utl::error FLW 14 "scan flop [$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] == 0} {
  utl::error FLW 15 "no scan flop to stitch"
}

# Order the flops in one loop from scan_in to scan_out, both on the north
# edge: down the west half of each band of rows, then up the east half,
# snaking in x inside each band.
set die [$block getDieArea]
set top [$die yMax]
set bands [dict create]
foreach flop $flops {
  dict lappend bands [expr {($top - [lindex $flop 2]) / $band_height}] $flop
}
set west {}
set east {}
set turn 0
foreach band [lsort -integer [dict keys $bands]] {
  set members [lsort -integer -index 1 [dict get $bands $band]]
  set half [expr {[llength $members] / 2}]
  set west_part [lrange $members 0 [expr {$half - 1}]]
  set east_part [lrange $members $half end]
  if {$turn % 2} {
    lappend west {*}[lreverse $west_part]
    set east [concat $east_part $east]
  } else {
    lappend west {*}$west_part
    set east [concat [lreverse $east_part] $east]
  }
  incr turn
}
set chain [concat $west $east]

# Stitch each SI to the QN of the flop before it
set previous [port_net scan_in]
set length 0
foreach flop $chain {
  set inst [lindex $flop 0]
  set scan_in [$inst findITerm SI]
  $scan_in disconnect
  $scan_in connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
    [$inst findITerm QN] connect $previous
  }
  incr length
}

# Move scan_out from its tie-off onto the last QN, then remove the tie-off
# and any buffer that drove only it
set scan_out [$block findBTerm scan_out]
set tie_net [$scan_out getNet]
$scan_out disconnect
$scan_out connect $previous
set removed 0
while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
  set loads {}
  set driver NULL
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0 || $driver eq "NULL"} {
    break
  }
  set next NULL
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set other_loads [lsearch -all -inline -not [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : ""}}] {}]
    if {[llength $other_loads] == 1} {
      set next $net
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $tie_net
  incr removed
  set tie_net $next
}

# Write the chain in shift order. SDFH has QN only, so each flop inverts:
# a bit reaches scan_out after as many edges as there are flops, inverted
# when that count is odd.
set inverted [expr {$length % 2}]
set channel [open $out/reports/scan_chain.txt w]
puts $channel "chain scan_in scan_out"
puts $channel "length $length"
puts $channel "inverted $inverted"
foreach flop $chain {
  puts $channel [[lindex $flop 0] getName]
}
close $channel
puts "scan: one chain of $length flops from scan_in to scan_out, [expr {$inverted ? {inverted} : {not inverted}}] at scan_out, $removed tie-off cells removed"
