# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer stages that synthesis marked
set excluded [dict create]
set channel [open $out/scan_exclude.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    dict set excluded $name 1
  }
}
close $channel

set enable_term [$block findBTerm $scan(enable_port)]
if {$enable_term eq "NULL"} {
  utl::error FLW 10 "scan enable port $scan(enable_port) not found"
}
set enable_net [$enable_term getNet]

# Sort the flops
set candidates {}
set kept_sync 0
set kept_async 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(DFF|SDF|ASYNC)} [$master getName]]} {
    continue
  }
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    incr kept_async
  } elseif {[dict exists $excluded [$inst getName]]} {
    incr kept_sync
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    lappend candidates [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {![string match SDFH* [$master getName]]} {
    utl::error FLW 11 "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
if {$kept_sync != [dict size $excluded]} {
  utl::error FLW 12 "found $kept_sync of [dict size $excluded] synchronizer stages named by synthesis"
}

# Replace each flop by its scan twin on the same nets. SDFH has QN only, as
# DFFHQN does, so the stitched chains will invert from flop to flop. Until
# the chains are stitched, SI shares the D net, so that the flop captures D
# whatever scan_en is, and SE sits on the scan enable port.
foreach candidate $candidates {
  lassign $candidate inst scan_name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_master [$db findMaster $scan_name]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $enable_net
}

set summary "scan swap: [llength $candidates] flops swapped, $kept_sync synchronizer stages and $kept_async flops with asynchronous set or reset kept"
set channel [open $out/reports/scan_swap.txt w]
puts $channel $summary
close $channel
puts $summary
