# INPUTS
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  error "instance classes: ODB is not set"
}
set odb_file $::env(ODB)
set netlist_file [file join [file dirname $odb_file] 1_2_yosys.v]
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set netlist_file $::env(NETLIST)
}
foreach file [list $odb_file $netlist_file] {
  if {![file readable $file]} {
    error "instance classes: cannot read $file"
  }
}
set slew_study [expr {[info exists ::env(SLEW_STUDY)] && $::env(SLEW_STUDY) eq "1"}]
set removal_list ""
if {[info exists ::env(SLEW_REMOVE)] && $::env(SLEW_REMOVE) ne ""} {
  set removal_list $::env(SLEW_REMOVE)
  if {![file readable $removal_list]} {
    error "instance classes: cannot read $removal_list"
  }
}
if {$slew_study || $removal_list ne ""} {
  foreach name {PDK_ROOT FLOW_HOME SRAM_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "instance classes: the slew study needs $name"
    }
  }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $::env(SRAM_LIB)
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "instance classes: $odb_file holds no block"
}

# SYNTHESIZED NAMES
# Every leaf instance of the netlist under the name the database gives it:
# kept levels are joined with a slash, and brackets are escaped.
proc database_name {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return [string map {[ \\[ ] \\]} $name]
}

set modules [dict create]
set netlist [open $netlist_file]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+(\\\S+|[^\s(]+)} $line -> name]} {
    set module [string trimleft $name \\]
    dict set modules $module {}
  } elseif {$module ne "" && [regexp {^\s+(\\?\S+)\s+(\\?\S+)\s*\($} $line -> type instance]} {
    dict lappend modules $module [list [string trimleft $type \\] $instance]
  } elseif {[regexp {^endmodule} $line]} {
    set module ""
  }
}
close $netlist
if {![dict exists $modules bonham_llr]} {
  error "instance classes: no module bonham_llr in $netlist_file"
}

set synthesized [dict create]
set pending [list [list bonham_llr ""]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry module prefix
  foreach child [dict get $modules $module] {
    lassign $child type instance
    set name "$prefix[database_name $instance]"
    if {[dict exists $modules $type]} {
      lappend pending [list $type "$name/"]
    } else {
      dict set synthesized $name $type
    }
  }
}

# NETWORK TREES
# Instances reached from a port through buffers and inverters, and for the
# clocks also through clock gates and the cells of the clock controllers and
# the cfg clock mux.
proc output_nets {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  return $outputs
}

