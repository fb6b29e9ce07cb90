# DOMAIN SIDES
# No clk_adc register stands east of the luma column's east edge and no
# clk_pix register west of the chroma column's west edge, other than the
# registers at the macros' pins, so that neither tree reaches across the
# array. Timing-driven placement put the line hand-off's entries east of the
# array and its descriptor and status registers west of it, where the clk_pix
# branch round the array made the latest sinks of runs R6 to R9. Registers on
# the wrong side are moved beside the array on their own side at the height
# where they were placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro columns
set column_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend column_boxes [$inst getBBox]
  }
}
set column_edges [lsort -integer -unique [concat [lmap box $column_boxes {$box xMin}] [lmap box $column_boxes {$box xMax}]]]
lassign $column_edges array_west luma_east chroma_west array_east
set side_margin [expr {20 * $dbu}]
set side_depth [expr {60 * $dbu}]

# Registers at the macros' pins: the register that drives an input pin and
# the registers that an output pin drives, through the buffers that
# timing-driven placement put on the way
set pin_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pending [list [list [$iterm getNet] 0]]
    set forward [$iterm isOutputSignal]
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry net depth
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach term [$net getITerms] {
        if {($forward && ![$term isInputSignal]) || (!$forward && ![$term isOutputSignal])} {
          continue
        }
        set other [$term getInst]
        set master [$other getMaster]
        if {[$master isSequential]} {
          dict set pin_registers $other 1
        } elseif {$depth < 3 && [regexp {__(buf|clkbuf|dlygate)} [$master getName]]} {
          foreach next [$other getITerms] {
            if {($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal])} {
              lappend pending [list [$next getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
}

# Registers on each functional clock, through its clock gates
proc domain_registers {block clock} {
  set root ""
  foreach inst [raw_clock_cells $block $clock] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__or2_4" || [string match *clock_or* [$inst getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set root [$output getNet]
      }
    }
  }
  if {$root eq ""} {
    error "Domain sides: no clock OR on $clock"
  }
  set registers {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {[string match *clkgate* [$master getName]] || [string match *dlclkp* [$master getName]]} {
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
          lappend pending [$gated getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

set moved {}
foreach {clock side} {clk_adc west clk_pix east} {
  set strays {}
  foreach inst [domain_registers $block $clock] {
    lassign [$inst getLocation] x y
    if {[dict exists $pin_registers $inst]} {
      continue
    }
    if {($side eq "west" && $x > $chroma_west) || ($side eq "east" && $x < $luma_east)} {
      lappend strays $inst
    }
  }
  set count 0
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $strays] {
    lassign [$inst getLocation] x y
    set offset [expr {$side_margin + ($count % 8) * $side_depth / 8}]
    if {$side eq "west"} {
      set x [expr {$array_west - $offset - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {$array_east + $offset}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend moved $inst
    incr count
  }
  puts [format "Domain sides: %d %s registers moved %s of the macro array" $count $clock $side]
}

# Logic next to the moved registers
# The logic within three cells of a moved register follows it. Each such cell
# goes to the mean of the pins on its nets, in twenty passes, and the detailed
# placer legalizes it later. The incremental global placer was tried for this
# and spread the whole design again, more than doubling its wire length.
# Registers, macros and nets of more than 40 pins (clock, reset, scan enable)
# end the search.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 40} {
      lappend nets $net
    }
  }
  return $nets
}

set pending [lmap inst $moved {list $inst 0}]
array unset seen
set followers {}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry inst depth
  foreach net [signal_nets $inst] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set master [$other getMaster]
      if {[info exists seen($other)] || [$master isBlock] || [$master isSequential] || [$other getPlacementStatus] ne "PLACED"} {
        continue
      }
      set seen($other) 1
      lappend followers $other
      if {$depth < 2} {
        lappend pending [list $other [expr {$depth + 1}]]
      }
    }
  }
}

for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $followers {
    set x_sum 0.0
    set y_sum 0.0
    set pins 0
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst} {
          lassign [$other getLocation] x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr pins
        }
      }
    }
    if {$pins > 0} {
      $inst setLocation [expr {round($x_sum / $pins)}] [expr {round($y_sum / $pins)}]
    }
  }
}
# Cells that land on a macro or the keep-out go to its nearest edge
set obstacles $column_boxes
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    lappend obstacles [$blockage getBBox]
  }
}
set core [$block getCoreArea]
set edge_margin [expr {5 * $dbu}]
foreach inst $followers {
  lassign [$inst getLocation] x y
  foreach box $obstacles {
    set x0 [expr {[$box xMin] - $edge_margin}]
    set y0 [expr {[$box yMin] - $edge_margin}]
    set x1 [expr {[$box xMax] + $edge_margin}]
    set y1 [expr {[$box yMax] + $edge_margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}

foreach inst $moved {
  $inst setPlacementStatus PLACED
}
puts "Domain sides: [llength $followers] logic cells follow them"
