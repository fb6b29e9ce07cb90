source $::env(FLOW_DIR)/repair.tcl

# BALANCE
balance_clock_trees [array get ::trunk_tree_nets] 0.35 latest
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the tree's mean arrival, which exists only now.
# scan_en stays free, as in placement, so that the chains get hold repair.
set ::clock_tree_built 1
source $::env(MODE_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CLOCK PORT
# scan_clk's pin met the tree's root buffer only through 354 fF of wire in
# run R6, with 1.5 ns of slew at ss on the port. A clkbuf_16 beside the pin
# drives that wire.
proc beside_pin {block port} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
  set x [expr {min(max($x, double([$core xMin]) / $dbu + 20.0), double([$core xMax]) / $dbu - 20.0)}]
  set y [expr {min(max($y, double([$core yMin]) / $dbu + 20.0), double([$core yMax]) / $dbu - 20.0)}]
  return [list $x $y]
}
set block [ord::get_db_block]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net scan_clk -location [beside_pin $block scan_clk] \
  -buffer_name scan_clk_port_buffer

# SCAN MODE
# Case analysis holds scan_mode in func, so repair left its long net into the
# three clock controllers at 4.7 ns of slew at ss in run R6. It gets a buffer
# beside its pin here, and its repair follows in the shift session
# (flow/shift_repair.tcl).
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net scan_mode -location [beside_pin $block scan_mode] \
  -buffer_name scan_mode_port_buffer

# SCAN OUTPUTS
# The chains are stitched after the flow buffers its ports, so each scan_out
# pin met the last register of its chain only through a long wire, with
# 1.16 ns of slew at ss in run R9. A buf_4 beside each pin drives it.
foreach port [get_ports scan_out*] {
  set name [get_name $port]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[$block findBTerm $name] getNet] getName] \
    -location [beside_pin $block $name] -buffer_name scan_out_port_buffer
}

# SCAN INPUTS
# Each scan_in pin fed the first register of its chain through wire alone,
# and in run R9 scan_in[3] missed hold in shift by 0.053 ns at ff after
# routing, short of the margin that the tree stage's repair had left. A
# delay cell beside each pin holds the data for about 0.3 ns at ff, against
# more than 6 ns of setup slack on these paths at ss.
foreach port [get_ports scan_in*] {
  set name [get_name $port]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [[[$block findBTerm $name] getNet] getName] \
    -location [beside_pin $block $name] -buffer_name scan_in_port_delay
}

# ELECTRICAL REPAIR
# Slew and capacitance are repaired with a 20% margin, since the routed nets
# of run R6 ended up to 10% above the estimate.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::repair_max_wire_length
detailed_placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
