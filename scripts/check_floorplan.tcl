# RESULTS
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

proc microns {value} {
  return [expr {double($value) / 1000.0}]
}

proc overlaps {box x_min y_min x_max y_max} {
  return [expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}]
}

# INPUTS
foreach name {SYNTH_ODB FLOORPLAN_ODB PLACED_ODB FLOW_CONFIG RESULTS_DIR} {
  if {![info exists ::env($name)]} {
    result 0 inputs "$name is not set"
    finish
  }
}
set databases [dict create]
foreach name {SYNTH_ODB FLOORPLAN_ODB PLACED_ODB} {
  set path $::env($name)
  if {![file readable $path]} {
    result 0 inputs "cannot read $path"
    finish
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message] || [$database getChip] eq "NULL"} {
    result 0 inputs "cannot load $path: $message"
    finish
  }
  dict set databases $name [[$database getChip] getBlock]
}
if {[catch {
  set settings ""
  foreach path $::env(FLOW_CONFIG) {
    set config [open $path]
    append settings [read $config]
    close $config
  }
  source [file join [file dirname [lindex $::env(FLOW_CONFIG) 0]] wrappers.tcl]
  set prefixes [wrapper_prefixes]
} message]} {
  result 0 inputs "cannot read the flow settings: $message"
  finish
}
proc setting {name} {
  global settings
  if {[regexp -line "^export $name\\s*:?=\\s*(.*)$" $settings -> value]} {
    return [string trim $value]
  }
  return ""
}

set block [dict get $databases PLACED_ODB]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# OUTLINE AND UTILIZATION
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - [setting FLOORPLAN_ASPECT]) <= 0.02}] aspect \
  [format "die %.2f x %.2f um, aspect %.3f, target %s" $die_width $die_height $aspect [setting FLOORPLAN_ASPECT]]

# The outline is frozen on the placed cell area of one run, which
# flow/outline.mk records.
set cell_area [setting OUTLINE_CELL_AREA]
if {![string is double -strict $cell_area]} {
  result 0 inputs "the flow settings give no placed cell area for the outline"
  finish
}
set macro_area 0.0
foreach inst [[dict get $databases SYNTH_ODB] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set tap_area 0.0
foreach inst [[dict get $databases FLOORPLAN_ODB] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
result [expr {abs($utilization - [setting FLOORPLAN_UTILIZATION]) <= 1.0}] utilization \
  [format "%.1f%% at the start (placed cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2), target %s%%" \
    $utilization $cell_area $tap_area $macro_area $core_area [setting FLOORPLAN_UTILIZATION]]

# KEEP-OUT
set side [expr {[$die dy] / 5}]
set keep_x_min [$die xMin]
set keep_y_min [$die yMin]
set keep_x_max [expr {$keep_x_min + $side}]
set keep_y_max [expr {$keep_y_min + $side}]
set keep_out [format "%.2f um square at (%.2f, %.2f)" [microns $side] [microns $keep_x_min] [microns $keep_y_min]]

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0 && [$box xMin] <= $keep_x_min && [$box yMin] <= $keep_y_min \
    && [$box xMax] >= $keep_x_max && [$box yMax] >= $keep_y_max} {
    set covered 1
  }
}
result $covered keep_out_blockage "hard placement blockage over the $keep_out"

foreach layer {met1 met2 met3} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keep_x_min && [$box yMin] <= $keep_y_min \
      && [$box xMax] >= $keep_x_max && [$box yMax] >= $keep_y_max} {
      set covered 1
    }
  }
  result $covered keep_out_$layer "routing obstruction on $layer over the keep-out"
}

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_x_min $keep_y_min $keep_x_max $keep_y_max]} {
    incr rows
  }
}
result [expr {$rows == 0}] keep_out_rows "$rows rows reach into the keep-out"

set cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep_x_min $keep_y_min $keep_x_max $keep_y_max]} {
    lappend cells [$inst getName]
  }
}
result [expr {[llength $cells] == 0}] keep_out_cells "[llength $cells] cells in the keep-out [lrange $cells 0 4]"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [list [[$box getBlockVia] getTopLayer] [[$box getBlockVia] getBottomLayer]]
        set names [lmap layer $layers {$layer getName}]
      } else {
        set names [list [[$box getTechLayer] getName]]
      }
      if {[llength [lsearch -all -inline -regexp $names {^met[123]$}]] > 0 \
        && [overlaps $box $keep_x_min $keep_y_min $keep_x_max $keep_y_max]} {
        incr shapes
      }
    }
  }
}
result [expr {$shapes == 0}] keep_out_grid "$shapes power-grid shapes on met1 to met3 in the keep-out"

# PINS
# Edge, layer and span of each port group, as a fraction of the die side.
set groups {
  {{^(afe_|clk_adc$|rst_adc_n$)} west met3 0.3333 0.6667}
  {{^(vid_|clk_pix$|rst_pix_n$)} east met3 0.3333 0.6667}
  {{^(cfg_|clk_cfg$|rst_cfg_n$)} north met2 0.0 0.5}
  {{^scan_} north met2 0.5 1.0}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach group $groups {
    if {[regexp [lindex $group 0] $name]} {
      set expected $group
    }
  }
  if {$expected eq ""} {
    result 0 pin_$name "no edge is planned for this port"
    continue
  }
  lassign $expected pattern edge layer low high
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    result 0 pin_$name "not placed as one shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    west {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      set position [expr {double($y - [$die yMin]) / [$die dy]}]
    }
    east {
      set on_edge [expr {[$box xMax] == [$die xMax]}]
      set position [expr {double($y - [$die yMin]) / [$die dy]}]
    }
    north {
      set on_edge [expr {[$box yMax] == [$die yMax]}]
      set position [expr {double($x - [$die xMin]) / [$die dx]}]
    }
  }
  set actual_layer [[$box getTechLayer] getName]
  if {!$on_edge || $actual_layer ne $layer || $position < $low || $position > $high} {
    result 0 pin_$name [format "on %s at %.3f of the edge, expected %s %s within %.2f to %.2f" \
      $actual_layer $position $edge $layer $low $high]
  } else {
    incr pins_on_edge($edge)
  }
}
foreach edge {west east north} {
  if {[info exists pins_on_edge($edge)]} {
    result 1 pins_$edge "$pins_on_edge($edge) ports on the $edge edge, on their layer and span"
  }
}
foreach clock {clk_adc clk_pix} {
  set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set offset [microns [expr {([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
  result [expr {abs($offset) <= 6.0}] pin_${clock}_middle [format "%.2f um from mid-height" $offset]
}

# CLOCK CONTROLLERS
# After the tree a port buffer stands between the pin and the controller, and
# the controller's cells are found behind it. Buffers and clock delay buffers
# that the flow puts on a controller's nets belong to the distribution, not
# to the controller: the cfg clock's shift delay cells stand by the tree's
# root (flow/shift_repair.tcl), 280 um from the pin in run R16.
proc controller_cells {block clock} {
  set net [[$block findBTerm $clock] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set first [lindex $loads 0]
  if {[llength $loads] != 1 || ![regexp {__clkbuf_} [[[$first getInst] getMaster] getName]]} {
    return [raw_clock_cells $block $clock]
  }
  set wrappers {}
  foreach iterm [[[[$first getInst] findITerm X] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[string first / $name] > 0} {
      lappend wrappers [lindex [split $name /] 0]
    }
  }
  return [lmap inst [$block getInsts] {expr {[lindex [split [$inst getName] /] 0] in $wrappers \
    && ![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

foreach clock {clk_adc clk_pix clk_cfg} {
  set bterm [$block findBTerm $clock]
  set members [lmap inst [controller_cells $block $clock] {
    expr {[regexp {__clkdlybuf4s[0-9]+_} [[$inst getMaster] getName]] ? [continue] : $inst}
  }]
  set wrappers [lsort -unique [lmap inst $members {lindex [split [$inst getName] /] 0}]]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  result [expr {[llength $members] > 0 && $farthest <= 100000}] controller_$clock \
    [format "%d cells of %s, the farthest %.1f um from the pin" [llength $members] [join $wrappers {, }] [microns $farthest]]
}

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {[regexp {u_macro_r([0-3])_(luma|chroma)/} [$inst getName] -> row column]} {
      dict set macros "$row $column" $inst
    } else {
      result 0 macro_name "[$inst getName] does not name its row and column"
    }
  }
}
result [expr {[dict size $macros] == 8}] macro_count "[dict size $macros] line-buffer SRAMs named by row and column"
if {[dict size $macros] != 8} {
  finish
}

foreach key [lsort [dict keys $macros]] {
  lassign $key row column
  set inst [dict get $macros $key]
  set box [$inst getBBox]
  set expected [expr {$row % 2 == 0 ? "R0" : "MX"}]
  set status [$inst getPlacementStatus]
  set top [microns [$box yMax]]
  set grid_offset [expr {fmod($top + 0.1, 6.9)}]
  set grid_offset [expr {min($grid_offset, 6.9 - $grid_offset)}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result [expr {[$inst getOrient] eq $expected && $status in {FIRM LOCKED COVER} && $inside && $grid_offset < 0.05}] \
    macro_r${row}_$column [format "%s at (%.2f, %.2f) %s, top edge %.2f um, %s" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $top [string tolower $status]]
}

set luma_x [lsort -unique [lmap row {0 1 2 3} {[[dict get $macros "$row luma"] getBBox] xMin}]]
set chroma_x [lsort -unique [lmap row {0 1 2 3} {[[dict get $macros "$row chroma"] getBBox] xMin}]]
set luma_right [[[dict get $macros "0 luma"] getBBox] xMax]
set chroma_right [[[dict get $macros "0 chroma"] getBBox] xMax]
set gap [microns [expr {$chroma_x - $luma_right}]]
set centre [microns [expr {($luma_x + $chroma_right) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
result [expr {[llength $luma_x] == 1 && [llength $chroma_x] == 1 && $chroma_x > $luma_x \
  && abs($gap - 120.0) <= 2.0 && abs($centre) <= 2.0}] macro_columns \
  [format "luma west, chroma east, %.2f um vertical channel, array %.2f um from the die centre" $gap $centre]

set channels {}
set previous [$core yMin]
foreach row {0 1 2 3} {
  set box [[dict get $macros "$row luma"] getBBox]
  lappend channels [microns [expr {[$box yMin] - $previous}]]
  set previous [$box yMax]
}
lappend channels [microns [expr {[$core yMax] - $previous}]]
lassign $channels bottom read_a middle read_b top
result [expr {abs($read_a - 70.0) <= 7.0 && abs($read_b - 70.0) <= 7.0 && min($bottom, $middle, $top) >= 30.0}] \
  macro_channels [format "bottom %.1f, read A %.1f, middle %.1f, read B %.1f, top %.1f um" \
    $bottom $read_a $middle $read_b $top]

set overlapping 0
set boxes [lmap inst [dict values $macros] {$inst getBBox}]
for {set first 0} {$first < 8} {incr first} {
  for {set second [expr {$first + 1}]} {$second < 8} {incr second} {
    set other [lindex $boxes $second]
    if {[overlaps [lindex $boxes $first] [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
      incr overlapping
    }
  }
}
result [expr {$overlapping == 0}] macro_overlap "$overlapping overlapping macro pairs"

# PIN REGISTERS
# Every macro input that a register drives is driven by that register from
# within 100 um of the pin, so that no long wire ends on a pin whose view
# gives it 0.06 um2 of gate. After the tree, hold cells and buffers may stand
# between them, each within 100 um of the pin too. Clock pins and tied pins
# are not counted. The limit comes from run R12's antenna misses: 530 um of
# met4 into such a pin gave a side-area ratio of 14,254, about 27 a micron,
# against limits of 7,495 and more; 100 um of wire stays under a third of
# that.
set pin_registers 0
set far_pins {}
foreach inst [dict values $macros] {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin_name in {clk0 clk1}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set net [$iterm getNet]
    set found ""
    set worst 0.0
    set tied 0
    for {set depth 0} {$depth < 8 && $found eq ""} {incr depth} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master_name [[$driver getMaster] getName]
      if {[regexp {__conb_} $master_name]} {
        set tied 1
        break
      }
      set cell_box [$driver getBBox]
      set distance [microns [expr {abs($pin_x - ([$cell_box xMin] + [$cell_box xMax]) / 2) \
        + abs($pin_y - ([$cell_box yMin] + [$cell_box yMax]) / 2)}]]
      set worst [expr {max($worst, $distance)}]
      if {[regexp {__s?e?df} $master_name]} {
        set found $driver
      } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $master_name]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$tied} {
      continue
    }
    if {$found eq "" || $worst > 100.0} {
      lappend far_pins [format "%s/%s %s at up to %.0f um" [$inst getName] $pin_name \
        [expr {$found eq "" ? "from no register" : "from [$found getName]"}] $worst]
    } else {
      incr pin_registers
    }
  }
}
result [expr {[llength $far_pins] == 0 && $pin_registers > 0}] pin_registers \
  [format "%d macro inputs driven by a register within 100 um, %d not%s" $pin_registers [llength $far_pins] \
    [expr {[llength $far_pins] > 0 ? ": [join [lrange $far_pins 0 4] {; }]" : ""}]]

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through buffers, inverter
# pairs and lockup latches. A clock is followed back through buffers,
# inverters and clock gates to the net that names its domain, with the number
# of inversions on the way. The trunk's two last inverters drive nets of their
# own, so a domain is named by the controller's output and not by a trunk net.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {[regexp {__(clkbuf|buf|clkdlybuf|dlygate|sdlclkp|dlclkp|clkinv|inv)} $cell]} {
      set input [expr {[regexp {clkp} $cell] ? "CLK" : "A"}]
      if {[regexp {__(clkinv|inv|bufinv)} $cell]} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm $input] getNet]
    } else {
      break
    }
  }
  return "[$net getName] [expr {$inversions % 2 ? "inverted" : "true"}]"
}

proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {__dlxtn} $cell] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {__(buf|clkbuf|dlygate[0-9a-z]*|clkdlybuf[0-9a-z]*|dlymetal[0-9a-z]*|inv|clkinv)_} $cell]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[next_stage [$term getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set chain_lengths {}
set chained [dict create]
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous_root ""
  set latched 0
  set last ""
  set end ""
  while {1} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      lappend chain_problems "chain $chain branches or stops after $length flops ([llength $stages] next stages)"
      break
    }
    lassign [lindex $stages 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set root [clock_root [[$object findITerm CLK] getNet]]
    if {$previous_root ne "" && $root ne $previous_root && !$latched} {
      lappend chain_problems "chain $chain changes domain at [$object getName] without a lockup latch ($previous_root to $root)"
    }
    set previous_root $root
    set latched 0
    incr length
    dict set chained [$object getName] $chain
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      lappend chain_problems "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  if {$last ne ""} {
    set types [wrapper_types [$last getName] $prefixes]
    set first_stage 0
    if {[lindex $types end] eq "sync_cell"} {
      foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [file dirname [[$iterm getInst] getName]] eq [file dirname [$last getName]]} {
          set first_stage 1
        }
      }
    }
    if {$first_stage} {
      lappend chain_problems "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }
  lappend chain_lengths $length
}

set unchained 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
set longest [tcl::mathfunc::max 0 {*}$chain_lengths]
set shortest [tcl::mathfunc::min 0 {*}$chain_lengths]
if {[llength $chain_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
}
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result [expr {[llength $chain_lengths] == 8 && [llength $chain_problems] == 0}] scan_chains \
  "[llength $chain_lengths] chains traced from scan_in to scan_out [join $chain_problems {; }]"
result [expr {$spread <= 10.0 && $longest > 0}] scan_balance \
  [format "lengths %s, spread %.1f%% of the longest" [join $chain_lengths {, }] $spread]
result [expr {$unchained == 0}] scan_coverage "$unchained scan flops outside the chains"

# ROUTING LAYERS
set minimum [setting MIN_ROUTING_LAYER]
set maximum [setting MAX_ROUTING_LAYER]
result [expr {$minimum eq "met1" && $maximum eq "met4"}] signal_layers "signals routed on $minimum to $maximum"

set grid_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        dict incr grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set layers [lsort [dict keys $grid_layers]]
result [expr {$layers eq {met1 met4 met5}}] grid_layers "power grid on [join $layers {, }] (met1 follow-pins, met4 and met5 straps)"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
result [expr {$supply_layers eq "met5"}] grid_pins "supply block pins on [join $supply_layers {, }]"

finish
