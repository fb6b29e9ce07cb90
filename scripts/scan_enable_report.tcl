source [file join [file dirname [file normalize [info script]]] report_results.tcl]

proc finish {} {
  finish_report "scan enable report shift $::env(CORNER)"
}

# INPUTS
foreach name {ODB SPEF CORNER REPORT SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan enable report: $name is not set"
  }
}
file delete $::env(REPORT)
set corner $::env(CORNER)
set cell_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $cell_corners $corner]} {
  error "scan enable report: CORNER is $corner, not slow or fast"
}
set repository [file dirname [file dirname [file normalize [info script]]]]
set sdc [file join $repository constraints shift.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(SRAM_LIB) $sdc] {
  if {![file readable $file]} {
    error "scan enable report: $file not found"
  }
}

# DESIGN AND CONSTRAINTS
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $cell_corners $corner].lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "scan enable report: mode shift, corner $corner, SDC $sdc"
say "parasitics: $::env(SPEF)"

# PATHS FROM SCAN_EN
# One path to each pin that scan_en reaches, for setup and for hold. The
# controllers' scan-closed synchronizers are reached under a delay bound and
# have no hold check.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] == 0} {
  result 0 "scan_en" "no such port"
  finish
}
set reached [dict create]
foreach side {max min} {
  set label [dict get {max setup min hold} $side]
  set paths [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    result 0 "scan_en $label" "no timed path from scan_en"
    continue
  }
  set worst [dict create]
  set tally [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set pin_name [get_property $pin lib_pin_name]
    set slack [get_property $path slack]
    dict set reached [get_full_name $pin] $pin_name
    dict incr tally $pin_name
    foreach key [list all $pin_name] {
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name $pin]]
      }
    }
  }
  lassign [dict get $worst all] slack name
  result [expr {$slack >= 0.0}] "scan_en $label" [format "worst slack %+.3f ns at %s, %d pins" $slack $name [llength $paths]]
  dict for {key entry} [dict remove $worst all] {
    say [format "  %-5s %5d pins, worst %+.3f ns at %s" $key [dict get $tally $key] {*}$entry]
  }
}

# PINS REACHED
# Every scan flop and functional clock gate takes scan_en on SCE. Pins held
# constant (the controllers' test pins, tied low) are left out.
result [expr {[dict size $reached] > 0}] "scan-enable pins" "[dict size $reached] reached by scan_en"
set enables 0
set missed {}
foreach pin [get_pins -hierarchical */SCE] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  incr enables
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
result [expr {$enables > 0 && [llength $missed] == 0}] "SCE pins not reached" "[llength $missed] of $enables"
foreach name [lrange $missed 0 19] {
  say "  $name"
}

# NETWORK PARASITICS
# read_spef leaves a net that it cannot match without parasitics and only
# counts it, which would shorten the paths above. The network runs from the
# port through buffers and the controllers' enable gates to the pins reached.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set block [ord::get_db_block]
set drivers [list scan_en]
set pending {}
if {[dict size $reached] > 0} {
  lappend pending [[$block findBTerm scan_en] getNet]
}
set visited [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![$iterm isInputSignal] || [dict exists $reached [get_full_name $pin]] \
        || [dict exists $registers [get_full_name [$pin instance]]] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend drivers [get_full_name [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]]
        lappend pending [$output getNet]
      }
    }
  }
}
set bare [lmap driver $drivers {expr {[dict exists $unannotated $driver] ? $driver : [continue]}}]
result [expr {[llength $drivers] > 1 && [llength $bare] == 0}] "scan_en network parasitics" \
  "[llength $bare] of [llength $drivers] drivers without parasitics in the SPEF"
foreach name [lrange $bare 0 19] {
  say "  $name"
}

finish
