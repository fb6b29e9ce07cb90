# FROZEN OUTLINE
# Once DIE_AREA and CORE_AREA are set in config.mk, nothing is computed here.
if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  puts "Floorplan: frozen outline, die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

# SYNTHESIZED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE AND CORE
# Cells, taps and macros fill FLOORPLAN_UTILIZATION of the core, and the die
# is FLOORPLAN_ASPECT times as wide as it is tall.
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)

# One tapvpwrvgnd_1 every 28 um of row outside the macros
set tap_density [expr {$site_width / 28.0}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_density)) / ($utilization - $tap_density)}]

set linear [expr {2.0 * $aspect * $margin_y + 2.0 * $margin_x}]
set constant [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set core_height [expr {ceil(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

set tap_area [expr {$tap_density * ($core_width * $core_height - $macro_area)}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2 (estimate)" $cell_area $macro_area $tap_area]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $start_utilization]
puts "Floorplan: to freeze, set in config.mk"
puts "  export DIE_AREA = $::env(DIE_AREA)"
puts "  export CORE_AREA = $::env(CORE_AREA)"
