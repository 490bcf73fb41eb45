# deliberate test input: u_regs.threshold[0] moved from where placement put it to the corner of the core farthest
# from the doubled clusters of control_and_id, so that a register of the group lies beyond their reach
# Run it on the spare table and then on the placed DEF.
FNR == NR {
  if ($2 == "control_and_id") {
    clusters++
    cluster_x[clusters] = $3
    cluster_y[clusters] = $4
  }
  next
}
/^UNITS DISTANCE MICRONS / { units = $4 }
/^DIEAREA / {
  corner_x[1] = corner_x[3] = 20
  corner_x[2] = corner_x[4] = $7 / units - 20
  corner_y[1] = corner_y[2] = 20
  corner_y[3] = corner_y[4] = $8 / units - 20
  for (corner = 1; corner <= 4; corner++) {
    nearest = -1
    for (cluster = 1; cluster <= clusters; cluster++) {
      distance = sqrt((corner_x[corner] - cluster_x[cluster]) ^ 2 + (corner_y[corner] - cluster_y[cluster]) ^ 2)
      if (nearest < 0 || distance < nearest) {
        nearest = distance
      }
    }
    if (nearest > farthest) {
      farthest = nearest
      target_x = int(corner_x[corner] * units)
      target_y = int(corner_y[corner] * units)
    }
  }
}
$1 == "-" && $5 == "PLACED" && $6 == "(" {
  name = $2
  gsub(/\\/, "", name)
  sub(/\$.*/, "", name)
  if (name == "u_regs.threshold[0]") {
    $7 = target_x
    $8 = target_y
    moved = 1
  }
}
{ print }
END { if (!moved || !clusters || farthest < 50) exit 1 }
