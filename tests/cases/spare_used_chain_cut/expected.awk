# deliberate test input: the lines that spare_used_chain_cut must give, with the chain neighbours of
# spare_c55_sdff_0 taken from the reference DEF, since the chains are stitched by location and change with the
# placement
# Run it on the reference DEF and then on expected.txt. A neighbour that is not on the flip-flop's own net, as
# behind a buffer, fails the edit.
function other_pin(text, pin, parts, count, part, fields, found) {
  count = 0
  for (part = 2; part <= split(text, parts, /\( /); part++) {
    split(parts[part], fields, " ")
    if (fields[1] != flop && fields[2] == pin) {
      found = fields[1] "/" pin
      count++
    }
  }
  return count == 1 ? found : ""
}

function fill(line, mark, value, at) {
  at = index(line, mark)
  return at ? substr(line, 1, at - 1) value substr(line, at + length(mark)) : line
}

BEGIN { flop = "spare_c55_sdff_0" }
FNR == NR && /^NETS / { in_nets = 1; next }
FNR == NR && /^END NETS/ { in_nets = 0; next }
FNR == NR && in_nets {
  text = text " " $0
  if ($0 ~ /;[ \t]*$/) {
    if (index(text, "( " flop " SI )")) {
      driver = other_pin(text, "QN")
    }
    if (index(text, "( " flop " QN )")) {
      load = other_pin(text, "SI")
    }
    text = ""
  }
  next
}
FNR == NR { next }
driver == "" || load == "" { failed = 1; exit 1 }
{ print fill(fill($0, "@si_driver@", driver), "@qn_load@", load) }
END { if (failed || driver == "" || load == "") exit 1 }
