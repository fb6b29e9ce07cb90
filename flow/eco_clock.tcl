# TREE ROOTS
# The tree builder puts its root buffer (clkbuf_0_NET) beside the buffer that
# drives NET, so every trunk tap passes two clkbuf_16 in a row. The root buffer
# is taken out and the tap buffer drives its loads, which saves one stage
# (about 0.23 ns at ss) on every tap alike. The tap nets are routed again.
set dbu [$block getDbUnitsPerMicron]
set root_distance [expr {30 * $dbu}]
set roots {}
foreach net [$block getNets] {
  set root [$block findInst clkbuf_0_[$net getName]]
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $root eq "NULL" || $driver eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $root
      || [[$driver getInst] getMaster] ne [$root getMaster]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$root getLocation] root_x root_y
  if {abs($driver_x - $root_x) + abs($driver_y - $root_y) <= $root_distance} {
    lappend roots [list $net $root]
  }
}
foreach entry $roots {
  lassign $entry net root
  set root_net [[$root findITerm X] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  lappend ::eco_rerouted_nets $net
}
puts "ECO clock: [llength $roots] tree root buffers taken out"

# LONG CLOCK WIRES
# A clock net with a load within 0.05 ns of the 0.5 ns slew limit at ss gets
# clkbuf_16 repeaters every 600 um towards its loads that lie farther than
# that from the driver. Loads within 100 um of each other share a chain. In
# run R23 the tree builder had put scan_clk's root and first-level buffers
# mid-die, with wires of 1.3 to 1.7 mm to the clock gates and the cfg clock
# mux.
set slew_limit 0.45
set repeat_length [expr {600 * $dbu}]
set cluster_span [expr {100 * $dbu}]
set obstacle_margin [expr {10 * $dbu}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    lappend obstacles [$blockage getBBox]
  }
}

# Nearest point outside every obstacle and inside the core
proc free_point {x y obstacles margin} {
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $obstacles {
      set x_min [expr {[$box xMin] - $margin}]
      set x_max [expr {[$box xMax] + $margin}]
      set y_min [expr {[$box yMin] - $margin}]
      set y_max [expr {[$box yMax] + $margin}]
      if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
        continue
      }
      set exits [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      set moved 1
    }
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

set long_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [$net isSpecial]} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_limit} {
    lappend long_nets [list $net $worst]
  }
}

set repeaters 0
foreach entry $long_nets {
  lassign $entry net worst
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y

  # Far loads in groups
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $repeat_length} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  set groups {}
  foreach load [lsort -integer -decreasing -index 3 $far] {
    lassign $load iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $cluster_span} {
        lset groups $index end+1 $load
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load]
    }
  }

  # Repeater chain per group, built from the loads back to the driver
  foreach group $groups {
    set target_x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set target_y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set stages [expr {int(ceil((abs($target_x - $driver_x) + abs($target_y - $driver_y)) / double($repeat_length)))}]
    set load_pins [lmap load $group {
      set iterm [lindex $load 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
      set x [expr {$driver_x + ($target_x - $driver_x) * $stage / $stages}]
      set y [expr {$driver_y + ($target_y - $driver_y) * $stage / $stages}]
      lassign [free_point $x $y $obstacles $obstacle_margin] x y
      set name eco_clock_repeater_$repeaters
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      set first_load [sta::sta_to_db_pin [lindex $load_pins 0]]
      set buffer [[[$first_load getNet] getFirstOutput] getInst]
      [$first_load getNet] setSigType CLOCK
      set load_pins [get_pins [$buffer getName]/A]
      incr repeaters
    }
  }
  puts [format "ECO clock: %s, slew %.3f ns, %d far load groups" [$net getName] $worst [llength $groups]]
}
puts "ECO clock: $repeaters repeaters on [llength $long_nets] long clock nets"
