# ATC_TABLE
$(eval $(call partition,atc_table))

# Threads are fixed for each level, so that a run repeats exactly.
atc_table-%: ORFS_THREADS = 5
