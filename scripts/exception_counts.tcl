# INPUTS
foreach name {ODB SPEF MODE SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "exception counts: $name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift capture}} {
  error "exception counts: MODE is $mode, not func, shift or capture"
}
set repository [file dirname [file dirname [file normalize [info script]]]]
set sdc [file join $repository constraints $mode.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc [file normalize $::env(SDC)]
}
set ::env(RESULTS_DIR) [file dirname [file normalize $::env(ODB)]]
source [file join $repository flow wrappers.tcl]

# LIBRARIES AND DESIGN
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
set prefixes [wrapper_prefixes]

# RECORDED STATEMENTS
# Each exception and case analysis is recorded with the file and line that
# gave it, and then passed on unchanged.
set statements {}
set recorded_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing}
foreach command $recorded_commands {
  rename ::$command ::unrecorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::statements [list COMMAND $args $file $line]
    uplevel 1 [linsert $args 0 ::unrecorded_COMMAND]
  }]
}
set ::clock_tree_built 1
source $sdc
foreach command $recorded_commands {
  rename ::$command ""
  rename ::unrecorded_$command ::$command
}
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne "none"} {
  read_spef $::env(SPEF)
}
sta::find_timing -full_update

# RESULTS
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Comment block above a statement, past the statements of its own group
proc reason {file line} {
  if {$file eq "" || ![file readable $file]} {
    return ""
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set index [expr {$line - 2}]
  while {$index >= 0 && ![regexp {^\s*#} [lindex $lines $index]] && [string trim [lindex $lines $index]] ne ""} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text]} {
    set block [linsert $block 0 $text]
    incr index -1
  }
  return [join $block " "]
}

proc source_line {file line} {
  if {$file eq "" || ![file readable $file]} {
    return ""
  }
  set handle [open $file]
  set text [lindex [split [read $handle] \n] [expr {$line - 1}]]
  close $handle
  return [string trim $text]
}

# ENDPOINT CLASSES
proc endpoint_class {pin} {
  global prefixes
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set port [get_name [$pin port]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  set cell [$master getName]
  set types [wrapper_types [$inst getName] $prefixes]
  set innermost [lindex $types end]
  if {[$master isBlock]} {
    return "SRAM pin"
  }
  if {[regexp {__sdlclkp} $cell]} {
    if {$port eq "SCE"} {
      return "clock gate test enable"
    }
    if {"clock_controller" in $types} {
      return "controller gate enable"
    }
    return "clock gate enable"
  }
  if {$port eq "SCD"} {
    return "scan data"
  }
  if {$port eq "SCE"} {
    return "scan enable"
  }
  if {$innermost eq "reset_sync"} {
    return "reset synchronizer"
  }
  if {$innermost eq "sync_cell" && $port eq "D"} {
    if {[lindex [split [$inst getName] /] end] eq "u_stage1"} {
      return "synchronizer first stage"
    }
    return "synchronizer second stage"
  }
  if {"clock_controller" in $types} {
    return "controller logic"
  }
  if {$innermost eq "sync_cell"} {
    return "synchronizer reset"
  }
  if {$port in {RESET_B SET_B}} {
    return "asynchronous reset"
  }
  if {[regexp {__dlx} $cell]} {
    return "lockup latch"
  }
  if {![regexp {__(s?e?df|dl|sdl)} $cell]} {
    return "logic input"
  }
  return "register data"
}

# Antenna diode pins end paths without a check, and are left out.
proc diode_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [string match *__diode* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]
}

proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return [regsub {\[.*} [get_full_name $pin] ""]
  }
  return [lindex [split [get_full_name [$pin instance]] ./] 0]
}

# EXPECTED CLASSES
# The endpoint classes that each written reason speaks for, found by the phrases
# of the reason.
set expected {
  "two-flop synchronizer or in data held stable"
    {"synchronizer first stage" "synchronizer reset" "register data"}
  "pulses the adc and pix controllers in separate windows"
    {"synchronizer first stage" "synchronizer reset" "register data"}
  "Chain data on scan_in and scan_out"
    {"scan data" "output port"}
  "released through two-flop synchronizers, or driven by the tester"
    {"reset synchronizer" "synchronizer first stage" "synchronizer reset" "asynchronous reset" "controller logic"}
  "enter the controllers through two-flop synchronizers"
    {"synchronizer first stage"}
  "register port is idle during capture"
    {"register data" "synchronizer first stage" "output port"}
  "tester holds the functional ports still"
    {"register data" "synchronizer first stage" "output port"}
  "functional leg enable closes"
    {"controller gate enable"}
  "scan-closed flag"
    {"synchronizer first stage"}
  "holds both test controls low"
    {"scan enable" "clock gate test enable" "controller logic" "controller gate enable" "reset synchronizer"
      "synchronizer first stage"}
  "Shift mode raises scan_mode"
    {"controller logic" "controller gate enable" "reset synchronizer" "synchronizer first stage"}
  "holds scan_en low with scan_mode raised"
    {"scan enable" "clock gate test enable" "controller logic" "controller gate enable" "reset synchronizer"
      "synchronizer first stage"}
  "leg gates are cut"
    {"controller gate enable"}
  "scan data pins behind the lockup latches"
    {"scan data"}
}

# A logic input ends a path only where case analysis holds the cell's output,
# so it has no check of its own and fits any reason.
proc expected_classes {reason} {
  global expected
  set found {}
  foreach {phrase classes} $expected {
    if {[string first $phrase $reason] >= 0} {
      lappend found {*}$classes
    }
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [lsort -unique [concat $found {"logic input"}]]
}

# COVERAGE
# A path exception covers an endpoint when the worst matching path into it
# carries the exception's effect: a path delay for set_max_delay, no setup
# check for a false path, and for a hold-only false path a setup path with no
# hold path left.
proc selectors {arguments} {
  set kept {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend kept $word [lindex $arguments [incr index]]
    } elseif {$word in {-comment}} {
      incr index
    }
  }
  return $kept
}

proc path_endpoints {selectors min_max unconstrained} {
  set options [list -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$unconstrained} {
    lappend options -unconstrained
  }
  set found [dict create]
  foreach path_end [find_timing_paths {*}$selectors {*}$options] {
    set pin [$path_end pin]
    if {[diode_pin $pin]} {
      continue
    }
    set state [expr {[$path_end is_unconstrained] ? "unconstrained" : ([$path_end is_path_delay] ? "path delay" : "check")}]
    dict set found [get_full_name $pin] [list $pin $state]
  }
  return $found
}

proc covered_by_path_exception {command arguments} {
  set flags [lsearch -all -inline -regexp $arguments {^-(setup|hold)$}]
  set picked [selectors $arguments]
  if {[llength $picked] == 0} {
    error "no -from, -through or -to"
  }
  set covered [dict create]
  switch $command {
    set_max_delay {
      dict for {name entry} [path_endpoints $picked max 0] {
        if {[lindex $entry 1] eq "path delay"} {
          dict set covered $name [lindex $entry 0]
        }
      }
    }
    set_min_delay {
      dict for {name entry} [path_endpoints $picked min 0] {
        if {[lindex $entry 1] eq "path delay"} {
          dict set covered $name [lindex $entry 0]
        }
      }
    }
    set_false_path {
      if {$flags eq "-hold"} {
        set held [path_endpoints $picked min 0]
        dict for {name entry} [path_endpoints $picked max 1] {
          if {![dict exists $held $name] || [lindex [dict get $held $name] 1] eq "unconstrained"} {
            dict set covered $name [lindex $entry 0]
          }
        }
      } else {
        dict for {name entry} [path_endpoints $picked max 1] {
          if {[lindex $entry 1] eq "unconstrained"} {
            dict set covered $name [lindex $entry 0]
          }
        }
      }
    }
    set_multicycle_path {
      set side [expr {$flags eq "-hold" ? "min" : "max"}]
      dict for {name entry} [path_endpoints $picked $side 0] {
        dict set covered $name [lindex $entry 0]
      }
    }
    default {
      error "$command is not a path exception"
    }
  }
  return $covered
}

# Case analysis covers the endpoints that it alone ties to a constant. The
# timer drops a constant pin from its endpoints, so they are taken with every
# case lifted, and so are the pins that tie cells hold without any case.
proc constant_endpoints {endpoints {tied {}}} {
  set found [dict create]
  foreach pin $endpoints {
    if {[sta::pin_sim_logic_value $pin] in {0 1} && ![dict exists $tied [get_full_name $pin]]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

proc case_pins {arguments} {
  return [lindex $arguments end]
}

# EVALUATION
set cases [lsearch -all -inline -index 0 $statements set_case_analysis]
foreach other $cases {
  unset_case_analysis [case_pins [lindex $other 1]]
}
sta::find_timing -full_update
set free_endpoints [lsearch -all -inline -not [lmap pin [sta::endpoints] {expr {[diode_pin $pin] ? "" : $pin}}] ""]
set tied_endpoints [constant_endpoints $free_endpoints]
foreach other $cases {
  set_case_analysis {*}[lindex $other 1]
}
sta::find_timing -full_update
set timed_endpoints 0
foreach pin [sta::endpoints] {
  incr timed_endpoints [expr {![diode_pin $pin]}]
}
set rows {}
set all_covered [dict create]
foreach statement $statements {
  lassign $statement command arguments file line
  set label "[file tail $file]:$line"
  set text [reason $file $line]
  set covered ""
  if {[catch {
    switch $command {
      set_case_analysis {
        foreach other $cases {
          unset_case_analysis [case_pins [lindex $other 1]]
        }
        set_case_analysis {*}$arguments
        set covered [constant_endpoints $free_endpoints $tied_endpoints]
        unset_case_analysis [case_pins $arguments]
        foreach other $cases {
          set_case_analysis {*}[lindex $other 1]
        }
        sta::find_timing -full_update
      }
      set_clock_groups {
        error "clock groups are not evaluated by this script"
      }
      set_disable_timing {
        error "set_disable_timing is not evaluated by this script"
      }
      default {
        set covered [covered_by_path_exception $command $arguments]
      }
    }
  } message]} {
    fail "$label [source_line $file $line]: cannot be evaluated ($message)"
    continue
  }

  set classes [dict create]
  set units [dict create]
  set examples [dict create]
  dict for {name pin} $covered {
    set class [endpoint_class $pin]
    dict incr classes $class
    dict lappend examples $class $name
    if {$class eq "register data"} {
      dict incr units [unit $pin]
    }
    if {$command ne "set_case_analysis"} {
      dict set all_covered $name 1
    }
  }
  set allowed [expected_classes $text]
  set outside {}
  dict for {class count} $classes {
    if {$class ni $allowed} {
      lappend outside "$class $count ([join [lrange [dict get $examples $class] 0 1] {, }])"
    }
  }
  lappend rows [list $label $command [dict size $covered] $classes $units [source_line $file $line]]

  if {$text eq ""} {
    fail "$label: no written reason above the statement"
  } elseif {[llength $allowed] == 0} {
    fail "$label: no expected endpoint class is known for the reason \"$text\""
  }
  if {[dict size $covered] == 0} {
    fail "$label [source_line $file $line]: covers no endpoint"
  }
  if {[llength $outside] > 0} {
    fail "$label [source_line $file $line]: endpoints outside its reason: [join $outside {, }]"
  }
}

# TABLE
puts ""
puts "exception counts: mode $mode, SDC $sdc, [llength $statements] statements"
puts [format "%-20s %-20s %9s  %s" statement command endpoints classes]
foreach row $rows {
  lassign $row label command count classes units text
  set parts {}
  dict for {class number} $classes {
    lappend parts "$class $number"
  }
  puts [format "%-20s %-20s %9d  %s" $label $command $count [join $parts {, }]]
  if {[dict size $units] > 0} {
    set unit_parts {}
    foreach {unit number} [lsort -integer -decreasing -stride 2 -index 1 $units] {
      lappend unit_parts "$unit $number"
    }
    puts [format "%-42s %9s  register data by unit: %s" "" "" [join $unit_parts {, }]]
  }
  puts [format "%-42s %9s  %s" "" "" [string range $text 0 110]]
}
puts ""
puts [format "endpoints under a path exception: %d, of %d timing endpoints in this mode and %d with every case lifted (diode pins left out)" \
  [dict size $all_covered] $timed_endpoints [llength $free_endpoints]]
if {$failures > 0} {
  puts "exception counts $mode: $failures failed"
  exit 1
}
puts "exception counts $mode: all passed"
exit 0
