# CELL CLASSES
set buffer_pattern {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|probe_p|probec_p)_[0-9]+$}
set inverter_pattern {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set latch_pattern {^sky130_fd_sc_hd__dlx[tb][np]_[0-9]+$}
set gate_pattern {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}

proc cell_class {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp $::buffer_pattern $name]} {
    return buffer
  }
  if {[regexp $::inverter_pattern $name]} {
    return inverter
  }
  if {[regexp $::latch_pattern $name]} {
    return latch
  }
  if {[regexp $::gate_pattern $name]} {
    return gate
  }
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    return flop
  }
  return other
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source of a net through buffers, inverters and (for clocks) clock gates,
# returned as {name inversions}
proc net_source {net through_gates} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list undriven $inversions]
    }
    set inst [$driver getInst]
    set class [cell_class $inst]
    if {$class eq "buffer" || $class eq "inverter"} {
      if {$class eq "inverter"} {
        set inversions [expr {$inversions ^ 1}]
      }
      set net [[single_input $inst] getNet]
    } elseif {$class eq "gate" && $through_gates} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list loop $inversions]
}

# Scan loads reached from a net through buffers and inverters, each as
# {kind object inversions}
proc scan_loads {net inversions depth} {
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_class $inst] {
      flop {
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $inversions]
        }
      }
      latch {
        if {$pin eq "D"} {
          lappend found [list latch $inst $inversions]
        }
      }
      buffer -
      inverter {
        set output [[single_output $inst] getNet]
        if {$output ne "NULL"} {
          set flip [expr {[cell_class $inst] eq "inverter"}]
          lappend found {*}[scan_loads $output [expr {$inversions ^ $flip}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# DATABASE AND NETLIST
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_only} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)

# CHAIN TRACE
set chain_count 8
set out [open $::env(SCAN_TRACE) w]
set chained [dict create]
set errors 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "TRACE ERROR chain $chain: no net on scan_in\[$chain\]"
    incr errors
    continue
  }
  set net [$scan_in getNet]
  set inversions 0
  set position 0
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net $inversions 0]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        set object [lindex $load 1]
        lappend names [$object getName]
      }
      puts "TRACE ERROR chain $chain: [llength $loads] scan loads after position $position on net [$net getName] ($names)"
      incr errors
      break
    }
    lassign [lindex $loads 0] kind object inversions
    switch $kind {
      port {
        set name [$object getName]
        if {$name ne "scan_out\[$chain\]"} {
          puts "TRACE ERROR chain $chain: ends on port $name"
          incr errors
        }
        puts $out [join [list $chain $position port $name - $inversions -] "\t"]
        set ended 1
      }
      flop -
      latch {
        set name [$object getName]
        if {[dict exists $chained $name]} {
          puts "TRACE ERROR chain $chain: $name already on chain [dict get $chained $name]"
          incr errors
          break
        }
        dict set chained $name $chain
        set clock_pin CLK
        if {$kind eq "latch"} {
          set clock_pin [expr {[$object findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE"}]
        }
        lassign [net_source [[$object findITerm $clock_pin] getNet] 1] clock clock_inversions
        set enable -
        if {$kind eq "flop"} {
          lassign [net_source [[$object findITerm SCE] getNet] 0] enable enable_inversions
          if {$enable ne "port scan_en" || $enable_inversions} {
            puts "TRACE ERROR chain $chain: SCE of $name comes from $enable (inverted $enable_inversions)"
            incr errors
          }
        }
        puts $out [join [list $chain $position $kind $name [[$object getMaster] getName] $inversions "$clock $clock_inversions"] "\t"]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
          puts "TRACE ERROR chain $chain: Q of $name is open"
          incr errors
          break
        }
        incr position
      }
    }
  }
}

# UNCHAINED SCAN FLOPS
set unchained 0
foreach inst [$block getInsts] {
  if {[cell_class $inst] eq "flop" && ![dict exists $chained [$inst getName]]} {
    if {$unchained < 10} {
      puts "TRACE ERROR scan flop [$inst getName] is on no chain"
    }
    incr unchained
  }
}
if {$unchained > 0} {
  puts "TRACE ERROR $unchained scan flops are on no chain"
  incr errors
}
close $out
puts "TRACE [dict size $chained] chain elements, $errors errors"
if {$errors > 0} {
  exit 1
}
