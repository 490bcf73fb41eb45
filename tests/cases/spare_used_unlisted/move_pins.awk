# deliberate test input: pins of a DEF moved from net to net, as a metal-only change moves them
# The first file lists the moves, one a line:
#   net NAME            a new net, added at the end of NETS
#   move INST PIN NET   the pin leaves its net and joins NET
#   join INST PIN NET   the pin, open before, joins NET
#   open INST PIN       the pin leaves its net
#   record INST PIN     the pin's net after the moves goes to the file named by -v pins, as INST PIN NET
# A pin to move or open that the DEF holds on no net or on more than one, a pin to join that the DEF holds on a
# net, or a NET that the DEF lacks fails the edit.

FNR == NR {
  if ($1 == "#" || NF == 0) {
    next
  }
  if ($1 == "net" && NF == 2) {
    created[$2] = ""
    order[++new_nets] = $2
  } else if ($1 == "move" && NF == 4) {
    leaving["( " $2 " " $3 " )"] = 0
    joining[$4] = joining[$4] " ( " $2 " " $3 " )"
  } else if ($1 == "join" && NF == 4) {
    absent["( " $2 " " $3 " )"] = 0
    joining[$4] = joining[$4] " ( " $2 " " $3 " )"
  } else if ($1 == "open" && NF == 3) {
    leaving["( " $2 " " $3 " )"] = 0
  } else if ($1 == "record" && NF == 3) {
    recorded[++records] = $2 " " $3
  } else {
    print "cannot read move '" $0 "'" > "/dev/stderr"
    failed = 1
  }
  next
}

$1 == "NETS" && $3 == ";" {
  $2 += new_nets
  in_nets = 1
  print
  next
}

in_nets && $1 == "END" && $2 == "NETS" {
  for (index_new = 1; index_new <= new_nets; index_new++) {
    name = order[index_new]
    line = "    - " name joining[name] " + USE SIGNAL ;"
    print line
    note(line, name)
    joined[name] = 1
  }
  in_nets = 0
}

in_nets {
  for (pin in absent) {
    if (index($0, pin)) {
      absent[pin]++
    }
  }
  for (pin in leaving) {
    while ((at = index($0, pin)) > 0) {
      $0 = substr($0, 1, at - 1) substr($0, at + length(pin) + 1)
      leaving[pin]++
    }
  }
  if ($1 == "-") {
    net = $2
    if (net in joining && !(net in created)) {
      start = index($0, "-")
      $0 = substr($0, 1, start - 1) "- " net joining[net] substr($0, start + 2 + length(net))
      joined[net] = 1
    }
  }
  note($0, net)
}

{ print }

function note(line, name,    index_record) {
  for (index_record = 1; index_record <= records; index_record++) {
    if (index(line, "( " recorded[index_record] " )")) {
      found[index_record] = found[index_record] " " name
    }
  }
}

END {
  for (pin in leaving) {
    if (leaving[pin] != 1) {
      print "pin " pin " was on " leaving[pin] " nets, not one" > "/dev/stderr"
      failed = 1
    }
  }
  for (pin in absent) {
    if (absent[pin]) {
      print "pin " pin " to join is already on a net" > "/dev/stderr"
      failed = 1
    }
  }
  for (name in joining) {
    if (!(name in joined)) {
      print "no net " name > "/dev/stderr"
      failed = 1
    }
  }
  for (index_record = 1; index_record <= records; index_record++) {
    nets = split(found[index_record], names, " ")
    if (nets > 1) {
      print "recorded pin " recorded[index_record] " is on " nets " nets" > "/dev/stderr"
      failed = 1
    }
    print recorded[index_record], (nets ? names[1] : "-") > pins
  }
  exit failed
}
