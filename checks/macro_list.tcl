lassign $argv netlist platform_shapes flow_shapes

set file [open $netlist]
set text [read $file]
close $file

# macro instances of the flat netlist
set found {}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> master instance] && $master in $platform_shapes} {
    lappend found $instance $master
  }
}
if {![llength $found]} {
  puts "FAIL no macro instance found in $netlist"
  exit 1
}

set stray 0
foreach {instance master} $found {
  incr count($master)
  if {$master ni $flow_shapes} {
    puts "FAIL $instance is a $master, which is not in the macro list"
    incr stray
  }
}
foreach master [lsort [array names count]] {
  puts "$master: $count($master) instances"
}
if {$stray} {
  exit 1
}
puts "PASS every macro instance is of a shape in the macro list ($flow_shapes)"
