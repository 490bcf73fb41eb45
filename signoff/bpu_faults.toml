# Faults for the risks of the rebank, the prediction disable and the training on mispredicts only, each caught by
# the named bench run or command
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
