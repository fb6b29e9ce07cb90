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

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "view check: $failures failed"
    exit 1
  }
  puts "view check: all passed"
  exit 0
}

# OpenSTA reports an SDC object that matches nothing, or a SPEF name that is
# not in the netlist, as a warning and goes on, so any warning during a read
# fails the check.
proc read_quietly {item command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^.*Warning.*$} $output]
  if {$failed} {
    result 0 $item "error: $message"
  } elseif {[llength $warnings] > 0} {
    result 0 $item "[llength $warnings] warnings, first: [lindex $warnings 0]"
  } else {
    result 1 $item "read without warnings"
  }
  return [expr {!$failed}]
}

# INPUTS
foreach name {CHECK HANDOFF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 inputs "$name is not set"
    finish
  }
}
set check $::env(CHECK)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set cell_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
if {$check ni {abstract timing} || ![dict exists $cell_corners $corner]} {
  result 0 inputs "CHECK is $check and CORNER $corner, not abstract or timing at slow or fast"
  finish
}
set repository [file dirname [file dirname [file normalize [info script]]]]

if {$check eq "abstract"} {
  set views [list $handoff/bonham_llr.lef $handoff/bonham_llr_$corner.lib]
} else {
  if {![info exists ::env(MODE)] || ![info exists ::env(SRAM_LIB)]} {
    result 0 inputs "the timing check needs MODE and SRAM_LIB"
    finish
  }
  set mode $::env(MODE)
  set views [list $handoff/bonham_llr.v $handoff/bonham_llr_$corner.spef $handoff/bonham_llr_$mode.sdc $::env(SRAM_LIB)]
}
foreach view $views {
  if {![file exists $view] || [file size $view] == 0} {
    result 0 views "$view is missing or empty"
  }
}
if {$failures > 0} {
  finish
}

