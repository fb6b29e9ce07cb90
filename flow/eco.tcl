source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/eco_routing.tcl

# INPUTS
foreach name {ECO_INPUT ECO_OUTPUT ECO_MODE ECO_CORNER ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {$mode ni {func shift capture clock balance}} {
  error "ECO: ECO_MODE is $mode, not func, shift, capture, clock or balance"
}
if {$corner ni {slow fast}} {
  error "ECO: ECO_CORNER is $corner, not slow or fast"
}
if {$mode in {clock balance} && $corner ne "slow"} {
  error "ECO: the $mode step is made at the slow corner"
}
file delete $::env(ECO_OUTPUT)

# DESIGN
# One mode and one corner a session. A second SDC read into the same session
# leaves the first one's case analysis behind, and with both corners loaded
# the port budgets, which count from the clocks' mean arrival, took the slow
# corner's arrival at the fast corner too. Hold at ff then read 0.105 ns
# better than at sign-off.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/[expr {$mode in {clock balance} ? "func" : $mode}].sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The corner's parasitics are extracted in a session of their own. An
# extraction in this session rewrites the routed wires, and the detailed
# router then stops on non-orthogonal segments (DRT-1010).
read_spef $::env(ECO_SPEF)

proc report_state {when} {
  puts "ECO $when: [sta::endpoint_violation_count min] hold and [sta::endpoint_violation_count max] setup endpoints,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
}
report_state "$mode $corner before"

# ROUTING SETTINGS
# The flow's own global routing hook, with congestion allowed in every call
# on the routed layout, and the tie cell padding.
set ::env(GRT_ALLOW_CONGESTION) 1
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/global_route.tcl

# REPAIR
proc pin_boxes {inst} {
  set boxes [dict create]
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    dict set boxes [[$iterm getMTerm] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

set block [ord::get_db_block]
set antenna_nets [check_antennas]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_boxes $inst]]
}
global_route -start_incremental

# ANTENNA BUFFERS
# An SRAM input at the end of a long met3 or met4 run breaks the side-area
# rule, since the view gives the pin only 0.06 um2 of gate. In run R12 four
# such nets kept their violations through five rounds of diodes. A buffer
# beside the pin takes the long run onto a gate that diodes can protect and
# leaves a short wire into the macro. In run E3 the buffers cleared all four
# nets, but the rerouted nets kept 25 shorts with their neighbours in the
# bottom channels, so the step runs only when ECO_ANTENNA_BUFFERS is 1.
#
# A cell input that the route stage left over the rule takes a buf_8 beside
# it in every run. In run R23 a flop's D pin (0.159 um2 of gate) ended a
# 193 um met1 run at a side-area ratio of 828 against 400, and the five
# rounds of diodes went where that met1 piece did not reach. The buf_8 input
# has 0.7425 um2 of gate, which brings the same run to 177.
set antenna_buffers 0
if {$antenna_nets > 0} {
  set antenna_report $::env(REPORTS_DIR)/eco_${mode}_${corner}_antennas.rpt
  check_antennas -report_file $antenna_report
  set handle [open $antenna_report]
  set lines [split [read $handle] \n]
  close $handle
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set offset [expr {4 * [$block getDbUnitsPerMicron]}]
  set dbu [$block getDbUnitsPerMicron]
  # The report lists every gate of a net that breaks the rule, and marks
  # the pins that break it.
  set violated {}
  unset -nocomplain pin
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst_name pin_name master_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line] && [info exists pin] && $pin ni $violated} {
      lappend violated $pin
    }
  }
  foreach pin $violated {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {![[$inst getMaster] isBlock]} {
      set pin_box [$iterm getBBox]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]] \
        -buffer_name eco_${mode}_${corner}_antenna_buffer_$antenna_buffers -net_name eco_${mode}_${corner}_antenna_net_$antenna_buffers
      incr antenna_buffers
      continue
    }
    if {![info exists ::env(ECO_ANTENNA_BUFFERS)] || $::env(ECO_ANTENNA_BUFFERS) ne "1"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $offset}]] \
      [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $offset}]] \
      [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}] $y] \
      [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $offset}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_${mode}_${corner}_antenna_buffer_$antenna_buffers -net_name eco_${mode}_${corner}_antenna_net_$antenna_buffers
    incr antenna_buffers
  }
  puts "ECO $mode: $antenna_buffers antenna buffers beside pins over the rule"
}

