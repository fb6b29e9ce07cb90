# DIE
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins at a fixed pitch along one edge, centred on the named pin and on the
# tracks of the pin layer. place_pin centres the shape on its location, so
# each 1.2 um shape is placed 0.6 um inside the die edge.
proc place_group {pins edge layer centre_pin centre pitch track_offset track_pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set index [lsearch -exact $pins $centre_pin]
  set position [expr {$centre - $index * $pitch}]
  foreach pin $pins {
    set on_track [expr {round(($position - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    switch $edge {
      west {
        place_pin -pin_name $pin -layer $layer -location [list 0.6 $on_track] -pin_size {1.2 0.3}
      }
      east {
        place_pin -pin_name $pin -layer $layer -location [list [expr {double([$die xMax]) / $dbu - 0.6}] $on_track] -pin_size {1.2 0.3}
      }
      north {
        place_pin -pin_name $pin -layer $layer -location [list $on_track [expr {double([$die yMax]) / $dbu - 0.6}]] -pin_size {0.3 1.2}
      }
    }
    set position [expr {$position + $pitch}]
  }
}

# WEST: AFE AND CLK_ADC
set west [concat [bus afe_chroma 10] clk_adc rst_adc_n [lreverse [bus afe_luma 10]]]
place_group $west west met3 clk_adc [expr {$die_height / 2}] 10.88 0.34 0.68

# EAST: OUTPUT STREAM AND CLK_PIX
set east [concat [bus vid_burst_phase 16] [bus vid_chroma 10] clk_pix rst_pix_n \
  vid_valid vid_line_start vid_field vid_locked [lreverse [bus vid_luma 10]]]
place_group $east east met3 clk_pix [expr {$die_height / 2}] 10.88 0.34 0.68

# NORTH WEST: REGISTER PORT
# Centred over the west logic region, which holds the register file.
set register_port [concat [lreverse [bus cfg_rdata 16]] cfg_ack clk_cfg rst_cfg_n cfg_req cfg_write \
  [lreverse [bus cfg_addr 8]] [lreverse [bus cfg_wdata 16]]]
place_group $register_port north met2 clk_cfg [expr {$die_width * 0.14}] 9.2 0.23 0.46

# NORTH EAST: TEST
set test [concat [lreverse [bus scan_in 8]] scan_mode scan_en scan_clk scan_trigger_adc scan_trigger_pix \
  [lreverse [bus scan_out 8]]]
place_group $test north met2 scan_clk [expr {$die_width * 0.86}] 9.2 0.23 0.46

