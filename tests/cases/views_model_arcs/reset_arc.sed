/^ *pin("rst_n") {$/,/^ *}$/ {
  /^ *max_transition :/ a\
      timing() {\
        related_pin : "clk";\
        timing_type : setup_rising;\
        rise_constraint(scalar) {\
          values("-225.0");\
        }\
        fall_constraint(scalar) {\
          values("-241.0");\
        }\
      }
}
