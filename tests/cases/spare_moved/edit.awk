# deliberate test input: spare_c00_inv_0 moved ten sites east of the place where placement fixed it
/^UNITS DISTANCE MICRONS / { units = $4 }
$1 == "-" && $2 == "spare_c00_inv_0" && $5 == "FIXED" && $6 == "(" {
  $7 = $7 + int(10 * 0.054 * units + 0.5)
  moved = 1
}
{ print }
END { if (!moved || !units) exit 1 }
