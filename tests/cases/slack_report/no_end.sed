# deliberate test input: a session that stops before its end line
/^end\t/d
