# CLUSTERS
# Two groups of cells are moved after global placement, and the detailed
# placer legalizes them where they land. Region fences would be simpler, but
# the global placer diverges on them (GPL-0304) once taps and partial
# blockages fill the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Cells go into every other row of the box, one cell width apart, which
# leaves the legalizer room between them.
proc pack {cells x_min y_min x_max y_max} {
  set x $x_min
  set y $y_min
  foreach inst $cells {
    set master [$inst getMaster]
    if {$x + [$master getWidth] > $x_max} {
      set x $x_min
      set y [expr {$y + 2 * [$master getHeight]}]
      if {$y + [$master getHeight] > $y_max} {
        set y [expr {$y_min + [$master getHeight]}]
      }
    }
    $inst setLocation $x $y
    set x [expr {$x + 2 * [$master getWidth]}]
  }
}

# Register behind a macro pin, through the buffers that timing-driven
# placement put on the way
proc pin_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {__s?e?df} $cell]} {
      return $driver
    }
    if {![regexp {__(buf|clkbuf|dlygate)} $cell]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# CLOCK CONTROLLERS
# Each controller, with every cell of its wrappers on the raw clock, goes
# beside its clock pin, and so does the cfg clock mux. Left to the placer the
# gates and the OR moved towards their thousands of sinks and cost more than
# 2 ns of insertion.
source $::env(FLOW_DIR)/wrappers.tcl
foreach clock {clk_adc clk_pix clk_cfg} {
  set bterm [$block findBTerm $clock]
  set members [raw_clock_cells $block $clock]
  set wrappers [lsort -unique [lmap inst $members {lindex [split [$inst getName] /] 0}]]
  set side [expr {int(max(20.0 * $dbu, sqrt([cell_area $members] / 0.25)))}]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] == [$die xMin]} {
    set box [list [$core xMin] [expr {$pin_y - $side / 2}] [expr {[$core xMin] + $side}] [expr {$pin_y + $side / 2}]]
  } elseif {[$pin xMax] == [$die xMax]} {
    set box [list [expr {[$core xMax] - $side}] [expr {$pin_y - $side / 2}] [$core xMax] [expr {$pin_y + $side / 2}]]
  } else {
    set box [list [expr {$pin_x - $side / 2}] [expr {[$core yMax] - $side}] [expr {$pin_x + $side / 2}] [$core yMax]]
  }
  pack $members {*}$box
  puts [format "Clusters: %d cells of %s beside %s in a %.0f um square" \
    [llength $members] [join $wrappers {, }] $clock [expr {double($side) / $dbu}]]
}

# EAST COLUMN WRITE REGISTERS
# The write-pin registers of the chroma macros go to the west end of their
# write channels, so that the clk_adc tree need not reach along the whole east
# column. Rows 1 and 2 share the middle channel. They fill 12% of their box,
# since at 25% the 84 registers of rows 1 and 2 made the middle channel's
# west end the worst gcells of run R4's global route.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend macros $inst
  }
}
set floors [concat [$core yMin] [lmap inst $macros {[$inst getBBox] yMax}]]
set ceilings [concat [$core yMax] [lmap inst $macros {[$inst getBBox] yMin}]]
set channels [dict create]
foreach inst $macros {
  if {![regexp {_chroma/} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set floor [tcl::mathfunc::max {*}[lmap top $floors {expr {$top <= [$box yMin] ? $top : [$core yMin]}}]]
    set ceiling [$box yMin]
  } else {
    set floor [$box yMax]
    set ceiling [tcl::mathfunc::min {*}[lmap bottom $ceilings {expr {$bottom >= [$box yMax] ? $bottom : [$core yMax]}}]]
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr0|din0|csb0)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [pin_register [$iterm getNet]]
    if {$register ne ""} {
      dict lappend channels [list [$box xMin] $floor $ceiling] $register
    }
  }
}
dict for {channel registers} $channels {
  lassign $channel x_min floor ceiling
  set registers [lsort -unique $registers]
  set length [expr {int([cell_area $registers] / 0.12 / ($ceiling - $floor))}]
  pack $registers $x_min $floor [expr {$x_min + $length}] $ceiling
  puts [format "Clusters: %d chroma write registers in the first %.0f um of the channel at %.2f um" \
    [llength $registers] [expr {double($length) / $dbu}] [expr {double($floor) / $dbu}]]
}

source $::env(FLOW_DIR)/scan_stitch.tcl
