# ROUTE ARGUMENTS
# Those of the flow's route stage.
proc eco_route_args {drc_report} {
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return [concat -output_drc $drc_report $route_args -verbose 1]
}

# On a reloaded database the router can stop on a pin of an untouched net
# that has no access point (DRT-1231, run R12). That net loses its wire too,
# and the route is run again. The pin is named only in the log.
proc route_with_access_retries {block route_args} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set cleared {}
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return [llength $cleared]
    }
    if {![string match *DRT-1231* $message] || ![file readable $log]} {
      error $message
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set found 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin in $cleared} {
        continue
      }
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: wire of [$net getName] removed for $pin"
      lappend cleared $pin
      incr found
    }
    if {$found == 0} {
      error "ECO: DRT-1231 with no new pin in $log"
    }
  }
  error "ECO: DRT-1231 after $attempt attempts"
}

# VIOLATIONS
# The count in the router's report, and the nets that its markers name or that
# have a pin on a cell under a marker.
proc report_violations {block drc_report} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {line x0 y0 x1 y1} [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < round($x0 * $dbu) || [$box xMin] > round($x1 * $dbu)
          || [$box yMax] < round($y0 * $dbu) || [$box yMin] > round($y1 * $dbu)} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [list [regexp -all -line {^violation type:} $text] $names]
}

# RIP-UP
proc remove_wires {block names} {
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
