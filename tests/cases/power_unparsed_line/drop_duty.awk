# deliberate test input: sign-off's activity with the duty of the first clock gate's enable pin left out
!cut && /\.ENA\)" \{/ {
  sub(/ [^ ]*\}$/, "}")
  cut = 1
}

{ print }

END {
  if (!cut) {
    print "no clock gate enable in the activity" > "/dev/stderr"
    exit 1
  }
}
