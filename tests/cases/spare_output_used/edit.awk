# deliberate test input: the output of spare_c00_inv_0 joined to the functional net lkp_valid
$1 == "-" && $2 == "lkp_valid" && $3 == "(" && $4 == "PIN" {
  joined = sub(/\( PIN lkp_valid \)/, "& ( spare_c00_inv_0 Y )")
}
{ print }
END { if (!joined) exit 1 }
