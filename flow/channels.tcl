# MACRO ARRAY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend macros $inst
  }
}
set boxes [lmap inst $macros {$inst getBBox}]
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set row_bottoms [lsort -integer -unique [lmap box $boxes {$box yMin}]]
set row_tops [lsort -integer -unique [lmap box $boxes {$box yMax}]]
set column_edges [lsort -integer -unique [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]]
set floors [concat [$core yMin] $row_tops]
set ceilings [concat $row_bottoms [$core yMax]]

# CHANNEL BLOCKAGES
# The channels get partial blockages, not soft ones. The pin registers of the
# macros can still be placed beside their pins, and other logic is kept out so
# that the channels keep their tracks for the macro buses.
set channel_density 30
set pieces {}
foreach bottom $floors top $ceilings {
  lappend pieces [list $x_min $bottom $x_max $top]
}
set west_edge [lindex $column_edges 1]
set east_edge [lindex $column_edges 2]
lappend pieces [list $west_edge [lindex $row_bottoms 0] $east_edge [lindex $row_tops end]]

foreach piece $pieces {
  set blockage [odb::dbBlockage_create $block {*}$piece]
  $blockage setMaxDensity $channel_density
}
puts "Channels: [llength $pieces] partial blockages at $channel_density% density over the channels"
