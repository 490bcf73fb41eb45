# deliberate test input: a change list with a kind of net that it does not know
1s/^[a-z]*/rerouted/
