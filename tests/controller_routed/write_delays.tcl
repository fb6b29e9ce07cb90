# INPUTS
foreach name {ODB SPEF CORNER SDF CONE DISTORTION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write delays: $name is not set"
  }
}
set cell_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $cell_corners $::env(CORNER)]} {
  error "write delays: CORNER is $::env(CORNER), not slow or fast"
}
foreach name {SDF CONE DISTORTION} {
  file delete $::env($name)
}
set start [clock milliseconds]

# LIBRARIES, DESIGN AND PARASITICS
# One corner per session. The SRAM has a typical view only, and the
# simulation takes nothing from it but the wire to its clock pins.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $cell_corners $::env(CORNER)].lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# CLOCKS AND PORT DRIVERS
# The simulation passes through every mode, so no mode SDC and its case
# analysis is read. The delays are the corner's own, without derates.
create_clock -name clk_adc -period 11.574 [get_ports clk_adc]
create_clock -name clk_pix -period 18.518 [get_ports clk_pix]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# DELAY FILE
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)

# CHECKED PINS
set block [ord::get_db_block]
set checked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_controller_(adc|pix)/u_clock_or/u_cell$} $name]} {
    lappend checked [$inst findITerm X]
  }
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend checked [$inst findITerm clk0] [$inst findITerm clk1]
  }
}
if {[llength $checked] != 18} {
  error "write delays: found [llength $checked] checked pins, expected two controller outputs and 16 macro clock pins"
}

# INPUT CONE
# Every cell that drives a checked pin, directly or through other cells, back
# to the ports. The controllers, their reset synchronizers and the clock
# trees to the macro pins are all of it.
set cone [dict create]
set pending {}
foreach iterm $checked {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend pending $iterm
  } else {
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "write delays: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
}
set cone_file [open $::env(CONE) w]
foreach name [lsort [dict keys $cone]] {
  puts $cone_file "cell $name"
}
foreach iterm $checked {
  puts $cone_file "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $cone_file

# TREE DISTORTION
# The change of the high phase between a clock port and each checked pin,
# the fall latency less the rise latency of the same source edge pair, on the
# late paths. A negative figure shortens the high phase, a positive one the
# low phase.
sta::find_timing -full_update
set table [open $::env(DISTORTION) w]
foreach iterm $checked {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set latencies [dict create]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      if {$edge ne $transition} {
        continue
      }
      dict set latencies $clock $edge [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    }
    $paths finish
  }
  if {[dict size $latencies] == 0} {
    error "write delays: no clock reaches $name"
  }
  dict for {clock edges} $latencies {
    if {![dict exists $edges rise] || ![dict exists $edges fall]} {
      error "write delays: $clock reaches $name on one edge only"
    }
    set rise [dict get $edges rise]
    set fall [dict get $edges fall]
    puts $table [format "%s %s %.4f %.4f %+.4f" $name $clock $rise $fall [expr {$fall - $rise}]]
  }
}
close $table

puts [format "write delays: %s corner, %d cells in the cone, done in %.1f s" $::env(CORNER) [dict size $cone] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
