# deliberate test input: the release 2.2 table of the stage floors with the resolve pins to the snapshot read
# address 100 ps above the slack of the 2.2 layout and the cap of the 1 GHz floors at 100 ps, without the trainer's
# row, and the floor of the 1.1 GHz grade 50 ps higher
s/^\(  "repair cycle R: resolve pins to the snapshot read address" \)27\.9$/\1127.9/
s/^set stage_floor_cap 60$/set stage_floor_cap 100/
/^  "trainer: record and history window read" /d
s/^set stage_floor_fast 20$/set stage_floor_fast 70/
