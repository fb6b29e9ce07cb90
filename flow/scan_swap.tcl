source $::env(FLOW_DIR)/wrappers.tcl

# SCAN FLOP SWAP
# The clock controllers and the reset synchronizers keep plain flops.
# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set prefixes [wrapper_prefixes]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set excluded 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__e?df} $name]} {
    continue
  }
  set scan_master [$db findMaster [string map {sky130_fd_sc_hd__ sky130_fd_sc_hd__s} $name]]
  if {$scan_master eq "NULL"} {
    continue
  }
  set types [wrapper_types [$inst getName] $prefixes]
  if {"clock_controller" in $types || "reset_sync" in $types} {
    incr excluded
    continue
  }

  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped to scan flops, $excluded left plain in controllers and reset synchronizers"
