.PHONY: netlist-cases netlist-cases-selftest

# every bench case on gate-level netlists, given as NETLIST=FILE (one or more),
# from a zero, an all-ones and a random start state;
# CASES_DIR=FOLDER takes the case folders from elsewhere, CASES=NAME... runs some
NETLIST_CASES_BUILD = build/netlist_cases
NETLIST_CASES_JOBS = 4
NETLIST_CASES_OPTIONS = --jobs $(NETLIST_CASES_JOBS) $(if $(CASES_DIR),--case-dir $(CASES_DIR)) $(if $(CASES),--cases $(CASES))

netlist-cases:
	@test -n "$(NETLIST)" || { echo "netlist cases: FAIL, no netlist given (NETLIST=FILE)"; exit 1; }
	@python3 tests/netlist_cases/run.py --netlist $(NETLIST) --build $(NETLIST_CASES_BUILD)/run $(NETLIST_CASES_OPTIONS)

# the same harness on copies with the report's lock gate inverted must fail
# in the report's lock bit (bit 3) on the lock qualification case
NETLIST_CASES_SELFTEST = $(NETLIST_CASES_BUILD)/selftest
NETLIST_CASES_LOCK_LINE = lock_qualification, zero start: BENCH FAIL, cycle [0-9]+ on \{rpt_valid, rpt_data\}, bits 0x8,
NETLIST_CASES_SELFTEST_OPTIONS = --jobs $(NETLIST_CASES_JOBS) $(if $(CASES_DIR),--case-dir $(CASES_DIR)) --cases lock_qualification --starts zero

netlist-cases-selftest:
	@test -n "$(NETLIST)" || { echo "selftest netlist cases: FAIL, no netlist given (NETLIST=FILE)"; exit 1; }
	@rm -rf $(NETLIST_CASES_SELFTEST)
	@mkdir -p $(NETLIST_CASES_SELFTEST)
	@python3 tests/netlist_cases/lock_gate.py $(NETLIST) --folder $(NETLIST_CASES_SELFTEST)/netlists > $(NETLIST_CASES_SELFTEST)/lock_gate.out 2>&1 || \
	  { echo "selftest netlist cases: FAIL, $$(tail -1 $(NETLIST_CASES_SELFTEST)/lock_gate.out)"; exit 1; }
	@if python3 tests/netlist_cases/run.py --netlist $(NETLIST_CASES_SELFTEST)/netlists/*.v --build $(NETLIST_CASES_SELFTEST)/run \
	  $(NETLIST_CASES_SELFTEST_OPTIONS) > $(NETLIST_CASES_SELFTEST)/run.out 2>&1; then \
	  echo "selftest netlist cases: FAIL, the netlists with the lock gate inverted passed, see $(NETLIST_CASES_SELFTEST)/run.out"; exit 1; fi
	@test "$$(grep -Ec '$(NETLIST_CASES_LOCK_LINE)' $(NETLIST_CASES_SELFTEST)/run.out)" = "$(words $(NETLIST))" || \
	  { echo "selftest netlist cases: FAIL, lock_qualification did not fail in the lock bit on every copy, see $(NETLIST_CASES_SELFTEST)/run.out"; exit 1; }
	@echo "selftest netlist cases: fails as expected, $$(grep -Eo '$(NETLIST_CASES_LOCK_LINE)' $(NETLIST_CASES_SELFTEST)/run.out | head -1)" \
	  "with the lock gate inverted: $$(sed -n 's/^lock gate of \([^:]*\): \([^ ]*\) (\([^)]*\)).*/\2 (\3) of \1/p' $(NETLIST_CASES_SELFTEST)/lock_gate.out | paste -sd ';' - | sed 's/;/; /g')"