# SLOW CORNER
# Setup and slew are repaired at the slow corner by sizing and pin swaps
# alone, so that no new net is made: the nets that repair creates have no
# parasitics (EST-0027) and are sized on wire load models. In run E2,
# repair_design in this session left clkbuf_1 repeaters on 220 fF and setup
# at -4.14 ns, and on run R16 its two load_slew buffers drove 1.3 and 1.9 ns
# of slew at ss. Each driver of a pin over its slew limit takes instead the
# next drive strength of its own function, up to three rounds. The fast
# sessions repair hold.
proc size_slew_drivers {} {
  set dont_use [lmap cell [get_lib_cells $::env(DONT_USE_CELLS)] {get_name $cell}]
  set resized 0
  for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    tee -variable text -quiet {report_check_types -max_slew -violators}
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[lsearch -exact $drivers [get_full_name $inst]] < 0} {
          lappend drivers [get_full_name $inst]
        }
      }
    }
    foreach name $drivers {
      set cell [get_lib_cells -of_objects [get_cells $name]]
      set cell_name [get_name $cell]
      if {![regexp {^(.*)_([0-9]+)$} $cell_name -> base drive]} {
        continue
      }
      # The kit names a function and its drive strengths base_1, base_2 and on.
      set next ""
      foreach other [get_lib_cells -quiet */${base}_*] {
        set other_name [get_name $other]
        if {[regexp "^${base}_(\[0-9\]+)\$" $other_name -> other_drive] && $other_drive > $drive
            && $other_name ni $dont_use && ($next eq "" || $other_drive < [lindex $next 0])} {
          set next [list $other_drive $other_name]
        }
      }
      if {$next ne ""} {
        replace_cell $name [lindex $next 1]
        incr resized
      }
    }
  }
  puts "ECO slew sizing: $resized drivers resized, [sta::max_slew_violation_count] slew violations left"
}

# CLOCK BALANCE
# The tree stage balances on the placement estimate, and on run R16's routed
# wires the burst tracker's gated registers came 0.75 ns ahead of clk_adc's
# latest sink. The balance step walks the same roots, the taps and the clock
# gates' feeds, on the extracted parasitics. Its window of 0.5 ns leaves
# 0.1 ns of the skew limit to the reroutes of the later steps. Its cells and
# nets take the prefix eco_, because the tree stage's delay cells already
# carry the names that the balance gives.
proc add_buffer {master input_net point name} {
  return [place_clock_buffer $master $input_net {*}$point eco_$name]
}

