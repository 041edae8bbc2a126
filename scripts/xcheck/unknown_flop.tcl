lassign $argv source target instance

set channel [open $source]
set text [read $channel]
close $channel

set at -1
foreach name [list "\\$instance " "$instance "] {
  set at [string first $name $text]
  if {$at >= 0} {
    break
  }
}
if {$at < 0} {
  puts stderr "no instance $instance in $source"
  exit 1
}
set end [string first ";" $text $at]
set cell [string range $text $at $end]
if {![regexp {\.QN\(([^()]+)\)} $cell -> output] || ![regexp {\.D\(([^()]+)\)} $cell -> input]} {
  puts stderr "instance $instance in $source has no QN and D"
  exit 1
}
# The flop takes its own inverted output, so it keeps the unknown value
# that it starts with.
regsub {\.D\([^()]+\)} $cell ".D($output)" cell

set channel [open $target w]
puts -nonewline $channel [string replace $text $at $end $cell]
close $channel
puts "$target: $instance takes D from its own QN ($output) in place of $input"