proc tree_cells {block port through_clock_cells} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set found [dict create]
  set pending [list [$bterm getNet]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set follow [regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_[0-9]+$} $master]
      if {$through_clock_cells && !$follow} {
        set follow [expr {[regexp {__sdlclkp} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {!$follow && [regexp {^(u_clock_controller_[a-z]+|u_clock_mux_cfg)/} [$inst getName]]} {
          set follow [expr {![regexp {__s?e?df|__dl} $master]}]
        }
      }
      if {$follow} {
        dict set found [$inst getName] 1
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  return $found
}

set scan_enable_tree [tree_cells $block scan_en 0]
set scan_mode_tree [tree_cells $block scan_mode 0]
set clock_tree [dict create]
foreach port {clk_adc clk_pix clk_cfg scan_clk} {
  set clock_tree [dict merge $clock_tree [tree_cells $block $port 1]]
}

# CLASS RULES
# First match wins. The clock names are those of flow/clock_trunk.tcl,
# flow/clock_tree.tcl, flow/post_cts.tcl and flow/eco_clock.tcl, with the
# cross buffer of runs R8 and R9 and the quadrant buffers of runs up to R9,
# and those of the tree builder (clkbuf_*, clkload*).
set repair_prefix {^(place|wire|load_slew|max_cap|max_length|fanout|rebuffer|split|clone|gain)[0-9]+$}
set clock_rules {
  {^(clk_adc|clk_pix|scan_clk)_port_buffer[0-9]*$} "port buffers"
  {^clk_(adc|pix)_trunk_[0-9]+(_[01])?_driver$} "trunk inverters"
  {^clk_(adc|pix)_cross_driver$} "cross buffers"
  {^clk_(adc|pix)_quadrant_[0-9]+_driver$} "quadrant buffers"
  {^(clk_(adc|pix)_repeater_[0-9]+(_[0-9]+)?_driver|eco_clock_repeater_[0-9]+)$} "repeaters"
  {^clk_(adc|pix)_branch_[0-9]+_[0-9]+_driver$} "branch buffers"
  {^clk_(adc|pix)_tap_[0-9]+_driver$} "tap buffers"
  {^clk_(adc|pix)_gate_[0-9]+_driver$} "clock gate feeds"
  {_delay_driver$} "balance delay cells"
  {^clkbuf_} "tree builder buffers"
  {^clkload[0-9]+$} "tree builder dummy loads"
}

proc classify {inst} {
  global synthesized repair_prefix clock_rules scan_enable_tree scan_mode_tree clock_tree
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]

  if {[$master isBlock]} {
    return [list "SRAM macros" "macros"]
  }
  if {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] || [string match ENDCAP* $type] || \
    [regexp {__(tapvpwrvgnd|decap|fill|tap)} $master_name]} {
    return [list "tap, decap and fill" [string tolower $type]]
  }
  if {$type eq "CORE_ANTENNACELL" || [regexp {__diode} $master_name]} {
    return [list "antenna repair" "diodes"]
  }
  if {[regexp {^eco_antenna_buffer_[0-9]+$} $name]} {
    return [list "antenna repair" "buffers beside SRAM pins"]
  }
  if {[regexp {^scan_chain[0-9]+_lockup[0-9]+$} $name]} {
    return [list "lockup latches" "lockup latches"]
  }
  if {[regexp {^scan_chain[0-9]+_out_buffer$} $name]} {
    return [list "scan chain output buffers" "chain output buffers"]
  }
  if {[regexp {^scan_out_port_buffer} $name]} {
    return [list "scan chain output buffers" "port buffers"]
  }
  foreach {pattern part} $clock_rules {
    if {[regexp $pattern $leaf]} {
      return [list "clock distribution" $part]
    }
  }
  if {[regexp {^clk_cfg_shift_delay_[0-9]+$} $leaf]} {
    return [list "hold and delay cells" "shift balance delay cells"]
  }
  if {[regexp {^hold[0-9]+$} $leaf]} {
    return [list "hold and delay cells" "hold buffers"]
  }
  if {[regexp {^scan_in_port_delay} $leaf]} {
    return [list "hold and delay cells" "scan_in delay cells"]
  }
  if {[regexp {^scan_en_port_buffer} $leaf]} {
    return [list "scan_en buffer tree" "port buffer"]
  }
  if {[regexp {^scan_mode_port_buffer} $leaf]} {
    return [list "scan_mode buffer tree" "port buffer"]
  }
  if {[dict exists $synthesized $name]} {
    if {[regexp {__s(e)?df} $master_name]} {
      return [list "scan flops" "scan flops"]
    }
    return [list "synthesized logic" "synthesized"]
  }
  if {[regexp {__conb_} $master_name]} {
    return [list "tie cells" "tie copies"]
  }
  if {[regexp $repair_prefix $leaf -> prefix]} {
    if {[dict exists $scan_enable_tree $name]} {
      return [list "scan_en buffer tree" "$prefix buffers"]
    }
    if {[dict exists $scan_mode_tree $name]} {
      return [list "scan_mode buffer tree" "$prefix buffers"]
    }
    if {[dict exists $clock_tree $name]} {
      return [list "clock distribution" "$prefix buffers on clock nets"]
    }
    return [list "repair buffers" "$prefix buffers"]
  }
  if {[regexp {^(input|output)[0-9]+$} $leaf -> direction]} {
    return [list "I/O port buffers" "$direction buffers"]
  }
  return [list "other" $master_name]
}

# COUNTS
set counts [dict create]
set parts [dict create]
set masters [dict create]
set others {}
set found_synthesized 0
foreach inst [$block getInsts] {
  lassign [classify $inst] class part
  dict incr counts $class
  dict incr parts [list $class $part]
  dict incr masters [list $class [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]]
  if {$class eq "other"} {
    lappend others [$inst getName]
  }
  if {[dict exists $synthesized [$inst getName]]} {
    incr found_synthesized
  }
}

# TABLE
set classes {
  "synthesized logic" "scan flops" "lockup latches" "scan chain output buffers" "scan_en buffer tree"
  "scan_mode buffer tree" "clock distribution" "hold and delay cells" "repair buffers" "I/O port buffers"
  "tie cells" "antenna repair" "tap, decap and fill" "SRAM macros" "other"
}
set master_classes {"synthesized logic" "scan flops" "clock distribution" "hold and delay cells" "repair buffers"}
set total 0
set placed 0
puts "instance classes: $odb_file"
puts [format "netlist %s: %d leaf instances, %d of them in the database" $netlist_file \
  [dict size $synthesized] $found_synthesized]
puts ""
puts [format "%-28s %8s" class count]
foreach class $classes {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  incr total $count
  if {$class ni {"tap, decap and fill" "SRAM macros"}} {
    incr placed $count
  }
  puts [format "%-28s %8d" $class $count]
  foreach key [lsort [dict keys $parts]] {
    lassign $key part_class part
    if {$part_class eq $class && $part ne $class && [dict size [dict filter $parts key [list $class *]]] > 1} {
      puts [format "  %-26s %8d" $part [dict get $parts $key]]
    }
  }
}
puts [format "%-28s %8d" "all instances" $total]
puts [format "%-28s %8d" "placed cells" $placed]
puts "(placed cells: every instance except macros, taps and fill)"

# MASTERS OF THE LARGE CLASSES
foreach class $master_classes {
  set rows {}
  dict for {key count} $masters {
    if {[lindex $key 0] eq $class} {
      lappend rows [list [lindex $key 1] $count]
    }
  }
  if {[llength $rows] == 0} {
    continue
  }
  set rows [lsort -integer -decreasing -index 1 $rows]
  set shown {}
  foreach row [lrange $rows 0 11] {
    lappend shown "[lindex $row 0] [lindex $row 1]"
  }
  set rest 0
  foreach row [lrange $rows 12 end] {
    incr rest [lindex $row 1]
  }
  if {$rest > 0} {
    lappend shown "[expr {[llength $rows] - 12}] other masters $rest"
  }
  puts ""
  puts "masters, $class: [join $shown {, }]"
}

# NETLIST CELLS NOT IN THE DATABASE
set absent [dict create]
dict for {name type} $synthesized {
  if {[$block findInst $name] eq "NULL"} {
    dict incr absent [string map {sky130_fd_sc_hd__ ""} $type]
  }
}
if {[dict size $absent] > 0} {
  set rows [lsort -integer -decreasing -stride 2 -index 1 $absent]
  puts ""
  puts "netlist instances not in the database, by master: [join [lrange $rows 0 23] { }]"
}

# OTHER
if {[llength $others] > 0} {
  puts ""
  puts "other, by master:"
  dict for {key count} $masters {
    if {[lindex $key 0] eq "other"} {
      puts [format "  %-30s %6d" [lindex $key 1] $count]
    }
  }
  foreach name [lrange [lsort $others] 0 39] {
    puts "  $name"
  }
}

if {!$slew_study && $removal_list eq ""} {
  exit 0
}

# SLEW STUDY
# The func SDC at ss on placement parasitics, with propagated clocks once the
# tree is built. Every figure below rests on these estimates.
set repository [file dirname [file dirname [file normalize [info script]]]]
if {[dict exists $parts [list "clock distribution" "tree builder buffers"]]} {
  set ::clock_tree_built 1
}
source [file join $repository constraints func.sdc]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set design_limit 0.5
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

proc timing_summary {} {
  return [format "setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints, hold WNS %.3f ns, %d pins over their slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}

proc timer_cells {} {
  set cells [dict create]
  foreach cell [get_cells *] {
    dict set cells [get_full_name $cell] $cell
  }
  return $cells
}

# TRIAL REMOVAL
# The buffers listed by an earlier study go out together, and the design is
# timed again, against the design-wide limit and against the Liberty limits.
if {$removal_list ne ""} {
  set handle [open $removal_list]
  set names [lsearch -all -inline -not [split [read $handle] \n] ""]
  close $handle
  set timer_cells [timer_cells]
  set present {}
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      lappend present [dict get $timer_cells [string map {\\ ""} $name]]
    }
  }
  puts ""
  puts "trial removal, func at ss on placement parasitics: [llength $present] of [llength $names] listed buffers present"
  puts "with the buffers:                      [timing_summary]"
  rsz::remove_buffers_cmd $present
  estimate_parasitics -placement
  puts "without them, 0.5 ns design limit:     [timing_summary]"
  set_max_transition 100.0 [current_design]
  puts "without them, Liberty limits only:     [timing_summary]"
  exit 0
}

# REPAIR TREES
# Every repair buffer is taken out, each tree it belonged to becomes one net
# again, and that net's worst slew is compared with the SDC's design-wide
# 0.5 ns and with the Liberty limits of its own pins. The slack on the tree's
# net is read with every repair buffer out, so for any one tree it is a lower
# bound.
set buffers {}
set buffer_class [dict create]
foreach inst [$block getInsts] {
  lassign [classify $inst] class part
  if {$class eq "repair buffers"} {
    lappend buffers $inst
    dict set buffer_class [$inst getName] [lindex $part 0]
  }
}
proc tree_driver {inst} {
  global buffer_class
  for {set depth 0} {$depth < 100} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$input getBTerms] {
        return [list port $bterm]
      }
      return ""
    }
    set upper [$driver getInst]
    if {![dict exists $buffer_class [$upper getName]]} {
      return [list pin $driver]
    }
    set inst $upper
  }
  return ""
}
set trees [dict create]
foreach inst $buffers {
  set driver [tree_driver $inst]
  if {$driver eq ""} {
    error "instance classes: no driver found above [$inst getName]"
  }
  dict lappend trees $driver [$inst getName]
}

