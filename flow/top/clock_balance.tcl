# Clock balance against the slices

source flow/top/slice_clock.tcl

# Measure how late the top's registers are clocked against the slices' own, in ps
proc top_lateness_ps {scene} {
  global slice
  set slice_names [::clock_arrival::macros]
  set top {}
  set pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set time [expr {[dict get $corners $scene] * 1e12}]
    if {[[[$pin instance] cell] name] in $slice_names} {
      lappend pins $time
    } else {
      lappend top $time
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  return [expr {$top_mean - $pin_mean - [slice_insertion_ps $slice(lib,$scene)]}]
}

# Find the buffers in series that feed a clock pin alone, nearest the pin first
proc delay_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      break
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Take a buffer out of its chain, joining its load to its input net
proc remove_chain_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The tree builder balances each slice pin by the largest internal clock
# arrival in the slice's view, which clocks the top's registers after the
# slices' mean register arrival. The delay buffers that it put ahead of the
# register tree and of each clock gate are taken out, nearest the sink first,
# until the top's mean arrival lies within half a buffer delay of the slices'
# mean.
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend chains [delay_chain [$inst findITerm CLK]]
  }
}
set register_root [[ord::get_db_block] findInst clkbuf_regs_0_core_clk]
if {$register_root eq "NULL"} {
  error "clock_balance: no register tree root for core_clk"
}
lappend chains [delay_chain [$register_root findITerm A]]
puts "clock_balance: delay chains of [join [lmap chain $chains {llength $chain}] {, }] buffers ahead of the clock gates and the register tree"

set scene $timing(report_corner)
estimate_parasitics -placement
set lateness [top_lateness_ps $scene]
puts [format "clock_balance: the top's registers %.1f ps after the slices' at %s" $lateness $scene]
set removed 0
set step $cts(balance_tolerance_ps)
while {$lateness > $step / 2.0} {
  if {$removed >= [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]} {
    break
  }
  foreach chain $chains {
    remove_chain_buffer [lindex $chain $removed]
  }
  incr removed
  estimate_parasitics -placement
  set now [top_lateness_ps $scene]
  set step [expr {$lateness - $now}]
  set lateness $now
  puts [format "clock_balance: %d buffers out of each chain, the top's registers %.1f ps after the slices' at %s" \
    $removed $lateness $scene]
}