# ABSTRACT AND TIMING MODEL IN A TOP
# The block is placed in a one-instance top, as the decoder top will use it.
if {$check eq "abstract"} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
  read_lef $platform/sky130_fd_sc_hd.tlef
  read_lef $platform/sky130_fd_sc_hd_merged.lef
  read_lef $handoff/bonham_llr.lef
  read_liberty $handoff/bonham_llr_$corner.lib
  read_verilog [file join $repository tests handoff decoder_top.v]
  link_design decoder_top

  set master [[ord::get_db] findMaster bonham_llr]
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width_um [expr {double($width) / $dbu}]
  set height_um [expr {double($height) / $dbu}]

  # The core's lower left corner is on the unithd grid, to avoid a snap warning.
  initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$width_um + 400}] [expr {$height_um + 400}]] \
    -core_area [list 100.28 100.64 [expr {$width_um + 300}] [expr {$height_um + 300}]]
  place_inst -name u_resampler -location {200 200} -orientation R0 -status FIRM
  set instance [[ord::get_db_block] findInst u_resampler]
  set x [[$instance getBBox] xMin]
  set y [[$instance getBBox] yMin]
  result [expr {[$master getType] eq "BLOCK" && [$instance isPlaced]}] placement \
    [format "%s of %.2f x %.2f um at (%.2f, %.2f)" [$master getType] $width_um $height_um \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # Signal pins
  # Each interface sits on the edge and layer of the plan's pin table.
  set sides {afe_ {west met3} rst_adc_n {west met3} clk_adc {west met3}
    vid_ {east met3} rst_pix_n {east met3} clk_pix {east met3}
    cfg_ {north met2} rst_cfg_n {north met2} clk_cfg {north met2} scan_ {north met2}}
  set lef_pins {}
  set misplaced {}
  set unconnected {}
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set lef_pins $name [$mterm getIoType]
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected $name
    }
    set expected {}
    dict for {prefix side} $sides {
      if {[string match $prefix* $name]} {
        set expected $side
      }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set x_min [expr {$x + [$box xMin]}]
        set y_min [expr {$y + [$box yMin]}]
        set x_max [expr {$x + [$box xMax]}]
        set y_max [expr {$y + [$box yMax]}]
        if {$x_min == $x} {
          lappend found [list west $layer]
        } elseif {$x_max == $x + $width} {
          lappend found [list east $layer]
        } elseif {$y_max == $y + $height} {
          lappend found [list north $layer]
        } elseif {$y_min == $y} {
          lappend found [list south $layer]
        } else {
          lappend found [list inside $layer]
        }
      }
    }
    if {[llength $found] == 0 || $expected eq "" || [lsort -unique $found] ne [list $expected]} {
      lappend misplaced "$name ([join [lsort -unique $found] {, }])"
    }
  }
  set top_ports [llength [get_ports *]]
  result [expr {[dict size $lef_pins] == $top_ports}] "signal pins" \
    "[dict size $lef_pins] in the abstract, one for each of the top's $top_ports ports expected"
  result [expr {[llength $misplaced] == 0}] "pin edges" \
    "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"
  result [expr {[llength $unconnected] == 0}] "pin connections" \
    "[llength $unconnected] pins not connected by the top [lrange $unconnected 0 4]"

  # Supply pins
  foreach {name type} {VPWR POWER VGND GROUND} {
    set mterm [$master findMTerm $name]
    set layers {}
    if {$mterm ne "NULL" && [$mterm getSigType] eq $type} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set shapes [llength $layers]
    result [expr {$shapes > 0 && [lsort -unique $layers] eq "met5"}] "supply pin $name" \
      "$shapes shapes on [lsort -unique $layers], $type on met5 expected"
  }

  # Obstructions
  # The fuse-bank keep-out is the square of one fifth of the block height at
  # its south-west corner, and must stay open on met1 to met3.
  set side [expr {$height / 5}]
  set layers {}
  set in_keepout {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lappend layers $layer
    if {$layer in {met1 met2 met3} && [$box xMin] < $side && [$box yMin] < $side} {
      lappend in_keepout "$layer ([expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}])"
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq {met1 met2 met3 met4}}] obstructions "on $layers, met1 to met4 expected"
  result [expr {[llength $in_keepout] == 0}] keep-out \
    "[llength $in_keepout] obstructions in the [expr {double($side) / $dbu}] um square on met1 to met3 $in_keepout"

  # Timing model pins
  set library_pins {}
  foreach port [get_lib_pins bonham_llr/*] {
    if {![$port is_bus]} {
      dict set library_pins [get_name $port] [string toupper [get_property $port direction]]
    }
  }
  set library_supplies {}
  set ports [[lindex [get_lib_cells bonham_llr] 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend library_supplies [$port name]
    }
  }
  $ports finish
  set library_supplies [lsort $library_supplies]
  result [expr {$library_supplies eq {VGND VPWR}}] "timing model supply pins" "$library_supplies, VGND VPWR expected"
  set differ {}
  foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $library_pins]]] {
    if {![dict exists $lef_pins $name] || ![dict exists $library_pins $name] ||
        [dict get $lef_pins $name] ne [dict get $library_pins $name]} {
      lappend differ $name
    }
  }
  result [expr {[llength $differ] == 0}] "timing model pins" \
    "[dict size $library_pins] pins, [llength $differ] differ from the abstract [lrange $differ 0 4]"

  # Timing model arcs
  # Every interface bit must reach a check or leave a register in the model.
  create_clock -name clk_adc -period 11.574 [get_ports clk_adc]
  create_clock -name clk_pix -period 18.518 [get_ports clk_pix]
  create_clock -name clk_cfg -period 37.037 [get_ports clk_cfg]
  set interfaces {
    clk_adc input {afe_luma[*] afe_chroma[*]}
    clk_cfg input {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    clk_pix output {vid_*}
    clk_cfg output {cfg_ack cfg_rdata[*]}
  }
  foreach {clock direction patterns} $interfaces {
    set ports [get_ports $patterns]
    set untimed {}
    foreach port $ports {
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $port
        set ends [find_timing_paths -from $port -path_delay max]
      } else {
        set_output_delay 0 -clock $clock $port
        set ends [find_timing_paths -to $port -path_delay max]
      }
      if {[llength $ends] == 0} {
        lappend untimed [get_name $port]
      }
    }
    result [expr {[llength $ports] > 0 && [llength $untimed] == 0}] "timing model $direction $patterns" \
      "[llength $ports] ports on $clock, [llength $untimed] without a timed path [lrange $untimed 0 4]"
  }
  finish
}

# NETLIST, PARASITICS AND CONSTRAINTS
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__[dict get $cell_corners $corner].lib
read_liberty $::env(SRAM_LIB)
if {![read_quietly netlist {read_verilog $handoff/bonham_llr.v}] ||
    ![read_quietly link {link_design bonham_llr}]} {
  finish
}
set instances [llength [get_cells *]]
result [expr {$instances > 0}] "netlist size" "$instances instances"

read_quietly parasitics {read_spef $handoff/bonham_llr_$corner.spef}

# Unannotated drivers
# A driver whose net has no load carries no wire to extract. These are the
# unused outputs of the tree's dummy loads, of tie cells and of the SRAM's
# dout0 and unread dout1 bits, and they are the only ones allowed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set allowed 0
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    incr listed $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated "$name (not found)"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    incr allowed
  } else {
    lappend unannotated $name
  }
}
result [expr {[llength $unannotated] == 0 && $listed == $allowed + [llength $unannotated]}] annotation \
  "$listed drivers unannotated, $allowed of them without a load, others [lrange $unannotated 0 4]"

# Constraints
# The file must stand alone, so every line is a plain SDC command. Reading it
# here, without the project's procedures, shows that none is called.
set sdc_commands {current_design create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
  set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
  set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
  set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense
  set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group}
set sdc_file [open $handoff/bonham_llr_$mode.sdc]
set foreign {}
set line_number 0
set command ""
while {[gets $sdc_file line] >= 0} {
  incr line_number
  if {[regexp {^(.*)\\$} $line -> head]} {
    append command "$head "
    continue
  }
  set command [string trim "$command$line"]
  if {$command ne "" && [string index $command 0] ne "#" && [lindex [split $command] 0] ni $sdc_commands} {
    lappend foreign "$line_number: [string range $command 0 40]"
  }
  set command ""
}
close $sdc_file
result [expr {[llength $foreign] == 0}] "sdc commands" "[llength $foreign] lines that are not SDC commands [lrange $foreign 0 2]"

if {![read_quietly "sdc $mode" {read_sdc $handoff/bonham_llr_$mode.sdc}]} {
  finish
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
result [expr {$clocks eq {clk_adc clk_cfg clk_pix scan_clk}}] clocks "$clocks"

# Timing
# Path ends from a search are freed by the next one, so the slacks are taken
# before the report runs.
set slacks {}
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack]
  if {[llength $ends] > 0} {
    lappend slacks [expr {[[lindex $ends 0] slack] * 1e9}]
  }
}
if {[llength $slacks] == 2} {
  report_checks -path_delay min_max -format end
  result 1 report_checks [format "worst setup slack %.3f ns, worst hold slack %.3f ns (not judged here)" {*}$slacks]
} else {
  result 0 report_checks "no setup or no hold path found"
}
finish
