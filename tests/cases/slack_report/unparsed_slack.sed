# deliberate test input: the first endpoint slack of a session written with its unit
2s/$/ps/
