# RESULTS
set failures 0
set lines {}

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc result {ok item detail} {
  global failures
  if {$ok} {
    say "PASS $item: $detail"
  } else {
    say "FAIL $item: $detail"
    incr failures
  }
}

# Verdict line, report file and exit status
proc finish_report {title} {
  global failures lines
  if {$failures > 0} {
    say "$title: $failures failed"
  } else {
    say "$title: all passed"
  }
  set report [open $::env(REPORT) w]
  puts $report [join $lines \n]
  close $report
  exit [expr {$failures > 0}]
}
