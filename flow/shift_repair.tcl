# DESIGN IN SHIFT
# A session of its own, since constraints of another mode read into the same
# session would stay behind.
source $::env(SCRIPTS_DIR)/util.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/repair.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CFG DOMAIN
# Register clock pins below the cfg clock mux, through the tree's buffers
# and inverters. The database escapes the brackets in a name, and the timer
# does not.
set block [ord::get_db_block]
set mux [lindex [lmap inst [$block getInsts] {expr {[string match u_clock_mux_cfg*u_cell [$inst getName]] ? $inst : [continue]}}] 0]
if {$mux eq ""} {
  error "Shift balance: no cfg clock mux"
}
set mux_net [[$mux findITerm X] getNet]
set pending [list $mux_net]
set cfg_names {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [$term getNet]
        }
      }
    } else {
      lappend cfg_names [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "Shift balance: no clock arrival on [llength $pins] register clock pins"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# SHIFT BALANCE
# In shift every domain runs on scan_clk, and the clk_cfg tree is about 2 ns
# shorter than the trees behind the adc and pix controllers. In run R6 that
# left the register port's request and return registers 1.84 ns short of hold
# into the other domains' synchronizers at ss, and cfg_rdata 1.69 ns ahead of
# the chain ends' mean arrival. Delay cells after the cfg clock mux bring the
# cfg registers' mean arrival in shift to that of the other registers. In
# func they add the same delay to clk_cfg, so they stop at 1.8 ns of the
# cells' own delays at ss with a light load, which keeps clk_cfg's insertion
# below the other domains'. Hold repair below takes what is left.
set cfg_pins {}
set other_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string map {\\ ""} [get_full_name $pin]] in $cfg_names} {
    lappend cfg_pins $pin
  } else {
    lappend other_pins $pin
  }
}
set gap [expr {[mean_arrival $other_pins] - [mean_arrival $cfg_pins]}]
set cfg_delay_limit 1.8
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.45
  sky130_fd_sc_hd__clkbuf_2 0.25
}
# The cells stand beside the loads of the mux's net, the tree's root buffer,
# and the mux drives the wire to them. In run R15 they stood at the mux, and
# the last one drove 252 um to the root buffer with 0.60 ns of slew at ss.
set dbu [$block getDbUnitsPerMicron]
set load_xs {}
set load_ys {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend load_xs $x
    lappend load_ys $y
  }
}
if {[llength $load_xs] == 0} {
  error "Shift balance: the cfg clock mux drives no load"
}
set location [list [expr {[tcl::mathop::+ {*}$load_xs] / double([llength $load_xs]) / $dbu}] \
  [expr {[tcl::mathop::+ {*}$load_ys] / double([llength $load_ys]) / $dbu}]]
set inserted 0
set added 0.0
set remaining $gap
foreach {cell delay} $delay_cells {
  while {$remaining >= $delay && $added + $delay <= $cfg_delay_limit} {
    insert_buffer -buffer_cell $cell -net [$mux_net getName] -location $location -buffer_name clk_cfg_shift_delay_$inserted
    estimate_parasitics -placement
    set remaining [expr {[mean_arrival $other_pins] - [mean_arrival $cfg_pins]}]
    set added [expr {$added + $delay}]
    incr inserted
  }
}
puts [format "Shift balance: %d cfg and %d other register clock pins, cfg %.3f ns ahead in shift, %d delay cells, now %.3f ns" \
  [llength $cfg_pins] [llength $other_pins] $gap $inserted $remaining]
detailed_placement

# SCAN MODE
# scan_mode is constant in every mode, and in run R8 the tree stage's repair
# left its net at 3 ns of slew at ss with the case lifted, for a reason not
# traced. Repair in this session, with the case lifted, buffers it.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::repair_max_wire_length
set_case_analysis 1 [get_ports scan_mode]
detailed_placement

# SHIFT HOLD
# The flow's repair runs in func, where the paths between domains are
# crossings without a hold check. In shift they are paths of scan_clk.
# This session sees no functional setup, so its hold cells are the short
# delay cells and buffers only. In run R15 it put a dlygate4sd3_1 (1.21 ns at
# ss, 0.34 ns at ff) ahead of u_line_handoff.descriptor_out[8], whose shift
# hold path from the clk_adc entry register lacked 0.02 ns of the margin, and
# that cell made the one functional setup miss at ss (-0.272 ns).
set_dont_use {sky130_fd_sc_hd__dlygate4sd2_* sky130_fd_sc_hd__dlygate4sd3_* sky130_fd_sc_hd__dlymetal6s4s_*
  sky130_fd_sc_hd__dlymetal6s6s_* sky130_fd_sc_hd__clkdlybuf4s*}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_2_shift.odb
