# deliberate test input: sign-off's instance table with the internal power of the first clock gate raised by 1 mW,
# about 1.5% of power_mw at 1 GHz and 1.8% at 800 MHz
BEGIN { FS = OFS = "\t" }

!raised && $2 ~ /^ICG/ {
  $3 = sprintf("%.17g", $3 + 0.001)
  $6 = sprintf("%.17g", $6 + 0.001)
  raised = 1
}

{ print }

END {
  if (!raised) {
    print "no clock gate in the instance table" > "/dev/stderr"
    exit 1
  }
}
