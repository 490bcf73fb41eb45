lassign $argv netlist chain_count include

set file [open $netlist]
set text [read $file]
close $file

# drivers of every net, from the flat netlist
set output_pins {Y QN Q GCLK CON SN H L}
set statement_pattern {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$}
set connection_pattern {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)}
set driver [dict create]
set cells [dict create]
set ports [dict create]
foreach statement [split [string map [list \n " "] $text] ";"] {
  if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$} $statement -> msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name input
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" input
      }
    }
    continue
  }
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
    dict set driver $target [list assign $source]
    continue
  }
  if {![regexp $statement_pattern $statement -> master instance connections]} {
    continue
  }
  if {$master in {module input output wire inout}} {
    continue
  }
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline $connection_pattern $connections] {
    dict set pins $pin [string trim $net]
  }
  set instance [string trim $instance]
  dict set cells $instance [list $master $pins]
  dict for {pin net} $pins {
    if {$pin in $output_pins && $net ne ""} {
      dict set driver $net [list $instance $pin]
    }
  }
}

# whether a net is the scan enable port behind buffers and an even number of inverters
proc scan_enable {net} {
  global driver cells
  set inverted 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "scan_en"} {
      return [expr {!$inverted}]
    }
    if {![dict exists $driver $net]} {
      return 0
    }
    lassign [dict get $driver $net] instance pin
    if {$instance eq "assign"} {
      set net $pin
      continue
    }
    lassign [dict get $cells $instance] master pins
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [dict get $pins A]
  }
  return 0
}

# each chain from its scan output back to a scan input, through buffers, inverters, the gates
# that scan_en opens, and scan flops
set misses 0
set lengths {}
set parities {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set length 0
  set parity 0
  set start ""
  set seen [dict create]
  while {1} {
    if {[dict exists $ports $net]} {
      set start $net
      break
    }
    if {![dict exists $driver $net] || [dict exists $seen $net]} {
      set start "net $net"
      break
    }
    dict set seen $net 1
    lassign [dict get $driver $net] instance pin
    if {$instance eq "assign"} {
      set net $pin
      continue
    }
    lassign [dict get $cells $instance] master pins
    if {[regexp {^(BUF|HB)} $master] && $pin eq "Y"} {
      set net [dict get $pins A]
    } elseif {[regexp {^INV} $master] && $pin eq "Y"} {
      set parity [expr {!$parity}]
      set net [dict get $pins A]
    } elseif {[regexp {^AND2} $master] && $pin eq "Y" && [scan_enable [dict get $pins B]]} {
      set net [dict get $pins A]
    } elseif {[regexp {^AND2} $master] && $pin eq "Y" && [scan_enable [dict get $pins A]]} {
      set net [dict get $pins B]
    } elseif {[regexp {^SDF} $master] && $pin eq "QN"} {
      incr length
      set parity [expr {!$parity}]
      set net [dict get $pins SI]
    } else {
      set start "$instance/$pin ($master)"
      break
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    puts "MISS chain $chain starts at $start after $length flops, not at scan_in\[$chain\]"
    incr misses
  }
  puts "chain $chain: $length flops, [expr {$parity ? "inverted" : "not inverted"}]"
  lappend lengths $length
  lappend parities $parity
}

# chain table for the shift bench
set file [open $include w]
puts $file "localparam integer CHAINS = $chain_count;"
puts $file "localparam integer LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $file "function integer chain_length(input integer chain);"
puts $file "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file "    $chain: chain_length = [lindex $lengths $chain];"
}
puts $file "    default: chain_length = 0;"
puts $file "  endcase"
puts $file "endfunction"
puts $file "localparam \[CHAINS-1:0\] INVERTED = $chain_count'b[join [lreverse $parities] ""];"
close $file

exit [expr {$misses > 0}]
