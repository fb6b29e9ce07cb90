source $::env(FLOW_DIR)/clock_roots.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

# TRUNK SETTINGS
# The trunk is built of clkinv_16 pairs, which drive its long wires about
# 0.2 ns a stage faster than clkbuf_16 at ss. Stages that fan out are
# clkbuf_16, whose input load is a fifth of the inverter's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set ::trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set stage_length [expr {750 * $dbu}]
set quadrant_loads 3
set far_loads 2
set repeat_distance [expr {700 * $dbu}]
set hop_length [expr {550 * $dbu}]
set branch_loads 4
set ::grid_step [expr {10 * $dbu}]
set tap_sinks 100
set tap_span [expr {300 * $dbu}]
set single_join [expr {100 * $dbu}]

# OBSTACLES
set ::trunk_margin [expr {10 * $dbu}]
set ::trunk_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::trunk_obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    lappend ::trunk_obstacles [$blockage getBBox]
  }
}

# Nearest point outside every obstacle and inside the core
proc free_point {x y} {
  set margin $::trunk_margin
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::trunk_obstacles {
      set x0 [expr {[$box xMin] - $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
        set moved 1
      }
    }
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# PATHS AROUND THE MACROS
# A breadth-first search over a grid of grid_step from one point gives the
# shortest rectilinear path from it to any point that keeps out of every
# obstacle and its margin.
proc grid_cell {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set i [expr {min(max(int(($x - [$core xMin]) / $::grid_step), 0), $::grid_columns - 1)}]
  set j [expr {min(max(int(($y - [$core yMin]) / $::grid_step), 0), $::grid_rows - 1)}]
  return "$i,$j"
}

proc grid_point {cell} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [split $cell ,] i j
  return [list [expr {[$core xMin] + round(($i + 0.5) * $::grid_step)}] [expr {[$core yMin] + round(($j + 0.5) * $::grid_step)}]]
}

proc grid_paths {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set ::grid_columns [expr {int(ceil(double([$core dx]) / $::grid_step))}]
  set ::grid_rows [expr {int(ceil(double([$core dy]) / $::grid_step))}]
  array unset ::grid_blocked
  foreach box $::trunk_obstacles {
    lassign [split [grid_cell [expr {[$box xMin] - $::trunk_margin}] [expr {[$box yMin] - $::trunk_margin}]] ,] i0 j0
    lassign [split [grid_cell [expr {[$box xMax] + $::trunk_margin}] [expr {[$box yMax] + $::trunk_margin}]] ,] i1 j1
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set ::grid_blocked($i,$j) 1
      }
    }
  }
  array unset ::grid_parent
  set start [grid_cell $x $y]
  set ::grid_parent($start) ""
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    lassign [split $cell ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $::grid_columns || $nj >= $::grid_rows} {
        continue
      }
      set next "$ni,$nj"
      if {[info exists ::grid_parent($next)] || [info exists ::grid_blocked($next)]} {
        continue
      }
      set ::grid_parent($next) $cell
      lappend queue $next
    }
  }
}

# Points of the path from the search's start to the reached cell nearest x y
proc grid_path {x y} {
  set target [grid_cell $x $y]
  if {![info exists ::grid_parent($target)]} {
    set best ""
    foreach cell [array names ::grid_parent] {
      lassign [grid_point $cell] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cell]
      }
    }
    set target [lindex $best 1]
  }
  set cells {}
  for {set cell $target} {$cell ne ""} {set cell $::grid_parent($cell)} {
    lappend cells $cell
  }
  return [lmap cell [lreverse $cells] {grid_point $cell}]
}

proc grid_path_length {path} {
  return [expr {([llength $path] - 1) * $::grid_step}]
}

# Buffer or inverter at the free point nearest a point
proc add_buffer {master input_net point name {net ""}} {
  lassign [free_point {*}$point] x y
  return [place_clock_buffer $master $input_net $x $y $name $net]
}

# Halves {item x y} points until each part is small enough
proc split_points {points count span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || ([llength $points] <= $count && $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 $half-1] $count $span] \
    [split_points [lrange $sorted $half end] $count $span]]
}

# MACRO ARRAY
set array_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set ::array_x_min [expr {[tcl::mathfunc::min {*}[lmap box $array_boxes {$box xMin}]] - $::trunk_margin}]
set ::array_x_max [expr {[tcl::mathfunc::max {*}[lmap box $array_boxes {$box xMax}]] + $::trunk_margin}]
set ::array_row_tops [lsort -integer -unique [lmap box $array_boxes {$box yMax}]]

