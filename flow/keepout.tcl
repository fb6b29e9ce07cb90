# KEEP-OUT
# The ADC trim fuse bank takes a square of one fifth of the die height in the
# south-west corner. met4 and met5 may cross it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set side [expr {([$die yMax] - [$die yMin]) / 5}]
set x_min [$die xMin]
set y_min [$die yMin]
set x_max [expr {$x_min + $side}]
set y_max [expr {$y_min + $side}]

# ROWS
# Rows that reach into the square are cut back to the first site east of it.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y_max || [$box xMin] >= $x_max} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set skipped [expr {($x_max - [$box xMin] + $site_width - 1) / $site_width}]
  set sites [expr {[$row getSiteCount] - $skipped}]
  set name [$row getName]
  set origin_x [expr {[$box xMin] + $skipped * $site_width}]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}

# BLOCKAGES
odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x_min $y_min $x_max $y_max
}

set dbu [$block getDbUnitsPerMicron]
puts [format "Keep-out: %.2f um square at the south-west corner, %d rows cut" [expr {double($side) / $dbu}] $cut]
