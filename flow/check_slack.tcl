# Stage slack against the pending list
# Words: the slack report of a stage, the pending file, the pending key of its setup slack, and optionally the
# pending key of its hold slack, for stages behind the clock tree.
lassign $argv report pending key hold_key

# Read the worst setup slack that the stage wrote
if {![file readable $report]} {
  puts "check-slack: FAIL, no report $report"
  exit 1
}
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp -line {^wns max (-?[0-9.]+)$} $text -> wns]} {
  puts "check-slack: FAIL, no line 'wns max' in $report"
  exit 1
}

# Read the worst hold slack where the stage is judged on hold too
if {$hold_key ne ""} {
  if {![regexp -line {^worst slack min (-?[0-9.]+)$} $text -> hold]} {
    puts "check-slack: FAIL, no line 'worst slack min' in $report"
    exit 1
  }
}

# Find a row in the pending list
proc listed {pending key} {
  if {![file readable $pending]} {
    return 0
  }
  set channel [open $pending]
  set found 0
  foreach line [split [read $channel] \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      set found 1
    }
  }
  close $channel
  return $found
}

# Negative slack passes only while it is listed, and a listed row must still fail
set failed 0
foreach {kind slack row} [list "setup" $wns $key "hold" [expr {$hold_key eq "" ? 0 : $hold}] $hold_key] {
  if {$row eq ""} continue
  set is_listed [listed $pending $row]
  if {$slack < 0 && !$is_listed} {
    puts "check-slack: FAIL, worst $kind slack $slack ps and no pending row $row"
    set failed 1
  } elseif {$slack >= 0 && $is_listed} {
    puts "check-slack: FAIL, worst $kind slack $slack ps meets, so remove the pending row $row"
    set failed 1
  } elseif {$is_listed} {
    puts "check-slack: worst $kind slack $slack ps, listed as pending under $row"
  } else {
    puts "check-slack: worst $kind slack $slack ps meets"
  }
}
exit $failed
