source [file join [file dirname [file normalize [info script]]] report_results.tcl]

proc finish {} {
  set run "$::env(MODE) $::env(CORNER)"
  if {$::env(SPEF) eq "none"} {
    append run " (placement estimate)"
  }
  finish_report "clock report $run"
}

# INPUTS
foreach name {ODB SPEF MODE CORNER REPORT SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
file delete $::env(REPORT)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift capture}} {
  error "clock report: MODE is $mode, not func, shift or capture"
}
set cell_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $cell_corners $corner]} {
  error "clock report: CORNER is $corner, not slow or fast"
}
set repository [file dirname [file dirname [file normalize [info script]]]]
set sdc [file join $repository constraints $mode.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}

# LIBRARIES AND DESIGN
# One corner per session, so every arrival below belongs to it. The SRAM has
# only a typical view, which serves both corners.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $cell_corners $corner].lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)

# CONSTRAINTS
# Clock-path transition limits are recorded as the SDC sets them, since the
# timer has no query that returns them.
set clock_slew_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_unrecorded
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    foreach edge {rise fall} {
      if {$transition in [list $edge rise_fall]} {
        dict set ::clock_slew_limits [sta::get_name $clock] $edge [sta::time_sta_ui $slew]
      }
    }
  }
  ::sta::set_slew_limit_clk_unrecorded $clock $transition $path_type $min_max $slew
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(SPEF) eq "none"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, so every figure below is an estimate"
} else {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
}
say "clock report: mode $mode, corner $corner, SDC $sdc"
say "parasitics: $parasitics"

# CLOCK NETWORK
# Each clock port is followed through buffers, inverters, clock gates and the
# multiple-input cells that join two clocks (the controllers' OR and the cfg
# clock mux). Every net passes on the nearest such cell, or the port, as the
# root of its sinks, and every root collects the ports that reach it. Antenna
# diodes end a branch.
set block [ord::get_db_block]
set sink_names [dict create]
set register_insts [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set sink_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  dict set register_insts [[$iterm getInst] getName] 1
}

proc signal_terms {master direction} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend terms $mterm
    }
  }
  return $terms
}

set clock_ports {clk_adc clk_pix clk_cfg scan_clk}
set root_ports [dict create]
set sink_roots [dict create]
set tree_pins [dict create]
set tree_drivers [dict create]
set other_loads [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "clock port $port" "not found in the database"
    continue
  }
  dict set tree_pins $port 1
  dict set tree_drivers $port 1
  set queue [list [list [$bterm getNet] $port]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net root
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set tree_pins $pin_name 1
      if {[$iterm isOutputSignal]} {
        dict set tree_drivers $pin_name 1
        continue
      }
      set outputs [signal_terms $master OUTPUT]
      if {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $root]
      } elseif {[dict exists $sink_names $pin_name]} {
        dict set sink_roots $pin_name $root
      } elseif {[llength $outputs] == 0 && ![$master isBlock]} {
        continue
      } elseif {[$master isBlock] || [dict exists $register_insts [$inst getName]] || [llength $outputs] > 1} {
        dict set other_loads $pin_name 1
      } else {
        set next [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
        if {$next eq "NULL"} {
          continue
        }
        if {[llength [signal_terms $master INPUT]] > 1} {
          dict lappend root_ports [$inst getName] $port
          lappend queue [list $next [$inst getName]]
        } else {
          lappend queue [list $next $root]
        }
      }
    }
  }
}

# A joining cell belongs to the one functional port that reaches it, and
# scan_clk names only what no functional port reaches.
set root_domains [dict create]
foreach port $clock_ports {
  dict set root_domains $port $port
}
dict for {root ports} $root_ports {
  set functional [lsort -unique [lsearch -all -inline -not -exact $ports scan_clk]]
  if {[llength $functional] == 0} {
    set functional {scan_clk}
  }
  if {[llength $functional] == 1} {
    dict set root_domains $root [lindex $functional 0]
  }
}

# CLOCK NET PARASITICS
# read_spef leaves a net that it cannot match without parasitics and only
# counts it, which shortens the tree, so every clock net must be annotated.
if {$::env(SPEF) ne "none"} {
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set missing [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      dict set missing $driver 1
    }
  }
  set counted 0
  foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr counted $count
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation] || $counted != [dict size $missing]} {
    result 0 "clock net parasitics" "the annotation report lists [dict size $missing] drivers against $counted counted"
  }
  set unannotated {}
  dict for {name flag} $tree_drivers {
    if {[dict exists $missing [get_full_name [sta::find_pin $name]]]} {
      lappend unannotated $name
    }
  }
  result [expr {[llength $unannotated] == 0}] "clock net parasitics" \
    "[llength $unannotated] of [dict size $tree_drivers] clock net drivers without parasitics in the SPEF"
  foreach name [lrange $unannotated 0 19] {
    say "  $name"
  }
}

# ARRIVALS
# The late latency of each clock's rising edge at a sink, with the SDC's
# derates, keyed by clock.
proc rising_latencies {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] || $mark ne "^"} {
        continue
      }
      set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  return $found
}

