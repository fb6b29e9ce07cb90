source $::env(FLOW_DIR)/wrappers.tcl

# SCAN STITCHING
# The flops of each domain follow a serpentine of 50 um bands, the domains
# follow one another (adc, pix, cfg), and the sequence is cut into eight
# chains of equal length. A dlxtn lockup latch on the launching clock sits
# wherever a chain changes domain.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefixes [wrapper_prefixes]
set chain_count 8
set band [expr {50 * $dbu}]

# Remove the cells that drove a net before it is taken over, and then every
# cell left driving nothing.
proc remove_drivers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $cells] > 0} {
    set inst [lindex $cells 0]
    set cells [lrange $cells 1 end]
    set loaded 0
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      if {[$iterm isOutputSignal] && $output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal] && [llength [$input getITerms]] == 1} {
            lappend cells [$iterm getInst]
          }
        }
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# UNITS BY DOMAIN
# A unit is one flop, or the two stages of a synchronizer in order. Keeping
# the stages together means no chain can end on a first stage.
set sequence {}
set assigned [dict create]
foreach clock {clk_adc clk_pix clk_cfg} {
  set singles {}
  set pairs [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL" || [dict exists $assigned [$inst getName]]} {
      continue
    }
    dict set assigned [$inst getName] $clock
    set types [wrapper_types [$inst getName] $prefixes]
    if {[lindex $types end] eq "sync_cell"} {
      dict lappend pairs [file dirname [$inst getName]] $inst
    } else {
      lappend singles [list $inst]
    }
  }
  dict for {prefix flops} $pairs {
    lassign $flops first second
    if {[llength $flops] == 2 && [[$second findITerm D] getNet] ne [[$first findITerm Q] getNet]} {
      lassign $flops second first
    }
    lappend singles $flops
  }

  set ordered {}
  foreach unit $singles {
    lassign [[lindex $unit end] getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend ordered [list $row $key $clock $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend sequence [lrange $entry 2 3]
  }
}

set total 0
foreach entry $sequence {
  incr total [llength [lindex $entry 1]]
}
puts "Scan: $total flops in [llength $sequence] units"

# STITCHING
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
set placed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set limit [expr {round(($chain + 1) * double($total) / $chain_count)}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous_clock ""
  set previous_flop ""
  set length 0
  set lockups 0
  set domains {}

  while {$placed < $limit && $index < [llength $sequence]} {
    lassign [lindex $sequence $index] clock flops
    incr index
    foreach flop $flops {
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $latch_master "scan_chain${chain}_lockup$lockups"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        set previous_net [output_net $latch Q]
        lassign [$previous_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [$flop findITerm SCD] connect $previous_net
      set previous_net [output_net $flop Q]
      set previous_flop $flop
      if {$clock ne $previous_clock} {
        lappend domains $clock
      }
      set previous_clock $clock
      incr length
      incr placed
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  remove_drivers $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_out_buffer"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  lassign [$previous_flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set line "chain $chain: $length flops, domains [join $domains {, }], $lockups lockup latches, ends at [$previous_flop getName]"
  puts "Scan: $line"
  puts $report $line
}
close $report
global_connect
