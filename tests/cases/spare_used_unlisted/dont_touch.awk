# deliberate test input: the dont_touch table that a change would write after using the spares of the list
# (the first file) in the layout (the second). The used spares and the tie nets of their clusters are cleared,
# every other spare keeps the flag that the spare stage gave it.
FNR == NR {
  used[$1] = 1
  cluster = $1
  sub(/^spare_/, "", cluster)
  sub(/_.*/, "", cluster)
  edited["spare_" cluster "_low"] = 1
  next
}

$1 == "COMPONENTS" { in_components = 1 }
$1 == "END" && $2 == "COMPONENTS" { in_components = 0 }
$1 == "NETS" { in_nets = 1 }
$1 == "END" && $2 == "NETS" { in_nets = 0 }

in_components && $1 == "-" && $2 ~ /^spare_/ {
  print "inst", $2, (($2 in used) || $2 ~ /_sdff_[0-9]+$/) ? 0 : 1
  instances++
}

in_nets && $1 == "-" && $2 ~ /^spare_c[0-9]+_low$/ {
  print "net", $2, ($2 in edited) ? 0 : 1
  nets++
}

END { if (!instances || !nets) exit 1 }
