# deliberate test input: a copy of a SPEF of the block as a metal-only change could leave it, with more capacitance
# to ground on two nets and a new coupling between two others. Each net is found by the output pin of the register
# that drives it, named as in the RTL without the suffix that synthesis adds, so that the case holds for any
# layout of the block. The changed nets go to the change list named by -v list, the victim of the coupling stays
# out of it. One raised net is a bit of the register port's write data, which the counters' multiplexers share
# with their increment, so that some counter endpoints may move by the slew at a side input alone. The other is
# the record's copy of TRAIN_ENABLE, which gates the pending flags.
# Run it with the SPEF given twice: the first pass finds the nets, the second writes the copy.
BEGIN {
  role["u_cfg_port.hold_wdata[12]/QN"] = "raised"
  kind["u_cfg_port.hold_wdata[12]/QN"] = "cut"
  role["u_record.train_enable_last/QN"] = "raised"
  kind["u_record.train_enable_last/QN"] = "tapped"
  role["u_lookup.tag_1[0]/QN"] = "aggressor"
  kind["u_lookup.tag_1[0]/QN"] = "tapped"
  role["u_sum.prd_tag[0]/QN"] = "victim"
  raised_pf = 0.02
  coupling_pf = 0.002
  for (pin in role) {
    slash = match(pin, /\/[^\/]*$/)
    wanted[substr(pin, 1, slash - 1)] = 1
  }
}

FNR == NR && /^\*NAME_MAP/ { in_map = 1; next }
FNR == NR && /^\*(PORTS|D_NET)/ { in_map = 0 }
FNR == NR && in_map && NF == 2 {
  name = $2
  gsub(/\\/, "", name)
  names[$1] = name
  next
}
FNR == NR && $1 == "*D_NET" { net = $2; next }
FNR == NR && $1 == "*I" && $3 == "O" {
  colon = match($2, /:[^:]*$/)
  instance = names[substr($2, 1, colon - 1)]
  sub(/\$.*/, "", instance)
  pin = instance "/" substr($2, colon + 1)
  if (pin in role) {
    net_of[pin] = net
    node_of[role[pin]] = $2
  }
  next
}
FNR == NR && /^\*CAP/ { in_cap = 1; next }
FNR == NR && /^\*(RES|END)/ { in_cap = 0; next }
FNR == NR && in_cap { last[net] = $1; next }
FNR == NR { next }

FNR == 1 {
  for (pin in role) {
    if (!(pin in net_of)) {
      print "no net driven by " pin " in " FILENAME > "/dev/stderr"
      exit 1
    }
    role_of[net_of[pin]] = role[pin]
    if (list != "" && (pin in kind)) {
      print kind[pin], names[net_of[pin]] > list
    }
  }
  if (list != "") {
    close(list)
  }
}

$1 == "*D_NET" {
  net = $2
  net_role = (net in role_of) ? role_of[net] : ""
  if (net_role == "raised") {
    $3 = sprintf("%.6g", $3 + raised_pf)
  }
  if (net_role == "victim" || net_role == "aggressor") {
    $3 = sprintf("%.6g", $3 + coupling_pf)
  }
  print
  next
}
$1 == "*CAP" { in_cap = 1; raised = 0; print; next }
$1 == "*END" { in_cap = 0 }
in_cap && net_role == "raised" && !raised && NF == 3 {
  $3 = sprintf("%.6g", $3 + raised_pf)
  raised = 1
  print
  next
}
in_cap && $1 == "*RES" {
  if (net_role == "victim") {
    print last[net] + 1, node_of["victim"], node_of["aggressor"], coupling_pf
  }
  if (net_role == "aggressor") {
    print last[net] + 1, node_of["aggressor"], node_of["victim"], coupling_pf
  }
  in_cap = 0
}
{ print }
