.PHONY: cases cases-check bench reset-sim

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
