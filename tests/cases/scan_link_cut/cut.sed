/^ SDFH/,/;/ {
  /\.SI(/ {
    s/\.SI([^)]*)/.SI(1'b0)/
    :rest
    n
    b rest
  }
}
