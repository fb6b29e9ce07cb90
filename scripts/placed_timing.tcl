# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [open $::env(MODE_REPORT) w]

# SLACK PER CLOCK
# Setup at the slow corner and hold at the fast corner, ideal clocks, with the
# mode's case analysis, derates and uncertainty.
foreach {check scene} {max slow min fast} {
  foreach clock {clk_adc clk_pix clk_cfg scan_clk} {
    tee -variable paths -quiet [list report_checks -path_delay $check -path_group $clock -scenes $scene -format end \
      -group_path_count 1 -endpoint_path_count 1]
    set slack "none"
    regexp -line {(-?[0-9.]+) \((MET|VIOLATED)\)$} $paths -> slack
    puts $report [format "%s %s %s %s slack %s ns" $::env(MODE) $clock [expr {$check eq "max" ? "setup" : "hold"}] $scene $slack]
  }
}

# WORST PATHS
foreach clock {clk_adc clk_pix} {
  tee -variable paths -quiet [list report_checks -path_delay max -path_group $clock -scenes slow -fields {fanout cap slew} -digits 3]
  puts $report $paths
}
close $report
