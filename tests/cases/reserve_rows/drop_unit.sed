# deliberate test input: hold rows without the unit u_lookup
/^unit\tu_lookup\t/d
