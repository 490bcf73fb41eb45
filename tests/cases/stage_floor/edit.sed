# deliberate test input: the release 2.2 table of the stage floors with the resolve pins to the snapshot read
# address 50 ps above the slack of the 2.2 layout, and without the trainer's row, and the floor of the 1.1 GHz
# grade 50 ps higher
s/^\(  "repair cycle R: resolve pins to the snapshot read address" \)27\.9$/\177.9/
/^  "trainer: record and history window read" /d
s/^set stage_floor_fast 20$/set stage_floor_fast 70/
