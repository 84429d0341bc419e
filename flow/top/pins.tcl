# Pin placement

set tech [$db getTech]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set second_north_edge $die_height_2

# Read the pin layers' tracks
foreach {layer direction} {M5 X M6 Y} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set track_list($layer) {}
  foreach coordinate [$grid getGrid$direction] {
    lappend track_list($layer) [expr {$coordinate / double($dbu)}]
  }
}

# Collect the cross-section of a layer's power straps, along x or y
proc strap_spans {layer axis} {
  set spans {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        if {$axis eq "x"} {
          lappend spans [list [expr {[$wire xMin] / double($::dbu)}] [expr {[$wire xMax] / double($::dbu)}]]
        } else {
          lappend spans [list [expr {[$wire yMin] / double($::dbu)}] [expr {[$wire yMax] / double($::dbu)}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# Tell whether a position lies on a strap or within the clearance beside it
proc on_strap {value spans clearance} {
  foreach span $spans {
    lassign $span low high
    if {$value > $low - $clearance && $value < $high + $clearance} {
      return 1
    }
  }
  return 0
}

# Snap a north or south pin to the nearest M5 track that is clear of the M5
# straps and of the pins already placed on that edge
proc free_track {value edge} {
  set first [lindex $::track_list(M5) 0]
  set pitch [expr {[lindex $::track_list(M5) 1] - $first}]
  set count [llength $::track_list(M5)]
  set low [expr {int(floor(($value - $first) / $pitch))}]
  set high [expr {$low + 1}]
  while {$low >= 0 || $high < $count} {
    set low_distance [expr {$low >= 0 ? abs([lindex $::track_list(M5) $low] - $value) : 1e9}]
    set high_distance [expr {$high < $count ? abs([lindex $::track_list(M5) $high] - $value) : 1e9}]
    if {$low_distance <= $high_distance} {
      set index $low
      incr low -1
    } else {
      set index $high
      incr high
    }
    if {[dict exists $::blocked_tracks $index] || [dict exists $::used_tracks $edge,$index]} {
      continue
    }
    dict set ::used_tracks $edge,$index 1
    return [lindex $::track_list(M5) $index]
  }
  error "pins: no free M5 track on the $edge edge"
}

# List the ports of a bus in bit order
proc port_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place one pin at the die edge and remember it
proc put_pin {name layer x y} {
  if {$layer eq "M6"} {
    set size {0.5 0.032}
  } else {
    set size {0.024 0.5}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  dict set ::placed_pins $name [list $layer $x $y]
}

# Find the x of the slice pin that a port connects to, if any
proc slice_pin_x {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::slice(master)} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
  }
  return {}
}

set placed_pins [dict create]

# Keep the north and south pins off the M5 straps, which run to the core's edge
set first_track [lindex $track_list(M5) 0]
set track_pitch [expr {[lindex $track_list(M5) 1] - $first_track}]
set blocked_tracks [dict create]
foreach span [strap_spans M5 x] {
  lassign $span low high
  set low_index [expr {int(floor(($low - $pins(strap_clearance) - $first_track) / $track_pitch)) + 1}]
  set high_index [expr {int(ceil(($high + $pins(strap_clearance) - $first_track) / $track_pitch)) - 1}]
  for {set index $low_index} {$index <= $high_index} {incr index} {
    dict set blocked_tracks $index 1
  }
}
set used_tracks [dict create]

# place_pin reports every pin that it moves from the edge to its centre, as all are here.
suppress_message PPL 70

# North edge, shared by both revisions
# The clock ports sit at the middle of the die, with the fabric-clock ports to
# their west and the command and top scan ports to their east.
set die_middle [expr {$die_right / 2.0}]
set west_of_clock [concat \
  [port_bits ahb_hsel] [port_bits ahb_htrans*] [port_bits ahb_hwrite] [port_bits ahb_hsize*] \
  [port_bits ahb_haddr*] [port_bits ahb_hwdata*] [port_bits ahb_hready] \
  [port_bits ahb_hrdata*] [port_bits ahb_hreadyout] [port_bits ahb_hresp] \
  hresetn hclk]
set east_of_clock [concat core_rst_n cmd_valid [port_bits cmd_data*] cmd_ready \
  scan_en scan_mode {scan_in[8]} {scan_in[9]} {scan_out[8]} {scan_out[9]}]
set x [expr {$die_middle - [llength $west_of_clock] * $pins(north_pitch)}]
foreach name [concat $west_of_clock core_clk $east_of_clock] {
  put_pin $name $pins(north_layer) [free_track $x north] $die_top
  set x [expr {$x + $pins(north_pitch)}]
}

# Put each slice's chain ports over its own scan pins
for {set index 0} {$index < $slice(count)} {incr index} {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set x [slice_pin_x $name]
    if {$x eq ""} {
      error "pins: $name does not reach a slice pin"
    }
    put_pin $name $pins(north_layer) [free_track $x north] $die_top
  }
}

# South edge, each stream under its own slice
for {set index 0} {$index < $slice(count)} {incr index} {
  set stream [concat \
    [lrange [port_bits drv_code*] [expr {16 * $index}] [expr {16 * $index + 15}]] \
    [lrange [port_bits drv_index*] [expr {7 * $index}] [expr {7 * $index + 6}]] \
    [list "drv_valid\[$index\]"]]
  set slice_x [expr {$west_margin + $index * $slice_pitch}]
  set step [expr {($slice_width - 2 * $pins(south_edge_clearance)) / ([llength $stream] - 1)}]
  set spread_x [expr {$slice_x + $pins(south_edge_clearance)}]
  foreach name $stream {
    set x [slice_pin_x $name]
    if {$x eq ""} {
      set x $spread_x
    }
    put_pin $name $pins(south_layer) [free_track $x south] 0
    set spread_x [expr {$spread_x + $step}]
  }
}

# Find the M6 tracks left free by the power straps
set strap_spans [strap_spans $pins(receive_layer) y]
set strap_clearance [expr {$pins(receive_pitch) / 2.0}]

# West and east edges, the receive bus over the upper slice row
# Each output leaves the east edge at the height of its input on the west edge.
set receive_bits [concat valid [lreverse [lsort -integer [lmap name [port_bits rx_in_data*] {
  regexp {\[(\d+)\]} $name all bit
  set bit
}]]]]
set y_limit [expr {$slice_top - $pins(receive_top_clearance)}]
set last_y {}
set receive_low {}
set receive_high {}
foreach y [lreverse $track_list($pins(receive_layer))] {
  if {[llength $receive_bits] == 0} {
    break
  }
  if {$y > $y_limit || ($last_y ne "" && $last_y - $y < $pins(receive_pitch) - 1e-6)} {
    continue
  }
  if {[on_strap $y $strap_spans $strap_clearance]} {
    continue
  }
  set bit [lindex $receive_bits 0]
  set receive_bits [lrange $receive_bits 1 end]
  if {$bit eq "valid"} {
    set west rx_in_valid
    set east rx_out_valid
  } else {
    set west "rx_in_data\[$bit\]"
    set east "rx_out_data\[$bit\]"
  }
  put_pin $west $pins(receive_layer) 0 $y
  put_pin $east $pins(receive_layer) $die_right $y
  set last_y $y
  if {$receive_high eq ""} {
    set receive_high $y
  }
  set receive_low $y
}
if {[llength $receive_bits] > 0} {
  error "pins: [llength $receive_bits] receive bits found no free M6 track"
}
puts [format "pins: receive bus on %s from %.3f to %.3f um, %.3f um under the slice top" \
  $pins(receive_layer) $receive_low $receive_high [expr {$slice_top - $receive_high}]]

# Check that every port is placed, and that only north pins lie above the second revision's edge
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed_pins $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $placed_pins $name] layer x y
  if {$y < $die_top && $y >= $second_north_edge} {
    error "pins: $name at y $y um is above the second revision's north edge $second_north_edge um"
  }
}
if {[llength $missing] > 0} {
  error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}
puts "pins: [dict size $placed_pins] ports placed"
