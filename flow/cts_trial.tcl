# DESIGN
# The flow's slow and fast corners, and a typical one for the clock pin slew
# limit. The SRAM's view is read there under a library name of its own, as
# for the fast corner, since a library name can be read only once.
source $::env(SCRIPTS_DIR)/util.tcl
define_corners slow fast typical
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *sky130_fd_sc_hd__ss_* [file tail $file]]} {
    read_liberty -corner typical $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    continue
  }
  set view [open $file]
  set text [read $view]
  close $view
  set copy $::env(OBJECTS_DIR)/[file rootname [file tail $file]]_typical.lib
  set view [open $copy w]
  puts -nonewline $view [regsub {library *\( *([^) ]+) *\)} $text {library (\1_typical)}]
  close $view
  read_liberty -corner typical $copy
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set report [open $::env(REPORTS_DIR)/4_cts_trial.rpt w]

# PLACED TIMING
# Setup at the slow corner with ideal clocks, before the tree: worst and
# total negative slack of each clock's path group.
estimate_parasitics -placement
tee -variable summary -quiet {report_checks -path_delay max -format slack_only -scenes slow}
foreach clock {clk_adc clk_pix clk_cfg scan_clk} {
  set worst ""
  regexp -line "^$clock\\s+(\\S+)" $summary -> worst
  tee -variable violations -quiet [list report_checks -path_delay max -path_group $clock -scenes slow \
    -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach {match slack} [regexp -all -inline -line {(-[0-9.]+) \(VIOLATED\)$} $violations] {
    set total [expr {$total + $slack}]
  }
  if {$worst eq ""} {
    set line "$clock placed: no paths in this mode"
  } else {
    set line [format "%s placed: worst slack %s ns, total negative slack %.2f ns" $clock $worst $total]
  }
  puts "Trial tree: $line"
  puts $report $line
}

# CLOCK TREE
# The trunks and the tree below their taps are built as in the flow's clock
# tree stage, on the placed database. The result is written to its own
# database and the flow goes on from 3_place.odb.
source $::env(FLOW_DIR)/clock_trunk.tcl
repair_clock_inverters
clock_tree_synthesis {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_trees [array get ::trunk_tree_nets] 0.35 latest
detailed_placement
estimate_parasitics -placement
write_db $::env(CTS_TRIAL_ODB)

# INSERTION, SKEW AND SLEW
# A sink belongs to a domain when its clock comes through that domain's
# controller (clock_or) or the cfg clock mux. The controllers' own flops run
# on the clock pin ahead of them and are listed apart. The buffers and
# inverters passed on the way are counted for each domain.
set prefixes [wrapper_prefixes]

proc clock_source {iterm} {
  upvar #0 tree_cells tree_cells
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s)[a-z0-9]*_[0-9]+$} $cell]} {
      set tree_cells([$inst getName]) 1
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp_} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Worst slew of a pin at one corner
proc pin_slew {pin corner} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $transition $scenes max 0 3])}]
    }
  }
  return $worst
}

foreach clock {clk_adc clk_pix clk_cfg} {
  set arrivals {}
  set ahead 0
  array unset tree_cells
  set worst_slow {0.0 none}
  set worst_typical {0.0 none}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] < 0} {
      continue
    }
    set source [clock_source [sta::sta_to_db_pin $pin]]
    set types [wrapper_types $source $prefixes]
    if {[lindex $types end] ni {clock_or clock_mux}} {
      incr ahead
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    foreach corner {slow typical} {
      set slew [pin_slew $pin $corner]
      if {$slew > [lindex [set worst_$corner] 0]} {
        set worst_$corner [list $slew [get_full_name $pin]]
      }
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set line [format "%s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns, latest %s, earliest %s, %d sinks ahead of the controller" \
    $clock [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $last $first $ahead]
  puts "Trial tree: $line"
  puts $report $line
  set line [format "%s: clock pin slew at most %.3f ns at ss (%s) and %.3f ns at typical (%s), %d clock buffers and inverters" \
    $clock {*}$worst_slow {*}$worst_typical [array size tree_cells]]
  puts "Trial tree: $line"
  puts $report $line
}
close $report
