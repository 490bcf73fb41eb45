# Faults for the risks of the rebank, the prediction disable, the training on mispredicts only and the clock gates
# of the power recovery, three mutants that the bench of release 3.0 missed, and two errors of the prediction
# outputs on which the comparison of prd_tag and prd_valid is seen failing, each caught by the named bench run or
# command
[[fault]]
name = "bank_select_bit"
patch = "tests/cases/bank_select_bit/bank_select_bit.patch"
fails = "bench:run/test=bank"

[[fault]]
name = "recency_two_cycles"
patch = "tests/cases/recency_two_cycles/recency_two_cycles.patch"
fails = "bench:run/test=loop"

[[fault]]
name = "restore_late"
patch = "tests/cases/restore_late/restore_late.patch"
fails = "bench:run/test=repair"

[[fault]]
name = "table_256x128"
patch = "tests/cases/table_256x128/table_256x128.patch"
command = "make check-macro-list THREADS=4"
says = "FAIL u_large_0.u_sram is a fakeram_256x128, which is not in the macro list"

[[fault]]
name = "disable_late"
patch = "tests/cases/disable_late/disable_late.patch"
fails = "bench:run/test=regport"

[[fault]]
name = "mispredict_only_late"
patch = "tests/cases/mispredict_only_late/mispredict_only_late.patch"
fails = "bench:run/test=mispredict_only"

[[fault]]
name = "history_slot_gate_open"
patch = "tests/cases/history_slot_gate_open/history_slot_gate_open.patch"
fails = "bench:run/test=history"

[[fault]]
name = "history_live_gate_open"
patch = "tests/cases/history_live_gate_open/history_live_gate_open.patch"
fails = "bench:run/test=history"

[[fault]]
name = "counter_gate_open"
patch = "tests/cases/counter_gate_open/counter_gate_open.patch"
fails = "bench:run/test=regport"

[[fault]]
name = "read_gate_open"
patch = "tests/cases/read_gate_open/read_gate_open.patch"
fails = "bench:run/test=regport"

[[fault]]
name = "control_gate_open"
patch = "tests/cases/control_gate_open/control_gate_open.patch"
fails = "bench:run/test=regport"

[[fault]]
name = "queue_gate_no_push"
patch = "tests/cases/queue_gate_no_push/queue_gate_no_push.patch"
fails = "bench:run/test=starve"

[[fault]]
name = "table_gate_drop_row"
patch = "tests/cases/table_gate_drop_row/table_gate_drop_row.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "walk_start_row"
patch = "tests/cases/walk_start_row/walk_start_row.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "recency_match_9"
patch = "tests/cases/recency_match_9/recency_match_9.patch"
fails = "bench:run/test=loop"

[[fault]]
name = "lookup_enables_bank_0"
patch = "tests/cases/lookup_enables_bank_0/lookup_enables_bank_0.patch"
fails = "bench:run/test=bank"

[[fault]]
name = "prediction_tag_unmasked"
patch = "tests/cases/prediction_tag_unmasked/prediction_tag_unmasked.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "squashed_prediction_dropped"
patch = "tests/cases/squashed_prediction_dropped/squashed_prediction_dropped.patch"
fails = "bench:run/test=repair"
