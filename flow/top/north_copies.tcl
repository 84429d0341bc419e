# Distribution register placement

# Find the slice pins that a net reaches, through one inverter or buffer at most
proc slice_loads {net depth} {
  global slice
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $slice(master)} {
      lappend loads $iterm
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set inner [slice_loads [$output getNet] [expr {$depth - 1}]]
          if {$inner eq "none"} {
            return none
          }
          lappend loads {*}$inner
        }
      }
    } else {
      return none
    }
  }
  return $loads
}

# Move every flop that drives only one pair of slices over that pair
# The copies of a pair gather above the channel between its two slices, so
# that each copy reaches its pins within 60 um, well inside the north inputs'
# 450 ps budget, and the pair's copies share a compact clock cluster.
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice(master)} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set copy_y [expr {$slice_top + round(($floorplan(slice_halo) + 2 * $floorplan(row_height)) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match *DFF* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set loads {}
  set followers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set found [slice_loads [$iterm getNet] 1]
      if {$found eq "none"} {
        set loads {}
        break
      }
      lappend loads {*}$found
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $slice(master)} {
          lappend followers [$load getInst]
        }
      }
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set slices [lsort -unique [lmap load $loads {[$load getInst] getName}]]
  if {[llength $slices] > 2} {
    continue
  }
  set x 0
  foreach name $slices {
    set box [[$block findInst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {$x / [llength $slices]}]
  foreach cell [concat [list $inst] $followers] {
    $cell setLocation $x $copy_y
    $cell setPlacementStatus PLACED
  }
  incr moved
}
if {$moved == 0} {
  error "north_copies: no flop drives a single pair of slices"
}
puts "north_copies: moved $moved flops over the slices they drive"
