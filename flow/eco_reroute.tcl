source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_routing.tcl

# A short that an ECO step's rounds kept can clear in a fresh session. In run
# R23 the balance step kept one short at a clock buffer's input through two
# rounds, and the same rip-up on its saved database, read into a new session,
# routed clean at four and at eight threads.
foreach name {ECO_INPUT ECO_OUTPUT ECO_MODE ECO_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO reroute: $name is not set"
  }
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
file delete $::env(ECO_OUTPUT)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
remove_fillers

# RIP-UP AND ROUTE
set failed_report $::env(REPORTS_DIR)/eco_${mode}_${corner}_drc.rpt
if {![file readable $failed_report]} {
  error "ECO reroute: no report $failed_report"
}
lassign [report_violations $block $failed_report] violations names
set drc_report $::env(REPORTS_DIR)/eco_${mode}_${corner}_reroute_drc.rpt
puts "ECO reroute $mode: $violations violations, wires of [remove_wires $block $names] nets removed"
route_with_access_retries $block [eco_route_args $drc_report]
lassign [report_violations $block $drc_report] violations names

# RESULT
set routed [design_is_routed]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts "ECO reroute $mode: $violations violations, routed $routed"
if {$violations > 0 || !$routed} {
  error "ECO reroute $mode: $violations routing violations, routed $routed"
}
write_db $::env(ECO_OUTPUT)
