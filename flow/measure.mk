.PHONY: loop-slack vt-mix clock-report scan-shift

# the project's own measurements, on the database that MEASURE_DB names,
# with MEASURE_SPEF in place of the placement estimate where one is given
MEASURE = build/measure
MEASURE_RESULTS = build/flow/results/asap7/bcdr/base
MEASURE_SETTINGS = $(FLOW_WORK)/settings.tcl
MEASURE_THREADS = 4
MEASURE_SPEF =

loop-slack vt-mix scan-shift: MEASURE_DB ?= $(MEASURE_RESULTS)/3_3_place_gp.odb
clock-report: MEASURE_DB ?= $(MEASURE_RESULTS)/4_cts.odb

# one corner a session, and a miss at either corner fails the target
loop-slack: $(MEASURE_SETTINGS)
	@mkdir -p $(MEASURE)
	@status=0; \
	for corner in slow fast; do \
	  log=$(MEASURE)/loop_slack_$$corner.log; \
	  FLOW_SETTINGS=$(MEASURE_SETTINGS) TIMING_CORNER=$$corner DATABASE=$(MEASURE_DB) SPEF=$(MEASURE_SPEF) \
	    openroad -no_splash -exit -threads $(MEASURE_THREADS) flow/loop_slack.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(endpoints|  from|loop slack)' $$log; \
	  grep -q '^loop slack' $$log || { echo "loop slack $$corner: FAIL, no result, see $$log"; status=1; }; \
	done; \
	exit $$status

vt-mix:
	@mkdir -p $(MEASURE)
	@status=0; \
	openroad -no_splash -python flow/vt_mix.py $(MEASURE_DB) > $(MEASURE)/vt_mix.log 2>&1 || status=1; \
	grep '^vt mix' $(MEASURE)/vt_mix.log || { echo "vt mix: FAIL, no result, see $(MEASURE)/vt_mix.log"; status=1; }; \
	exit $$status

clock-report: $(MEASURE_SETTINGS)
	@mkdir -p $(MEASURE)
	@status=0; \
	for corner in slow fast; do \
	  log=$(MEASURE)/clock_report_$$corner.log; \
	  FLOW_SETTINGS=$(MEASURE_SETTINGS) TIMING_CORNER=$$corner DATABASE=$(MEASURE_DB) SPEF=$(MEASURE_SPEF) \
	    openroad -no_splash -exit -threads $(MEASURE_THREADS) flow/clock_report.tcl > $$log 2>&1 || status=1; \
	  echo "$$corner corner:"; \
	  grep -E '^(utilization|clk|ring_clk|port registers|SRAM|clock report)' $$log; \
	  grep -q '^clock report' $$log || { echo "clock report $$corner: FAIL, no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# accepts a netlist (.v) in MEASURE_DB as well
scan-shift:
	@mkdir -p $(MEASURE)
	@python3 tests/scan_shift/run.py $(MEASURE_DB) --build $(MEASURE)/scan_shift
