# deliberate test input: spare_c00_inv_0 taken out of the placed layout, with its pin on the tie net
/^COMPONENTS [0-9]+ ;$/ { $2 = $2 - 1 }
$1 == "-" && $2 == "spare_c00_inv_0" { deleted = 1; next }
{ pins += gsub(/ \( spare_c00_inv_0 A \)/, ""); print }
END { if (!deleted || pins != 1) exit 1 }