# Channel of a point: west or east of the array, or the number of macro rows
# below it
proc channel_of {x y} {
  if {$x < $::array_x_min} {
    return west
  }
  if {$x > $::array_x_max} {
    return east
  }
  set rows 0
  foreach top $::array_row_tops {
    if {$top <= $y} {
      incr rows
    }
  }
  return $rows
}

# DOMAIN TRUNKS
# Each trunk runs from the controller's OR towards the middle of the box
# around its domain's sinks, and buffers there drive the tap buffers of each
# quadrant.
set prefixes [wrapper_prefixes]
array unset ::trunk_tree_nets
set cts_clock_nets {}
set tap_buffers {}
set trunk_inverters {}
foreach clock {clk_adc clk_pix} {
  set root ""
  foreach inst [raw_clock_cells $block $clock] {
    if {[lindex [wrapper_types [$inst getName] $prefixes] end] eq "clock_or"} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "Clock trunk: no clock_or cell on $clock"
  }
  set root_net [[$root findITerm X] getNet]

  # Sinks and their box
  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
      $iterm disconnect
    }
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]

  # Trunk inverters
  # The trunk ends beside the macro array, never in a channel. In run R3 both
  # trunks ended in the middle write channel, whose quadrant wires then
  # overflowed it.
  set start [free_point {*}[$root getLocation]]
  set middle [free_point [expr {$x_min + $width / 2}] [expr {$y_min + $height / 2}]]
  lassign $middle x y
  if {$x > $::array_x_min && $x < $::array_x_max} {
    if {$x - $::array_x_min < $::array_x_max - $x} {
      set middle [list $::array_x_min $y]
    } else {
      set middle [list $::array_x_max $y]
    }
  }
  lassign $start x0 y0
  lassign $middle x1 y1
  set trunk_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {2 * max(1, int(ceil(double($trunk_length) / $stage_length / 2)))}]
  # The last inverter stands at the trunk's end, and two of them in parallel
  # share the quadrant buffers there. In runs R6 to R9 one inverter halfway
  # along drove every quadrant buffer through 0.98 pF with 0.91 ns of slew.
  set net $root_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages - 1)}]
    set last_point [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    if {$stage < $stages - 1} {
      set net [add_buffer $::trunk_inverter $net $last_point "${clock}_trunk_$stage"]
      lappend trunk_inverters [$block findInst "${clock}_trunk_${stage}_driver"]
    } else {
      set ends {}
      foreach half {0 1} {
        lappend ends [add_buffer $::trunk_inverter $net $last_point "${clock}_trunk_${stage}_$half"]
        lappend trunk_inverters [$block findInst "${clock}_trunk_${stage}_${half}_driver"]
      }
      set net [lindex $ends 0]
    }
  }

  # QUADRANTS AND TAPS
  # Taps are kept within tap_span, because the tree builder's leaves in a
  # wider tap break the clock pin slew limit. A lone sink joins the tap
  # nearest to it, because the tree builder skips a net with a single sink,
  # unless that tap's nearest sink is over 100 um away. In run R7 an SRAM
  # address register joined a tap 450 um away and its clock pin reached
  # 271 ps of slew at tt; such a sink now has a tap buffer of its own.
  set gates {}
  array unset quadrants
  foreach point $points {
    lassign $point iterm x y
    if {[lindex [wrapper_types [[$iterm getInst] getName] $prefixes] end] eq "clock_gate"} {
      lappend gates $iterm
    } else {
      set column [expr {min(1, int(2.0 * ($x - $x_min) / $width))}]
      set row [expr {min(1, int(2.0 * ($y - $y_min) / $height))}]
      lappend quadrants($column,$row) $point
    }
  }

  set quadrant_nets 0
  set repeaters 0
  set tap_count 0
  set quadrant_groups {}
  foreach quadrant [lsort [array names quadrants]] {
    # Taps and lone sinks
    set taps {}
    set singles {}
    foreach tap [split_points $quadrants($quadrant) $tap_sinks $tap_span] {
      if {[llength $tap] > 1} {
        lappend taps $tap
      } else {
        lappend singles [lindex $tap 0]
      }
    }
    foreach single $singles {
      lassign $single iterm x y
      set nearest ""
      for {set index 0} {$index < [llength $taps]} {incr index} {
        foreach point [lindex $taps $index] {
          set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $index]
          }
        }
      }
      if {$nearest eq "" || [lindex $nearest 0] > $single_join} {
        lappend taps [list $single]
      } else {
        lset taps [lindex $nearest 1] end+1 $single
      }
    }
    # Group and tap buffers
    # Each tap buffer stands in the middle of its tap. With the tap buffers at
    # the quadrant's centre, more than 100 tap wires ran out of four points in
    # the channels in run R3. A group buffer drives three taps, or two taps
    # more than 700 um from the trunk's end, and every group hangs on a branch
    # (below), so every path has the same stages. In runs R6 to R9 quadrant
    # buffers drove up to six taps up to a millimetre away on single wires,
    # up to 0.87 pF with 1.27 ns of slew at ss. A tree of branch buffers that
    # cut the taps into equal slices (trial T1) made each path two stages of
    # 0.4 to 0.8 ns, and ended 0.8 ns later.
    #
    # A group's taps share one channel. In run R11 repeaters that fed taps
    # on both sides of a macro row left 266 tracks of clock overflow in cells
    # inside the macros at global routing.
    array unset near
    array unset far
    foreach tap $taps {
      set tap_x [expr {round([tcl::mathop::+ {*}[lmap point $tap {lindex $point 1}]] / double([llength $tap]))}]
      set tap_y [expr {round([tcl::mathop::+ {*}[lmap point $tap {lindex $point 2}]] / double([llength $tap]))}]
      set channel [channel_of $tap_x $tap_y]
      set order [expr {$channel in {west east} ? $tap_y : $tap_x}]
      if {abs($tap_x - [lindex $middle 0]) + abs($tap_y - [lindex $middle 1]) > $repeat_distance} {
        lappend far($channel) [list $order $tap]
      } else {
        lappend near($channel) [list $order $tap]
      }
    }
    set groups {}
    foreach {kind size} [list near $quadrant_loads far $far_loads] {
      foreach channel [lsort [array names $kind]] {
        set list [lmap entry [lsort -integer -index 0 [set ${kind}($channel)]] {lindex $entry 1}]
        set count [expr {int(ceil(double([llength $list]) / $size))}]
        for {set index 0} {$index < $count} {incr index} {
          lappend groups [lrange $list [expr {$index * [llength $list] / $count}] [expr {($index + 1) * [llength $list] / $count - 1}]]
        }
      }
    }
    lappend quadrant_groups $groups
  }

  # BRANCHES
  # The groups of a quadrant that share a channel hang, up to branch_loads
  # at a time in channel order, on one branch buffer in their midst, and
  # each group's own buffer drives its taps. In run R15 every group had its
  # own chain of four repeaters from the trunk's end, and its wire: about 57
  # a clock crossed the array through W1, A and B, made more than half of
  # the global-route overflow there, and the router detoured clk_pix chains
  # around the array (a 520 um hop became 1.9 mm of wire, 0.45 pF and
  # 0.74 ns of slew at ss).
  set branches {}
  foreach groups $quadrant_groups {
    array unset by_channel
    foreach group $groups {
      set group_points [concat {*}$group]
      set group_x [expr {round([tcl::mathop::+ {*}[lmap point $group_points {lindex $point 1}]] / double([llength $group_points]))}]
      set group_y [expr {round([tcl::mathop::+ {*}[lmap point $group_points {lindex $point 2}]] / double([llength $group_points]))}]
      set channel [channel_of $group_x $group_y]
      set order [expr {$channel in {west east} ? $group_y : $group_x}]
      lappend by_channel($channel) [list $order $group $group_x $group_y]
    }
    foreach channel [lsort [array names by_channel]] {
      set list [lsort -integer -index 0 $by_channel($channel)]
      set count [expr {int(ceil(double([llength $list]) / $branch_loads))}]
      for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $list [expr {$index * [llength $list] / $count}] [expr {($index + 1) * [llength $list] / $count - 1}]]
        set branch_x [expr {round([tcl::mathop::+ {*}[lmap entry $slice {lindex $entry 2}]] / double([llength $slice]))}]
        set branch_y [expr {round([tcl::mathop::+ {*}[lmap entry $slice {lindex $entry 3}]] / double([llength $slice]))}]
        lappend branches [list [lmap entry $slice {lrange $entry 1 3}] [free_point $branch_x $branch_y]]
      }
    }
  }

  # Repeaters in series
  # Every branch takes the same number of repeaters, the last of them its
  # branch buffer, enough that no hop spans more than hop_length along the
  # shortest path around the macros to the farthest branch. The repeaters
  # stand at equal steps along that path. In run R15 they stood on the
  # straight line to their group and were pushed out of the macros, which
  # left hops of 140 to 520 um on one chain.
  grid_paths [lindex $middle 0] [lindex $middle 1]
  set paths [lmap branch $branches {grid_path {*}[lindex $branch 1]}]
  set longest [tcl::mathfunc::max {*}[lmap path $paths {grid_path_length $path}]]
  set chain [expr {max(1, int(ceil(double($longest) / $hop_length)))}]
  set branch_count 0
  set groups_built 0
  foreach branch $branches path $paths {
    set quadrant_net [add_buffer $::trunk_buffer [lindex $ends [expr {$quadrant_nets % 2}]] $middle "${clock}_quadrant_$quadrant_nets"]
    incr quadrant_nets
    for {set step 1} {$step <= $chain} {incr step} {
      set point [lindex $path [expr {round(double($step) / $chain * ([llength $path] - 1))}]]
      if {$step == $chain} {
        set point [lindex $branch 1]
      }
      set name "${clock}_branch_${branch_count}_$step"
      set quadrant_net [add_buffer $::trunk_buffer $quadrant_net $point $name]
      lappend tap_buffers [$block findInst "${name}_driver"]
      incr repeaters
    }
    incr branch_count
    set branch_net $quadrant_net
    foreach entry [lindex $branch 0] {
      lassign $entry group group_x group_y
      set name "${clock}_repeater_$groups_built"
      set group_net [add_buffer $::trunk_buffer $branch_net [list $group_x $group_y] $name]
      lappend tap_buffers [$block findInst "${name}_driver"]
      incr groups_built
      foreach tap $group {
        set tap_xs [lmap point $tap {lindex $point 1}]
        set tap_ys [lmap point $tap {lindex $point 2}]
        set tap_point [list [expr {([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2}] \
          [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2}]]
        set tap_net [add_buffer $::trunk_buffer $group_net $tap_point "${clock}_tap_$tap_count"]
        incr tap_count
        lappend tap_buffers [$block findInst "[$tap_net getName]_driver"]
        lappend cts_clock_nets [$tap_net getName]
        lappend ::trunk_tree_nets($clock) [$tap_net getName]
        foreach point $tap {
          [lindex $point 0] connect $tap_net
        }
      }
    }
  }

  # CLOCK GATES
  # A gate stands in for a tap buffer, but the tree builder gives most gated
  # nets one level more than a tap. Each gate is fed from the trunk's last
  # inverter through a buffer of its own, about 0.6 ns ahead of the tap
  # buffers.
  set gate_count 0
  foreach iterm $gates {
    $iterm connect [add_buffer $::trunk_buffer $net $last_point "${clock}_gate_$gate_count"]
    incr gate_count
    lappend cts_clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    lappend ::trunk_tree_nets($clock) [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }

  puts [format "Clock trunk: %s from %s, %d sinks with %d clock gates in a box of %.0f x %.0f um, trunk %.0f um in %d stages, %d branches of %d repeaters up to %.0f um long, %d groups, %d taps" \
    $clock [$root getName] [llength $points] [llength $gates] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($trunk_length) / $dbu}] \
    $stages $branch_count $chain [expr {double($longest) / $dbu}] $groups_built $tap_count]
}

