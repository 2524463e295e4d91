.PHONY: cases cases-check bench reset-sim sync-latency clock-gates clock-gates-selftest

# bench cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# testbench runs and mutants on the RTL
bench:
	signoff run signoff/bcdr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tests_bench

# four-state reset simulation in Icarus
reset-sim:
	python3 tests/reset_x/run.py

# clock-gate enables against the specification's table, on every bench case
clock-gates:
	python3 tests/clock_gates/run.py

# the check must fail on the drain-count mutant that no port shows
clock-gates-selftest:
	@if python3 tests/clock_gates/run.py --mutant drain --build build/clock_gates_mutant > build/clock_gates_mutant.out 2>&1; then \
	  echo "selftest clock gates: FAIL, the drain-count mutant passed, see build/clock_gates_mutant.out"; exit 1; fi
	@grep -q '^clock gates: FAIL, 12 of 12 cases' build/clock_gates_mutant.out || \
	  { echo "selftest clock gates: FAIL, not every case failed, see build/clock_gates_mutant.out"; exit 1; }
	@echo "selftest clock gates: fails as expected, $$(grep '^clock gates: FAIL' build/clock_gates_mutant.out)"

# ring accesses under resets with a random 2 or 3 cycle synchronizer latency
sync-latency:
	python3 tests/sync_latency/run.py
