# The derivative's bench: revision B's bench with the derivative's patch, its runs and its time-out
WIDE_BENCH_PATCHES := wide/tb_wide.patch
WIDE_BENCH_RUNS := +test=workload '+test=stalls +seed=1' +test=bright +test=edge +test=ahb +test=frames \
  +test=reset_pix +test=reset_fab '+test=reset_both +seed=1 +rounds=7' +test=rows +test=fifo_high
WIDE_BENCH_SECONDS := 60
