source $::env(SCRIPTS_DIR)/util.tcl

# INPUTS
foreach name {ECO_INPUT ECO_OUTPUT ECO_MODE ECO_CORNER ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {$mode ni {func shift capture}} {
  error "ECO: ECO_MODE is $mode, not func, shift or capture"
}
if {$corner ni {slow fast}} {
  error "ECO: ECO_CORNER is $corner, not slow or fast"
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
source $::env(PROJECT_DIR)/constraints/$mode.sdc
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
# The flow's own global routing hook: congestion allowed in every call, and
# the tie cell padding.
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

# Slew and capacitance are judged at the slow corner, so only its sessions
# repair them. The margins are smaller than the flow's margins on estimates,
# since the parasitics are extracted. Note that the nets that repair creates
# have no parasitics (EST-0027) and are sized on wire load models. In run E2
# this left clkbuf_1 repeaters on 220 fF and setup at -4.14 ns, so the slow
# steps are not among the default ECO_STEPS.
if {$corner eq "slow"} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin 0.05 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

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
puts "ECO $mode: $added cells added, $resized resized or moved, [llength $nets] nets to route again"
foreach net $nets {
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO $mode: clock net [$net getName] is routed again"
  }
}

# An unchanged design is not written, and the next mode reads the input.
if {$added + $resized == 0} {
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
# The arguments are those of the flow's route stage.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/eco_${mode}_${corner}_drc.rpt
set route_args [concat -output_drc $drc_report $route_args -verbose 1]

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
detailed_route {*}$route_args

# Antenna repair stops at the count that the input had, or when a round
# gains nothing. Leftovers of the route stage would otherwise cost a full
# reroute each round.
set antenna_count [check_antennas]
set rounds 0
while {$antenna_count > $antenna_nets && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  puts "ECO $mode: [unmark_congested_guides $block] congested guides unmarked"
  detailed_route {*}$route_args
  incr rounds
  set previous $antenna_count
  set antenna_count [check_antennas]
  if {$antenna_count >= $previous} {
    break
  }
}
puts "ECO $mode: $antenna_count antenna nets after $rounds rounds, $antenna_nets in the input"

# RESULT
# A routing violation or an unrouted net fails the session, and the database
# is then kept under another name for inspection.
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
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
