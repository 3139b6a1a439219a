# Global route overflow against the pending list
# Words: the congestion report of the router, the pending file, the pending key.
lassign $argv report pending key

# Sum the overflow of every crowded gcell edge in the report
if {![file readable $report]} {
  puts "check-overflow: FAIL, no report $report"
  exit 1
}
set overflow 0
set edges 0
set channel [open $report]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [regexp {^(violation type|srcs|bbox)} $line]} continue
  if {[regexp {^comment: capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)$} $line -> capacity usage congestion]} {
    incr overflow $congestion
    incr edges
    continue
  }
  puts "check-overflow: FAIL, line $number of $report is not understood: $line"
  exit 1
}
close $channel

# Find the row in the pending list
set listed 0
if {[file readable $pending]} {
  set channel [open $pending]
  foreach line [split [read $channel] \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      set listed 1
    }
  }
  close $channel
}

# Overflow passes only while it is listed, and a listed row must still fail
if {$overflow > 0 && !$listed} {
  puts "check-overflow: FAIL, $overflow tracks of overflow on $edges listed gcell edges and no pending row $key"
  exit 1
}
if {$overflow == 0 && $listed} {
  puts "check-overflow: FAIL, no overflow, so remove the pending row $key"
  exit 1
}
# The router lists at most 20,000 edges, so a full report gives a lower bound
set bound ""
if {$edges >= 20000} {
  set bound "at least "
}
if {$listed} {
  puts "check-overflow: $bound$overflow tracks of overflow on $edges listed gcell edges, listed as pending under $key"
} else {
  puts "check-overflow: no overflow"
}
