.PHONY: eco-sources eco-cases-compare eco-cases-compare-selftest eco-case eco-case-netlist eco-ci

# release 1.1: lock qualification, as patches on a copy of rtl/, model/ and tests/cases/
ECO_NAME = lock_qualification
ECO_COPY = build/$(ECO_NAME)
ECO_PATCHES = eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/model.patch eco/$(ECO_NAME)/cases.patch
ECO_CASES = $(ECO_COPY)/tests/cases
ECO_CASE = $(ECO_CASES)/$(ECO_NAME)
ECO_BENCH = $(ECO_COPY)/bench

# the copy is redone when the content of its inputs changes, not their dates
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv model/*.py)) \
  $(shell find tests/cases -type f ! -path '*/__pycache__/*' | sort) $(ECO_PATCHES)

$(ECO_COPY)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

eco-sources: $(ECO_COPY)/sources.stamp

# a hunk that needs fuzz is rejected, and a rejected hunk fails the target
$(ECO_COPY)/sources.stamp: $(ECO_COPY)/sources.inputs
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/model $(ECO_COPY)/tests
	mkdir -p $(ECO_COPY)/rtl $(ECO_COPY)/model $(ECO_COPY)/tests
	cp rtl/*.sv $(ECO_COPY)/rtl/
	cp model/*.py $(ECO_COPY)/model/
	cp -r tests/cases $(ECO_COPY)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	python3 $(ECO_COPY)/model/gen_cases.py
	touch $@

eco-cases-compare: $(ECO_COPY)/sources.stamp
	python3 eco/compare_cases.py --committed tests/cases --patched $(ECO_CASES)

# bit 4 of the first report shown in back_to_back, the lowest bit of its error energy
define ECO_FLIP_BIT
import sys
path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().splitlines()
index = next(i for i, line in enumerate(lines) if line[6:8] == "14" and int(line[8:], 16) >> 64)
lines[index] = lines[index][:8] + f"{int(lines[index][8:], 16) ^ 0x10:024x}"
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
endef
export ECO_FLIP_BIT

ECO_SELFTEST = $(ECO_COPY)/selftest
ECO_SELFTEST_LINE = ^back_to_back: FAIL, record [0-9]+ at cycle [0-9]+, kind 14, differs in bits 0x10$$

eco-cases-compare-selftest: $(ECO_COPY)/sources.stamp
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)
	@cp -r $(ECO_CASES) $(ECO_SELFTEST)/cases
	@python3 -c "$$ECO_FLIP_BIT" $(ECO_SELFTEST)/cases/back_to_back/expect.hex
	@if python3 eco/compare_cases.py --committed tests/cases --patched $(ECO_SELFTEST)/cases > $(ECO_SELFTEST)/compare.out 2>&1; then \
	  echo "selftest cases compare: FAIL, the compare passed, see $(ECO_SELFTEST)/compare.out"; exit 1; fi
	@grep -Eq '$(ECO_SELFTEST_LINE)' $(ECO_SELFTEST)/compare.out && grep -q '^cases compare: .*: FAIL$$' $(ECO_SELFTEST)/compare.out || \
	  { echo "selftest cases compare: FAIL, no line of $(ECO_SELFTEST)/compare.out matches '$(ECO_SELFTEST_LINE)'"; exit 1; }
	@echo "selftest cases compare: fails as expected, $$(grep -E '$(ECO_SELFTEST_LINE)' $(ECO_SELFTEST)/compare.out)"

# the new case must pass on the patched RTL, and fail on release 1.0 in the report's lock bit alone
eco-case: $(ECO_COPY)/sources.stamp
	@status=0; \
	python3 eco/run_case.py --design eco/$(ECO_NAME).json --case-dir $(ECO_CASE) --expect pass \
	  --build $(ECO_BENCH)/release_1.1 --label "eco case release 1.1" || status=1; \
	python3 eco/run_case.py --design design.json --case-dir $(ECO_CASE) --expect lock-bit \
	  --build $(ECO_BENCH)/release_1.0 --label "eco case release 1.0" || status=1; \
	exit $$status

# The same case on a gate-level netlist of the patched design, given as
# NETLIST=FILE. The netlist's Vt flavours are simulated with the platform's
# RVT models.
ECO_NETLIST_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  tests/clock_gates/fakeram_256x64.v
ECO_NETLIST_EXPECT = pass

eco-case-netlist: $(ECO_COPY)/sources.stamp
	@test -n "$(NETLIST)" || { echo "eco case netlist: FAIL, no netlist given (NETLIST=FILE)"; exit 1; }
	python3 eco/run_case.py --design eco/$(ECO_NAME).json --netlist $(NETLIST) --models $(ECO_NETLIST_MODELS) \
	  --case-dir $(ECO_CASE) --expect $(ECO_NETLIST_EXPECT) --build $(ECO_BENCH)/netlist --label "eco case netlist"

eco-ci: eco-sources eco-cases-compare eco-cases-compare-selftest eco-case