set ::eco_rerouted_nets {}
if {$mode eq "clock"} {
  source $::env(FLOW_DIR)/eco_clock.tcl
} elseif {$mode eq "balance"} {
  set roots [dict create]
  foreach net [$block getNets] {
    if {[regexp {^(clk_adc|clk_pix)_(tap|gate)_[0-9]+$} [$net getName] -> clock]} {
      dict lappend roots $clock [$net getName]
    }
  }
  foreach clock {clk_adc clk_pix} {
    if {![dict exists $roots $clock]} {
      error "ECO balance: no tap or gate net of $clock"
    }
  }
  balance_clock_trees $roots 0.5 window
} elseif {$corner eq "slow"} {
  if {[info exists ::env(ECO_SLEW_REPAIR)] && $::env(ECO_SLEW_REPAIR) eq "1"} {
    size_slew_drivers
  }
  repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.05 -verbose
} else {
  repair_timing -hold -hold_margin 0.05 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

# LEGALIZATION
# Every cell that repair left alone is locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep one site clear on each side. Next to a locked
# conb_1 they otherwise broke its padding (DPL-0011), which guards npc.2.
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The route stage places antenna diodes with no padding, and in run R9 some
# abut conb_1 cells. The check is therefore made without the conb_1 padding.
# The new cells still keep their own.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Filler cells close every gap later, so the new cells' padding ends here.
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
report_state "$mode $corner after repair"

# CHANGED NETS
# The detailed router keeps every existing wire. A net loses its wire where
# it reaches a new cell, or a pin that resizing or legalization moved, and is
# routed again from its new guides. A resized cell whose pins stay in place
# keeps its wires, clock pins included.
set added 0
set resized 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set boxes [pin_boxes $inst]
  if {![dict exists $before $name]} {
    incr added
    set moved [dict keys $boxes]
  } else {
    lassign [dict get $before $name] master old_boxes
    if {$master eq [[$inst getMaster] getName] && $old_boxes eq $boxes} {
      continue
    }
    incr resized
    set moved {}
    dict for {pin box} $boxes {
      if {![dict exists $old_boxes $pin] || [dict get $old_boxes $pin] ne $box} {
        lappend moved $pin
      }
    }
  }
  foreach pin $moved {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $::eco_rerouted_nets {
  if {$net ni $nets} {
    lappend nets $net
  }
}
puts "ECO $mode: $added cells added, $resized resized or moved, [llength $nets] nets to route again"
foreach net $nets {
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO $mode: clock net [$net getName] is routed again"
  }
}

# An unchanged design is not written, and the next mode reads the input.
if {$added + $resized + [llength $::eco_rerouted_nets] == 0} {
  global_route -end_incremental
  puts "ECO $mode: no change, nothing written"
  exit
}

foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental

# DETAILED ROUTE
set drc_report $::env(REPORTS_DIR)/eco_${mode}_${corner}_drc.rpt
set route_args [eco_route_args $drc_report]

# The flow routes globally with congestion allowed (flow/global_route.tcl),
# and the router's violation count judges the result. The global reroute
# inside repair_antennas marks the guides that cross an overflow, and the
# detailed router then refuses all guides (DRT-0352). Those guides are
# written again unmarked.
proc unmark_congested_guides {block} {
  set congested {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend congested $guide
      }
    }
  }
  foreach guide $congested {
    odb::dbGuide_create [$guide getNet] [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
    odb::dbGuide_destroy $guide
  }
  return [llength $congested]
}


puts "ECO $mode: [unmark_congested_guides $block] congested guides unmarked"
puts "ECO $mode: [route_with_access_retries $block $route_args] nets without pin access routed again"

# Antenna repair stops at the count that the input had, or when a round
# gains nothing. Leftovers of the route stage would otherwise cost a full
# reroute each round.
set antenna_count [check_antennas]
if {$antenna_buffers > 0} {
  set antenna_nets 0
}
set rounds 0
while {$antenna_count > $antenna_nets && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  puts "ECO $mode: [unmark_congested_guides $block] congested guides unmarked"
  route_with_access_retries $block $route_args
  incr rounds
  set previous $antenna_count
  set antenna_count [check_antennas]
  if {$antenna_count >= $previous} {
    break
  }
}
puts "ECO $mode: $antenna_count antenna nets after $rounds rounds, $antenna_nets in the input"

# LEFTOVER VIOLATIONS
# The router can keep a short between a rerouted net and a wire it did not
# touch through every iteration (25 shorts in run R12's ECO). Every net that
# a violation names loses its wire, and so do the nets of every cell under
# its marker, and the route is run again, at most twice. What is left then
# goes to flow/eco_reroute.tcl in a session of its own.
lassign [report_violations $block $drc_report] violations names
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
  puts "ECO $mode: $violations violations, wires of [remove_wires $block $names] nets removed"
  route_with_access_retries $block $route_args
  lassign [report_violations $block $drc_report] violations names
}

# RESULT
# A routing violation or an unrouted net fails the session, and the database
# is kept under another name for flow/eco_reroute.tcl.
set routed [design_is_routed]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
# The nets routed again still carry the estimates of repair here, so this
# report is a rough one. The next step reads fresh parasitics.
report_state "$mode $corner after routing"
if {$violations > 0 || !$routed} {
  write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
  error "ECO $mode: $violations routing violations, routed $routed"
}
write_db $::env(ECO_OUTPUT)