# SINKS BY DOMAIN
sta::find_timing -full_update
set domains [dict create]
set ahead [dict create]
set untraced {}
set unclocked {}
set multiple {}
foreach name [lsort [dict keys $sink_names]] {
  set pin [sta::find_pin $name]
  set label [get_full_name $pin]
  if {![dict exists $sink_roots $name]} {
    lappend untraced "$label (not reached from a clock port)"
    continue
  }
  set root [dict get $sink_roots $name]
  if {![dict exists $root_domains $root]} {
    lappend untraced "$label (root $root joins [join [lsort -unique [dict get $root_ports $root]] {, }])"
    continue
  }
  set domain [dict get $root_domains $root]
  set latencies [rising_latencies $pin]
  if {[dict size $latencies] == 0} {
    lappend unclocked $label
    continue
  }
  if {[dict size $latencies] > 1} {
    lappend multiple "$label ([join [dict keys $latencies] {, }])"
    continue
  }
  set clock [lindex [dict keys $latencies] 0]
  set macro [[[[dict get $sink_names $name] getInst] getMaster] isBlock]
  set entry [list [dict get $latencies $clock] $label $clock $macro]
  if {$root in $clock_ports} {
    dict lappend ahead $domain $entry
  } else {
    dict lappend domains $domain $entry
  }
}

# DOMAIN LINES
proc summary {label entries} {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  set clocks [lsort -unique [lmap entry $entries {lindex $entry 2}]]
  set macros 0
  foreach entry $entries {
    incr macros [lindex $entry 3]
  }
  say [format "%-32s clock %-8s sinks %5d (macro pins %2d)  min %.3f  max %.3f  skew %.3f ns  latest %s  earliest %s" \
    $label [join $clocks ,] [llength $entries] $macros $earliest $latest [expr {$latest - $earliest}] $last $first]
  return [list $clocks $earliest $latest]
}

set judged {}
foreach domain {clk_adc clk_pix clk_cfg} {
  if {![dict exists $domains $domain]} {
    result 0 "$domain domain" "no sink with a clock arrival behind its controller or clock mux"
    continue
  }
  lappend judged $domain [summary "$domain domain" [dict get $domains $domain]]
}
if {[dict exists $domains scan_clk]} {
  lappend judged scan_clk [summary "scan_clk alone" [dict get $domains scan_clk]]
}
if {$mode eq "shift"} {
  set everything {}
  dict for {domain entries} $domains {
    lappend everything {*}$entries
  }
  summary "scan_clk, every domain" $everything
}
dict for {domain entries} $ahead {
  summary "$domain ahead of the controller" $entries
}

# JUDGEMENT
# Insertion counts for the two functional clocks in the modes that run them at
# speed. Skew counts in every domain and mode.
set insertion_limit 3.5
set skew_limit 0.6
foreach {domain figures} $judged {
  lassign $figures clocks earliest latest
  if {[llength $clocks] > 1} {
    result 0 "$domain clock" "sinks are reached by [join $clocks { and }]"
  }
  if {$mode in {func capture} && $domain in {clk_adc clk_pix}} {
    result [expr {$latest <= $insertion_limit}] "$domain insertion" \
      [format "%.3f ns, limit %.3f ns" $latest $insertion_limit]
  }
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= $skew_limit}] "$domain skew" [format "%.3f ns, limit %.3f ns" $skew $skew_limit]
}
foreach {label names} [list "sinks not traced to a domain" $untraced "sinks without a clock arrival" $unclocked \
  "sinks reached by several clocks" $multiple] {
  result [expr {[llength $names] == 0}] $label [llength $names]
  foreach name [lrange $names 0 19] {
    say "  $name"
  }
}
if {[dict size $other_loads] > 0} {
  say "clock nets also reach [dict size $other_loads] pins that are not clock pins: [lrange [dict keys $other_loads] 0 9]"
}

# CLOCK SLEW
# Every pin on a clock net, sinks included, against the tightest limit of the
# clocks that reach it.
if {[dict size $clock_slew_limits] == 0} {
  say "clock slew: the SDC sets no set_max_transition -clock_path, so this check has nothing to judge"
} else {
  set judged_pins 0
  set worst_margin ""
  set over {}
  foreach name [lsort [dict keys $tree_pins]] {
    set pin [sta::find_pin $name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach edge {rise fall} {
      set limit ""
      foreach clock $clocks {
        if {[dict exists $clock_slew_limits $clock $edge]} {
          set value [dict get $clock_slew_limits $clock $edge]
          if {$limit eq "" || $value < $limit} {
            set limit $value
          }
        }
      }
      if {$limit eq ""} {
        continue
      }
      incr judged_pins
      set slew [get_property $pin slew_max_$edge]
      set margin [expr {$limit - $slew}]
      if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst [format "%s %s %.3f ns against %.3f ns" $name $edge $slew $limit]
      }
      if {$margin < 0.0} {
        lappend over [format "%s %s %.3f ns, limit %.3f ns" $name $edge $slew $limit]
      }
    }
  }
  if {$judged_pins == 0} {
    result 0 "clock slew" "the SDC sets clock-path limits, but no clock that carries one reaches a tree pin"
  } else {
    say "clock slew: $judged_pins pin transitions judged, worst $worst"
    result [expr {[llength $over] == 0}] "clock slew" "[llength $over] pin transitions over their limit"
    foreach line [lrange $over 0 19] {
      say "  $line"
    }
  }
}

finish
