# INPUTS
foreach name {ODB VIEW OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write views: $name is not set"
  }
}
set view $::env(VIEW)
if {$view ni {lef lib netlist spef sdc}} {
  error "write views: VIEW is $view, not lef, lib, netlist, spef or sdc"
}
set corners {slow {ss_100C_1v60 max} fast {ff_n40C_1v95 min}}
if {$view in {lib spef}} {
  if {![info exists ::env(CORNER)] || ![dict exists $corners $::env(CORNER)]} {
    error "write views: the $view view needs CORNER set to slow or fast"
  }
  lassign [dict get $corners $::env(CORNER)] cell_corner rules
}
if {$view eq "sdc"} {
  if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift capture}} {
    error "write views: the sdc view needs MODE set to func, shift or capture"
  }
  set ::env(CORNER) slow
  lassign [dict get $corners slow] cell_corner rules
}
if {$view in {lib sdc}} {
  foreach name {SPEF SRAM_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "write views: the lib view needs $name"
    }
  }
}
file delete $::env(OUT)
set start [clock milliseconds]

# DESIGN
read_db $::env(ODB)

# ABSTRACT
# The writer obstructs the whole outline on every layer that holds a shape and
# has no choice of layers. Its obstructions are replaced by the outline on the
# used layers among met1 to met4, less the block's own routing obstructions
# (the fuse-bank keep-out on met1 to met3). The top can then route through the
# keep-out and reach the met5 straps, which are the supply pins.
proc subtract_box {boxes hole} {
  lassign $hole hole_x_min hole_y_min hole_x_max hole_y_max
  set pieces {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$hole_x_min >= $x_max || $hole_x_max <= $x_min || $hole_y_min >= $y_max || $hole_y_max <= $y_min} {
      lappend pieces $box
      continue
    }
    set low [expr {max($y_min, $hole_y_min)}]
    set high [expr {min($y_max, $hole_y_max)}]
    if {$hole_y_min > $y_min} {
      lappend pieces [list $x_min $y_min $x_max $hole_y_min]
    }
    if {$hole_y_max < $y_max} {
      lappend pieces [list $x_min $hole_y_max $x_max $y_max]
    }
    if {$hole_x_min > $x_min} {
      lappend pieces [list $x_min $low $hole_x_min $high]
    }
    if {$hole_x_max < $x_max} {
      lappend pieces [list $hole_x_max $low $x_max $high]
    }
  }
  return $pieces
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT).full
  set full [open $::env(OUT).full]
  set text [split [read $full] "\n"]
  close $full
  file delete $::env(OUT).full

  set obs_start [lsearch -regexp $text {^\s*OBS\s*$}]
  if {$obs_start < 0} {
    error "write views: the abstract has no obstructions"
  }
  set obs_end [lsearch -start $obs_start -regexp $text {^\s*END\s*$}]
  set used {}
  foreach line [lrange $text $obs_start $obs_end] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer in {met1 met2 met3 met4}} {
      lappend used $layer
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set obstructions {}
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $used} {
      continue
    }
    set boxes [list $outline]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer} {
        set boxes [subtract_box $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    lappend obstructions "    LAYER $layer ;"
    foreach box $boxes {
      set microns {}
      foreach value $box {
        lappend microns [format %.3f [expr {double($value) / $dbu}]]
      }
      lappend obstructions "      RECT  [join $microns] ;"
    }
  }

  set abstract [open $::env(OUT) w]
  puts -nonewline $abstract [join [concat [lrange $text 0 $obs_start] $obstructions [lrange $text $obs_end end]] "\n"]
  close $abstract
}

# NETLIST
# Cells without signal pins (taps, decaps, fill) carry no logic and are left
# out. Antenna diodes stay, and supply pins are not written.
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(OUT)
}

# PARASITICS
# The kit's calibre-derived rules, maximum at the slow corner and minimum at
# the fast corner.
if {$view eq "spef"} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(OUT)
}

# TIMING MODEL
# Only the named corner's views are loaded. With a second corner in the
# session the fast model takes the slow corner's clock-to-output delays.
if {$view eq "lib"} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_corner.lib
  read_liberty $::env(SRAM_LIB)
  set repository [file dirname [file dirname [file normalize [info script]]]]
  # The model is written without the SDC's driving cells: write_timing_model
  # counts an input's driving cell into every arc from that input, the clock
  # ports' arcs too, and the top drives the block with its own cells.
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc [file join $repository constraints func.sdc]
  rename ::set_driving_cell ""
  rename ::sdc_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]
  if {$::env(SPEF) eq "none"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "write views: placement estimate of the parasitics, for a trial only"
  } else {
    read_spef $::env(SPEF)
  }
  write_timing_model -library_name bonham_llr_$::env(CORNER) -cell_name bonham_llr $::env(OUT).model

  # The model lists the supply pins as data inputs, which a top would have to
  # drive. They are rewritten as supply pins at the library's voltage.
  set model [open $::env(OUT).model]
  set text [read $model]
  close $model
  file delete $::env(OUT).model
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "write views: the timing model has no nominal voltage"
  }
  set maps "  voltage_map (VPWR, $voltage);\n  voltage_map (VGND, 0.0);\n"
  regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text
  foreach {name type} {VPWR primary_power VGND primary_ground} {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
    if {[regsub $pattern $text $supply text] != 1} {
      error "write views: the timing model has no data pin $name to make a supply pin"
    }
  }
  set library [open $::env(OUT) w]
  puts -nonewline $library $text
  close $library
}

# CONSTRAINTS
# The mode's SDC is read with the tree built, so each port budget names the
# register nearest its clock's mean arrival as its reference pin. The written
# file needs none of the project's or the sign-off command's Tcl.
if {$view eq "sdc"} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_corner.lib
  read_liberty $::env(SRAM_LIB)
  read_spef $::env(SPEF)
  set repository [file dirname [file dirname [file normalize [info script]]]]
  set ::clock_tree_built 1
  read_sdc [file join $repository constraints $::env(MODE).sdc]
  write_sdc -no_timestamp $::env(OUT)
}

if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
  error "write views: $::env(OUT) was not written"
}
puts [format "write views: %s written to %s in %.1f s" $view $::env(OUT) [expr {([clock milliseconds] - $start) / 1000.0}]]
