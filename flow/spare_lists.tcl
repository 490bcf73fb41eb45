proc read_lines {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {![llength $lines]} {
    error "$path is empty"
  }
  return $lines
}

# used spares: instance, pin and net on each line, with - for an open pin
# Net names keep the backslashes that the DEF writes, so the lines are taken apart by pattern and never as Tcl lists.
proc read_used_spares {path} {
  set used [dict create]
  set number 0
  foreach line [read_lines $path] {
    incr number
    if {![regexp {^[ \t]*(\S+)[ \t]+([A-Za-z][A-Za-z0-9_]*)[ \t]+(\S+)[ \t]*$} $line -> inst pin net]} {
      error "line $number of $path does not read as instance, pin and net: '$line'"
    }
    if {[dict exists $used $inst $pin]} {
      error "line $number of $path gives $inst $pin a second time"
    }
    dict set used $inst $pin $net
  }
  return $used
}

# dont_touch of the spare instances and tie nets: inst or net, the name, and 0 or 1
proc read_dont_touch {path} {
  set flags [dict create inst {} net {}]
  set number 0
  foreach line [read_lines $path] {
    incr number
    if {![regexp {^[ \t]*(inst|net)[ \t]+(\S+)[ \t]+([01])[ \t]*$} $line -> type name value]} {
      error "line $number of $path does not read as inst or net, a name and 0 or 1: '$line'"
    }
    if {[dict exists $flags $type $name]} {
      error "line $number of $path gives $type $name a second time"
    }
    dict set flags $type $name $value
  }
  return $flags
}
