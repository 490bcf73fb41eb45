# deliberate test input: the slack of the live-bits row written with its unit
/^stage\tsquash of lookups/s/\t\([-0-9.]*\)\t/\t\1 ps\t/
