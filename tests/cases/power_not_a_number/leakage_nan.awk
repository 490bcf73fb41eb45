# deliberate test input: sign-off's instance table with the leakage of the first scan flip-flop written as nan
BEGIN { FS = OFS = "\t" }

!done && $2 ~ /^SDFH/ {
  $5 = "nan"
  done = 1
}

{ print }

END {
  if (!done) {
    print "no scan flip-flop in the instance table" > "/dev/stderr"
    exit 1
  }
}
