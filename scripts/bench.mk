# Bench runs at other seeds and periods, and the bench on planted faults
#
# Neither runs in CI: each builds its own benches (several minutes a build) and runs them in
# BENCH_JOBS processes side by side.

BENCH_JOBS ?= 8
BENCH_PERIODS ?= 10 9.615 8.333
BENCH_SEEDS ?= 1 2 3

.PHONY: bench-seeds bench-seeds-bad bench-faults bench-faults-bad

# Every listed run at its own seed and at each of BENCH_SEEDS, at each period, on the base bench
# and on the fixed stepping's bench
bench-seeds:
	python3 scripts/bench_check.py seeds --out $(BUILD)/bench_seeds --periods $(BENCH_PERIODS) \
	    --seeds $(BENCH_SEEDS) --jobs $(BENCH_JOBS)

# The same runner must report a run that fails: merge_race with VT bytes 5 words apart
bench-seeds-bad:
	@if python3 scripts/bench_check.py seeds --out $(BUILD)/bench_seeds_bad --periods 10 --seeds 1 \
	    --only merge_race --plusarg +vt_gap=5 --jobs $(BENCH_JOBS); then \
	  echo "bench-seeds-bad: a failing run was reported as passing"; exit 1; \
	else echo "bench-seeds-bad: the failing run was reported, as it must be"; fi

# Each fault of tests/cases/bench_faults.tsv must fail its run, with its message, at every period
bench-faults:
	python3 scripts/bench_check.py faults --out $(BUILD)/bench_faults --periods $(BENCH_PERIODS) \
	    --table tests/cases/bench_faults.tsv --jobs $(BENCH_JOBS)

# A fault that changes no behaviour must be reported as missed
bench-faults-bad:
	@if python3 scripts/bench_check.py faults --out $(BUILD)/bench_faults_bad --periods 10 \
	    --table tests/cases/bench_faults_bad.tsv --jobs $(BENCH_JOBS); then \
	  echo "bench-faults-bad: a fault that changes nothing was reported as caught"; exit 1; \
	else echo "bench-faults-bad: the harmless fault was reported as missed, as it must be"; fi
