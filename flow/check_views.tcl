# Hand-off views check

lassign $argv views_dir
set views_dir [file normalize $views_dir]
set names [lrange $argv 1 end]
set faults 0

proc fault {text} {
  puts "check-views: $text"
  incr ::faults
}

# Check that every view is there and holds something
foreach name $names {
  set path $views_dir/$name
  if {![file exists $path]} {
    fault "$name is missing"
  } elseif {[file size $path] == 0} {
    fault "$name is empty"
  }
}

# Check that no constraint file reaches outside the views folder
# Any command that reads a file counts, at the start of a command or inside brackets. A path that needs a
# variable or a command to be known cannot be judged here, so it fails too.
set reading {source read_sdc read_verilog read_liberty read_lef read_def read_db read_spef include open}
set running {exec load package glob file}
set words [join [concat $reading $running] |]
foreach path [lsort [glob -nocomplain -directory $views_dir *.sdc]] {
  set name [file tail $path]
  set channel [open $path]
  set command ""
  set line_number 0
  set start 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {$command eq ""} {
      set start $line_number
      if {[regexp {^\s*#} $line]} continue
    }
    append command $line \n
    if {![info complete $command]} continue
    foreach {match word rest} [regexp -all -inline "(?:^|\[\\\[;\])\\s*($words)\\M(\[^\\\];\]*)" $command] {
      if {$word in $running} {
        fault "$name line $start runs $word"
        continue
      }
      set arguments [lsearch -all -inline -not -regexp [regexp -all -inline {\S+} $rest] {^-}]
      set target [lindex $arguments end]
      if {$target eq "" || [regexp {[$\[]} $target]} {
        fault "$name line $start reads a file that cannot be told before a run ($word $rest)"
        continue
      }
      set target [string trim $target "\"{}"]
      set resolved [file normalize [file join $views_dir $target]]
      if {[string first $views_dir/ $resolved] != 0} {
        fault "$name line $start reads $target, outside the views folder ($word)"
      }
    }
    set command ""
  }
  close $channel
  if {$command ne ""} {
    fault "$name ends inside the command that starts on line $start"
  }
}

# Check the pin order lines
set pin_order $views_dir/cancan_tre_pin_order.txt
if {[file exists $pin_order]} {
  set channel [open $pin_order]
  set line_number 0
  set pins 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^#} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 9 || [lindex $fields 1] ni {north south west east}
        || ![string is double -strict [lindex $fields 3]] || ![string is integer -strict [lindex $fields 8]]} {
      fault "cancan_tre_pin_order.txt line $line_number cannot be read: $line"
      continue
    }
    incr pins
  }
  close $channel
  puts "check-views: $pins pins in the pin order"
}

if {$faults} {
  puts "check-views: FAIL, $faults faults in $views_dir"
  exit 1
}
puts "check-views: PASS, [llength $names] views in $views_dir"