# Removal
set timer_cells [timer_cells]
set buffer_names [lmap inst $buffers {$inst getName}]
# remove_buffers itself takes names through get_cells, which splits them at
# the slash of a kept level, and an empty list removes every buffer.
rsz::remove_buffers_cmd [lmap name $buffer_names {dict get $timer_cells [string map {\\ ""} $name]}]
set kept 0
foreach name $buffer_names {
  if {[$block findInst $name] ne "NULL"} {
    incr kept
  }
}
estimate_parasitics -placement
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Liberty limits
# The design-wide limit is raised past every Liberty limit, so a check on a
# net reports the tightest limit of its own pins.
set_max_transition 100.0 [current_design]
proc net_check {net kind} {
  tee -variable text -quiet [list report_check_types -$kind -net $net -digits 4 -no_line_splits]
  if {[string trim $text] eq ""} {
    return {1e30 0.0 1e30}
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      return [list $limit $value $slack]
    }
  }
  error "instance classes: no $kind check read for net [get_full_name $net]"
}

set rows [dict create]
set within_liberty {}
dict for {driver names} $trees {
  lassign $driver kind object
  set net [$object getNet]
  if {$net eq "NULL"} {
    error "instance classes: the driver $object of a removed tree drives no net"
  }
  set timer_net ""
  foreach iterm [$net getITerms] {
    set cell [dict get $timer_cells [string map {\\ ""} [[$iterm getInst] getName]]]
    set pin [$cell find_pin [[$iterm getMTerm] getName]]
    if {$pin ne "NULL"} {
      set timer_net [$pin net]
      break
    }
  }
  if {$timer_net eq "" || $timer_net eq "NULL"} {
    error "instance classes: no timer net for the tree below $object"
  }
  set worst 0.0
  set slack 1e30
  foreach pin [get_pins -of_objects $timer_net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  lassign [net_check $timer_net max_slew] liberty_slew_limit - liberty_slew_slack
  lassign [net_check $timer_net max_capacitance] - - liberty_cap_slack
  if {$liberty_slew_slack < 0 || $liberty_cap_slack < 0} {
    set tier "over a Liberty limit unbuffered"
  } elseif {$worst > $design_limit} {
    set tier "within Liberty, over 0.5 ns"
  } else {
    set tier "within 0.5 ns unbuffered"
  }
  set timing [expr {$slack < 0 ? "negative" : "met"}]
  if {$tier ne "over a Liberty limit unbuffered"} {
    lappend within_liberty {*}$names
  }
  dict incr rows [list $tier trees]
  foreach name $names {
    dict incr rows [list $tier [dict get $buffer_class $name]]
    dict incr rows [list $tier buffers]
    dict incr rows [list $tier "buffers, slack $timing"]
  }
}

puts ""
puts "slew study, func at ss on placement parasitics: [llength $buffers] repair buffers in [dict size $trees] trees, $kept kept by remove_buffers"
puts [format "worst setup slack %.3f ns with the buffers, %.3f ns without" $setup_before $setup_after]
puts [format "%-34s %6s %7s %7s %7s %7s %7s %9s" tier trees buffers place wire load_slew max_cap "slack<0"]
foreach tier {"within 0.5 ns unbuffered" "within Liberty, over 0.5 ns" "over a Liberty limit unbuffered"} {
  set values {}
  foreach column {trees buffers place wire load_slew max_cap "buffers, slack negative"} {
    lappend values [expr {[dict exists $rows [list $tier $column]] ? [dict get $rows [list $tier $column]] : 0}]
  }
  puts [format "%-34s %6d %7d %7d %7d %7d %7d %9d" $tier {*}$values]
}
if {[info exists ::env(SLEW_LIST)] && $::env(SLEW_LIST) ne ""} {
  set handle [open $::env(SLEW_LIST) w]
  puts $handle [join $within_liberty \n]
  close $handle
  puts "[llength $within_liberty] buffers on trees within their Liberty limits listed in $::env(SLEW_LIST)"
}
exit 0
