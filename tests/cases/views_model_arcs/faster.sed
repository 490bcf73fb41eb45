/pin("lkp_valid")/,/timing_type : setup_rising/ {
  /^ *\(values(\)\{0,1\}"/ s/-\{0,1\}[0-9][0-9.]*/0/g
}