# OTHER CLOCKS
# Stock trees for clk_cfg and scan_clk
foreach port {clk_cfg scan_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set loads [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
    if {[llength $loads] > 1 && [$net getName] ni $cts_clock_nets} {
      lappend cts_clock_nets [$net getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [lindex [wrapper_types [$inst getName] $prefixes] end] in {clock_gate clock_mux}} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
          }
        }
      }
    }
  }
}

# PORT BUFFERS
# Each functional clock pin drives one clkbuf_8 beside it, and the controller
# hangs on the buffer, so that the port meets no logic and the controller's
# own flops have a tree ahead of them.
set core [$block getCoreArea]
foreach clock {clk_adc clk_pix} {
  set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $::trunk_margin), [$core xMax] - $::trunk_margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $::trunk_margin), [$core yMax] - $::trunk_margin)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $clock \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${clock}_port_buffer
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    lappend tap_buffers [$iterm getInst]
  }
}

# LEGALIZATION
# The tree builder moves the driver of every net that it takes to the middle
# of that net's sinks, so the tap buffers are legalized and then fixed where
# they stand. The trunk inverters are set dont_touch, or the flow's
# repair_clock_inverters clones them next to their loads, but only after
# global_connect, which skips dont_touch cells.
global_connect
detailed_placement
foreach buffer $tap_buffers {
  $buffer setPlacementStatus FIRM
}
foreach inverter $trunk_inverters {
  $inverter setDoNotTouch 1
}

# TREE BUILDER
set ::cts_clock_nets $cts_clock_nets
source $::env(FLOW_DIR)/clock_tree.tcl
