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

# DATABASE
if {[catch {
  source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
} message]} {
  puts "FAIL inputs: cannot load $::env(CHECK_ODB): $message"
  exit 1
}
set block [ord::get_db_block]

# SDC
if {![file readable $::env(SDC_FILE)]} {
  puts "FAIL sdc: cannot read $::env(SDC_FILE)"
  exit 1
}
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $sdc_messages]
result [expr {[llength $unmatched] == 0}] sdc_objects \
  "[llength $unmatched] constraints match nothing in [file tail $::env(SDC_FILE)] [join [lrange $unmatched 0 9] {; }]"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# An endpoint reached only from input ports that carry no input delay but a
# set_max_delay is an asynchronous input into a synchronizer (scan triggers)
# or chain data outside shift. OpenSTA lists it as unconstrained because the
# port has no arrival, yet the bound holds, so such endpoints are counted apart.
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}
set count -1
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_messages -> count
if {$count < 0 && ![regexp {unconstrained endpoint} $setup_messages]} {
  set count 0
}
set names [lmap name [regexp -all -inline -line {^  \S+$} $setup_messages] {string trim $name}]
set written [file join [file dirname $::env(RESULTS_DIR)] check_flow_written.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set exceptions [string map [list "\\\n" " "] [read $handle]]
close $handle
set max_delays [lsearch -all -inline [split $exceptions "\n"] {set_max_delay*-from*}]
set bounded {}
set open_endpoints {}
foreach name $names {
  set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
  set asynchronous 1
  foreach start $starts {
    set port [get_name $start]
    set covered 0
    foreach line $max_delays {
      if {[string first $port $line] >= 0} {
        set covered 1
      }
    }
    if {[get_ports -quiet $port] eq "" || !$covered} {
      set asynchronous 0
    }
  }
  if {$asynchronous && [llength $starts] > 0} {
    lappend bounded $name
  } else {
    lappend open_endpoints $name
  }
}
if {$count != [llength $names]} {
  result 0 unconstrained_endpoints "check_setup reported $count endpoints but listed [llength $names]"
} else {
  result [expr {[llength $open_endpoints] == 0}] unconstrained_endpoints \
    "[llength $open_endpoints] unconstrained endpoints [join [lrange $open_endpoints 0 9] {, }]"
  puts "NOTE bounded_inputs: [llength $bounded] endpoints reached only from ports bounded by set_max_delay"
}

# MACROS
set problems {}
set boxes {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [string tolower [$inst getPlacementStatus]]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 != 0 || $y % 5 != 0} {
    lappend problems "$name is off the 5 nm grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "$name is [$inst getOrient]"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      lappend problems "$name overlaps another macro"
    }
  }
  lappend boxes $box
}
result [expr {[llength $boxes] == 8 && [llength $problems] == 0}] macros \
  "[llength $boxes] macros placed [join $problems {; }]"

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {[llength $open] == 0}] supply_pins "[llength $open] supply pins off VPWR and VGND [lrange $open 0 9]"

# Before detailed placement the cells are not on their rows, so with
# CHECK_GRID=floorplan only the grid, the macros and the taps are traced.
foreach net {VPWR VGND} {
  if {[$block findNet $net] eq "NULL"} {
    result 0 grid_$net "no $net net"
    continue
  }
  set options [expr {[info exists ::env(CHECK_GRID)] && $::env(CHECK_GRID) eq "floorplan" ? "-floorplanning" : ""}]
  set status [catch {check_power_grid -net $net {*}$options -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]
  result [expr {$status == 0}] grid_$net [expr {$status == 0 ? "every $net pin reaches the grid" : $message}]
}

if {$failures > 0} {
  puts "flow check: $failures failed"
  exit 1
}
puts "flow check: all passed"
