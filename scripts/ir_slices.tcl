# Supply geometry above the slices

source flow/scripts/platform.tcl
source flow/opa_top.cfg.tcl

set database $::env(IR_SLICES_DB)
set slice_lef $::env(IR_SLICES_LEF)
set dump_path $::env(IR_SLICES_DUMP)
set layers {M5 M6 M7}

# Read the layouts as the top's flow does
foreach path [kit_lef_files $design(vt) {}] {
  read_lef $path
}
read_lef $slice_lef
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set dump [open $dump_path.part w]
puts $dump "units $dbu"
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# List the slices
set slice_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $slice(master)} {
    continue
  }
  set box [$inst getBBox]
  puts $dump "inst [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      puts $dump "supply [$inst getName] [[$iterm getMTerm] getName] $net_name"
    }
  }
  incr slice_count
}
puts "ir_slices: $slice_count instances of $slice(master)"

# Write the pins, wires and vias of each supply net
# A via's boxes are stated about its origin, so the origin is found from the
# placed box and the lowest corner of the via's own boxes.
foreach net_name $pdn(nets) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ir_slices: no net $net_name in $database"
  }
  puts $dump "net $net_name [$net getSigType]"

  set pin_count 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          puts $dump "pin $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          incr pin_count
        }
      }
    }
  }

  set wire_count 0
  set via_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          puts $dump "wire $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          incr wire_count
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom ni $layers || $top ni $layers} {
        continue
      }
      set cut_layer ""
      set cuts 0
      set low_x ""
      set low_y ""
      set cut_box {}
      foreach shape [$via getBoxes] {
        set low_x [expr {$low_x eq "" ? [$shape xMin] : min($low_x, [$shape xMin])}]
        set low_y [expr {$low_y eq "" ? [$shape yMin] : min($low_y, [$shape yMin])}]
        if {[[$shape getTechLayer] getType] ne "CUT"} {
          continue
        }
        set cut_layer [[$shape getTechLayer] getName]
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$cuts == 0} {
          set cut_box $corners
        } else {
          set cut_box [list [expr {min([lindex $cut_box 0], [lindex $corners 0])}] \
            [expr {min([lindex $cut_box 1], [lindex $corners 1])}] \
            [expr {max([lindex $cut_box 2], [lindex $corners 2])}] \
            [expr {max([lindex $cut_box 3], [lindex $corners 3])}]]
        }
        incr cuts
      }
      if {$cuts == 0} {
        error "ir_slices: via [$via getName] on $net_name has no cut"
      }
      set origin_x [expr {[$box xMin] - $low_x}]
      set origin_y [expr {[$box yMin] - $low_y}]
      lassign $cut_box x0 y0 x1 y1
      puts $dump "via $net_name $bottom $cut_layer $top $cuts [expr {$origin_x + $x0}] [expr {$origin_y + $y0}]\
        [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]"
      incr via_count
    }
  }
  puts "ir_slices: $net_name: $pin_count pin boxes, $wire_count wires and $via_count vias on [join $layers {, }]"
}

puts $dump "end"
close $dump
file rename -force $dump_path.part $dump_path
puts "ir_slices: wrote $dump_path"
