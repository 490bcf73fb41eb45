# deliberate test input: copies a sign-off report with its func SS setup slack moved by the given nanoseconds
set offset [lindex $argv 0]
set text [read stdin]
if {![regexp {"setup_slack_func_SS_ns": ([-0-9.eE+]+)} $text -> value]} {
  puts stderr "no setup_slack_func_SS_ns in the report"
  exit 1
}
regsub {"setup_slack_func_SS_ns": [-0-9.eE+]+} $text "\"setup_slack_func_SS_ns\": [expr {$value + $offset}]" text
puts -nonewline $text
