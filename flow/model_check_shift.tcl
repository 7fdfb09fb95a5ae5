lassign $argv source pin shift target

set in [open $source]
set lines [split [read $in] \n]
close $in

# HOLD ARCS OF ONE PIN
# Every value of the pin's hold_rising groups moves by the shift. Groups are followed by their braces,
# so a pin of that name inside a bus is found as well.
set depth 0
set pin_depth -1
set timing_depth -1
set hold 0
set shifted 0
set out {}
foreach line $lines {
  if {$pin_depth < 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> name] && $name eq $pin} {
    set pin_depth $depth
  }
  if {$pin_depth >= 0 && [regexp {^\s*timing\(\)} $line]} {
    set timing_depth $depth
    set hold 0
  }
  if {$timing_depth >= 0 && [regexp {timing_type\s*:\s*hold_rising\s*;} $line]} {
    set hold 1
  }
  if {$hold && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set moved [lmap value [split $numbers ,] { format %.5f [expr {$value + $shift}] }]
    set line "$head[join $moved ,]$tail"
    incr shifted [llength $moved]
  }
  lappend out $line

  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
    set hold 0
  }
  if {$pin_depth >= 0 && $depth <= $pin_depth} {
    break
  }
}

if {$shifted == 0} {
  puts stderr "model_check_shift: no hold_rising values of pin $pin in $source"
  exit 1
}

# The rest of the file is copied as it stands.
set rest [lrange $lines [llength $out] end]
set file [open $target w]
puts -nonewline $file [join [concat $out $rest] \n]
close $file
puts "model_check_shift: $shifted hold values of $pin moved by $shift ns into $target"
