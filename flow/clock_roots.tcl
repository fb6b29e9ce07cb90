source $::env(FLOW_DIR)/wrappers.tcl

# CLOCK ROOTS
# The tree builder moves a clock driver towards the middle of its sinks, which
# took the OR of the adc controller 900 um away from its pin. The controllers
# and the cfg clock mux are fixed where placement left them.
set block [ord::get_db_block]
set fixed 0
foreach clock {clk_adc clk_pix clk_cfg} {
  foreach inst [raw_clock_cells $block $clock] {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Clock roots: $fixed controller and clock mux cells fixed"
