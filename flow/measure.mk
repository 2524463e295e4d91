.PHONY: measure measure-selftest measure-selftest-routed spares spares-selftest loop-slack lock-path vt-mix clock-report scan-shift reset-x worst-paths scan-enable

# the project's own measurements on the final layout; a variant is measured
# with MEASURE_RESULTS set to its results folder
MEASURE = build/measure
MEASURE_RESULTS = build/flow/results/asap7/bcdr/base
MEASURE_DB = $(MEASURE_RESULTS)/6_final.odb
MEASURE_NETLIST = $(MEASURE_RESULTS)/6_final.v
MEASURE_SPEF =
MEASURE_PARASITICS =
MEASURE_CASE_SDC =
MEASURE_RTL =
MEASURE_SETTINGS = $(FLOW_WORK)/settings.tcl
MEASURE_THREADS = 4
MEASURE_CORNERS = slow fast

# limits
# The SLVT share (25% of cells) and the loop slack (not negative) stand in
# their scripts. Scan, tree and repair cells may grow the 54% starting
# utilization to 65% at most. The SRAM clock pins arrive about 40 ps ahead of
# the register mean, read as 30 to 50 ps at the slow corner where the tree
# step places them, and since every delay shrinks at the fast corner only a
# lead is asked for there.
MEASURE_UTILIZATION_MAX = 65
MEASURE_SRAM_LEAD_slow = 30 50
MEASURE_SRAM_LEAD_fast = 0 50

# The parasitics are extracted from the routed wires unless MEASURE_SPEF names
# a file, or MEASURE_PARASITICS=placement asks for the placement estimate.
MEASURE_OPENROAD = FLOW_SETTINGS=$(abspath $(MEASURE_SETTINGS)) SPEF=$(MEASURE_SPEF) PARASITICS=$(MEASURE_PARASITICS) \
  openroad -no_splash -exit -threads $(MEASURE_THREADS)

# Each step prints its figure lines and fails unless the script exits 0 and
# its log ends in a PASS verdict, so a crash or a missing report fails too.
measure: loop-slack vt-mix clock-report scan-shift reset-x worst-paths scan-enable

loop-slack: $(MEASURE_SETTINGS)
	@mkdir -p $(MEASURE)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  log=$(MEASURE)/loop_slack_$$corner.log; \
	  TIMING_CORNER=$$corner DATABASE=$(MEASURE_DB) CASE_SDC=$(MEASURE_CASE_SDC) $(MEASURE_OPENROAD) flow/loop_slack.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(endpoints|  from|loop slack)' $$log; \
	  tail -n 1 $$log | grep -q '^loop slack .*: PASS$$' || { echo "loop slack $$corner: FAIL, see $$log"; status=1; }; \
	done; \
	exit $$status

# setup and hold from the lock counter to the report's lock register, the
# path that the lock qualification ECO changes
lock-path: $(MEASURE_SETTINGS)
	@mkdir -p $(MEASURE)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  log=$(MEASURE)/lock_path_$$corner.log; \
	  TIMING_CORNER=$$corner DATABASE=$(MEASURE_DB) $(MEASURE_OPENROAD) flow/lock_path.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(setup|hold|lock path)' $$log; \
	  tail -n 1 $$log | grep -q '^lock path .*: PASS$$' || { echo "lock path $$corner: FAIL, see $$log"; status=1; }; \
	done; \
	exit $$status

# spare groups on the final layout, against the list made with them
MEASURE_SPARE_LIST = $(FLOW_RESULTS)/spares.txt

spares:
	@mkdir -p $(MEASURE)
	@log=$(MEASURE)/spares.log; \
	openroad -no_splash -python flow/spare_check.py $(MEASURE_DB) $(MEASURE_SPARE_LIST) > $$log 2>&1; status=$$?; \
	grep -E '^(groups|group |g[0-9]|distance|flop|spare|a site|no logic)' $$log; \
	tail -n 1 $$log | grep -q '^spares: .*: PASS$$' && test $$status -eq 0 || { echo "spares: FAIL, see $$log"; exit 1; }

spares-selftest:
	@rm -rf $(SELFTEST)/spares
	@mkdir -p $(SELFTEST)/spares
	@for damage in loaded removed; do \
	  openroad -no_splash -python tests/cases/spares/damage.py $$damage $(MEASURE_DB) $(SELFTEST)/spares/$$damage.odb \
	    > $(SELFTEST)/spares/$$damage.log 2>&1 || { echo "selftest spares: FAIL, no damaged copy, see $(SELFTEST)/spares/$$damage.log"; exit 1; }; \
	done
	@$(call expect_failure,$(SELFTEST_MAKE) spares MEASURE=$(SELFTEST)/spares/loaded MEASURE_DB=$(SELFTEST)/spares/loaded.odb,\
	  $(SELFTEST)/spares/loaded.out,spares with an output in use,^spare_g00_nand2_1/Y drives spare_g00_inv_1/A$$)
	@$(call expect_failure,$(SELFTEST_MAKE) spares MEASURE=$(SELFTEST)/spares/removed MEASURE_DB=$(SELFTEST)/spares/removed.odb,\
	  $(SELFTEST)/spares/removed.out,spares with a group removed,^group g05 was removed$$)
	@rm -f $(SELFTEST)/spares/*.odb

vt-mix:
	@mkdir -p $(MEASURE)
	@log=$(MEASURE)/vt_mix.log; \
	openroad -no_splash -python flow/vt_mix.py $(MEASURE_DB) > $$log 2>&1; status=$$?; \
	grep '^vt mix' $$log; \
	tail -n 1 $$log | grep -q '^vt mix: .*: PASS$$' && test $$status -eq 0 || { echo "vt mix: FAIL, see $$log"; exit 1; }

clock-report: $(MEASURE_SETTINGS)
	@mkdir -p $(MEASURE)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  log=$(MEASURE)/clock_report_$$corner.log; \
	  case $$corner in slow) lead='$(MEASURE_SRAM_LEAD_slow)';; *) lead='$(MEASURE_SRAM_LEAD_fast)';; esac; \
	  TIMING_CORNER=$$corner DATABASE=$(MEASURE_DB) UTILIZATION_LIMIT=$(MEASURE_UTILIZATION_MAX) SRAM_LEAD="$$lead" \
	    $(MEASURE_OPENROAD) flow/clock_report.tcl > $$log 2>&1 || status=1; \
	  echo "$$corner corner:"; \
	  grep -E '^(utilization|clk|ring_clk|port registers|SRAM|clock report)' $$log; \
	  tail -n 1 $$log | grep -q '^clock report .*: PASS$$' || { echo "clock report $$corner: FAIL, see $$log"; status=1; }; \
	done; \
	exit $$status

# the five worst setup and hold paths of each mode and corner, and the worst
# through an SRAM, each with what limits it
MEASURE_MODES = func shift

worst-paths: $(MEASURE_SETTINGS)
	@mkdir -p $(MEASURE)
	@status=0; \
	for mode in $(MEASURE_MODES); do \
	  for corner in $(MEASURE_CORNERS); do \
	    log=$(MEASURE)/worst_paths_$${mode}_$$corner.log; \
	    TIMING_CORNER=$$corner MODE=$$mode DATABASE=$(MEASURE_DB) $(MEASURE_OPENROAD) flow/worst_paths.tcl > $$log 2>&1 || status=1; \
	    echo "$$mode mode, $$corner corner:"; \
	    grep -E '^(setup|hold|worst paths) ' $$log; \
	    tail -n 1 $$log | grep -q "^worst paths $$mode $$corner: .*: PASS$$" || { echo "worst paths $$mode $$corner: FAIL, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# scan_en arrival, slew and the tester's hold-off, which neither mode times
scan-enable: $(MEASURE_SETTINGS)
	@mkdir -p $(MEASURE)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  log=$(MEASURE)/scan_enable_$$corner.log; \
	  TIMING_CORNER=$$corner DATABASE=$(MEASURE_DB) $(MEASURE_OPENROAD) flow/scan_enable.tcl > $$log 2>&1 || status=1; \
	  grep -E "^($$corner|scan enable)" $$log; \
	  tail -n 1 $$log | grep -q "^scan enable $$corner: PASS$$" || { echo "scan enable $$corner: FAIL, see $$log"; status=1; }; \
	done; \
	exit $$status

scan-shift:
	@mkdir -p $(MEASURE)
	@log=$(MEASURE)/scan_shift.log; \
	python3 tests/scan_shift/run.py $(MEASURE_NETLIST) --build $(MEASURE)/scan_shift > $$log 2>&1; status=$$?; \
	grep -E '^(chain|scan shift)' $$log; \
	tail -n 1 $$log | grep -q '^scan shift: .*: PASS$$' && test $$status -eq 0 || { echo "scan shift: FAIL, see $$log"; exit 1; }

reset-x:
	@mkdir -p $(MEASURE)
	@log=$(MEASURE)/reset_x.log; \
	python3 tests/reset_x/run.py $(if $(MEASURE_RTL),--rtl $(MEASURE_RTL)) --build $(MEASURE)/reset_x > $$log 2>&1; status=$$?; \
	grep -E '^(unknown|reset x)' $$log; \
	tail -n 1 $$log | grep -q '^reset x: .*: PASS$$' && test $$status -eq 0 || { echo "reset x: FAIL, see $$log"; exit 1; }

# Each measurement runs once on a faulty input made from the placed database
# and must fail there with the reason given. The placement estimate stands in
# for extraction in the loop slack, since the placed database holds no wires.
SELFTEST = $(MEASURE)/selftest
SELFTEST_DB = $(MEASURE_RESULTS)/3_3_place_gp.odb
SELFTEST_MAKE = $(MAKE) --no-print-directory MEASURE_SETTINGS=$(MEASURE_SETTINGS)

# the run must fail, and its output must hold the expected reason
expect_failure = if $(1) > $(2) 2>&1; then echo "selftest $(3): FAIL, the run passed, see $(2)"; exit 1; fi; \
  grep -Eq '$(4)' $(2) || { echo "selftest $(3): FAIL, no line of $(2) matches '$(4)'"; exit 1; }; \
  echo "selftest $(3): fails as expected, $$(grep -E '$(4)' $(2) | head -n 1)"

measure-selftest: $(MEASURE_SETTINGS)
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)

	@python3 tests/cases/measure/bad_inputs.py sdc $(SELFTEST)/short_period.sdc
	@$(call expect_failure,$(SELFTEST_MAKE) loop-slack MEASURE=$(SELFTEST) MEASURE_CORNERS=slow MEASURE_DB=$(SELFTEST_DB) \
	  MEASURE_PARASITICS=placement MEASURE_CASE_SDC=$(SELFTEST)/short_period.sdc,\
	  $(SELFTEST)/loop_slack.out,loop slack,^loop slack slow: setup -[0-9.]+ ps .*: FAIL$$)

	@openroad -no_splash -python tests/cases/measure/slvt_swap.py $(SELFTEST_DB) $(SELFTEST)/slvt.odb
	@$(call expect_failure,$(SELFTEST_MAKE) vt-mix MEASURE=$(SELFTEST) MEASURE_DB=$(SELFTEST)/slvt.odb,\
	  $(SELFTEST)/vt_mix.out,vt mix,^vt mix: SLVT .*: FAIL$$)
	@rm -f $(SELFTEST)/slvt.odb

	@$(call expect_failure,$(SELFTEST_MAKE) clock-report MEASURE=$(SELFTEST) MEASURE_CORNERS=slow MEASURE_DB=$(SELFTEST_DB) \
	  MEASURE_UTILIZATION_MAX=40,\
	  $(SELFTEST)/clock_report.out,clock report,^clock report slow: FAIL. utilization [0-9.]+% over 40%. clk drives .* so no clock tree is built$$)

	@DATABASE=$(SELFTEST_DB) NETLIST=$(SELFTEST)/placed.v openroad -no_splash -exit tests/scan_shift/write_netlist.tcl \
	  > $(SELFTEST)/placed_netlist.log 2>&1 || { cat $(SELFTEST)/placed_netlist.log; exit 1; }
	@python3 tests/cases/measure/bad_inputs.py netlists $(SELFTEST) --netlist $(SELFTEST)/placed.v
	@$(call expect_failure,$(SELFTEST_MAKE) scan-shift MEASURE=$(SELFTEST)/enable_cut \
	  MEASURE_NETLIST=$(SELFTEST)/scan_enable_cut.v,\
	  $(SELFTEST)/scan_enable_cut.out,scan shift with a scan enable cut,^chain [0-8]: .* FAIL. output follows)
	@$(call expect_failure,$(SELFTEST_MAKE) scan-shift MEASURE=$(SELFTEST)/link_swapped \
	  MEASURE_NETLIST=$(SELFTEST)/link_swapped.v,\
	  $(SELFTEST)/link_swapped.out,scan shift with two links swapped,^scan shift: FAIL. 1 scan flops on no chain)
	@$(call expect_failure,$(SELFTEST_MAKE) scan-shift MEASURE=$(SELFTEST)/clock_crossed \
	  MEASURE_NETLIST=$(SELFTEST)/clock_crossed.v,\
	  $(SELFTEST)/clock_crossed.out,scan shift with a chain across clocks,^scan shift: FAIL. chain [0-7] flop .* is clocked from ring_clk. not clk$$)
	@rm -f $(SELFTEST)/*.v

	@python3 tests/cases/measure/bad_inputs.py rtl $(SELFTEST)/rtl
	@$(call expect_failure,python3 tests/reset_x/run.py --rtl $(SELFTEST)/rtl --build $(SELFTEST)/reset_x,\
	  $(SELFTEST)/reset_x.out,reset x,^unknown rpt_valid)

	@echo "measure selftest: every measurement fails on its faulty input: PASS"

# On a routed database the loop slack must refuse a net that extraction left
# without parasitics. This needs the final layout, so it runs in make signoff.
measure-selftest-routed: $(MEASURE_SETTINGS)
	@rm -rf $(SELFTEST)/routed
	@mkdir -p $(SELFTEST)/routed
	@openroad -no_splash -python tests/cases/measure/wire_removed.py $(MEASURE_DB) $(SELFTEST)/routed/wire_removed.odb
	@$(call expect_failure,$(SELFTEST_MAKE) loop-slack MEASURE=$(SELFTEST)/routed MEASURE_CORNERS=slow \
	  MEASURE_DB=$(SELFTEST)/routed/wire_removed.odb,\
	  $(SELFTEST)/routed/loop_slack.out,loop slack on a net without wires,^loop slack slow: FAIL. [0-9]+ drivers without extracted parasitics$$)
	@$(call expect_failure,$(SELFTEST_MAKE) worst-paths MEASURE=$(SELFTEST)/routed MEASURE_CORNERS=slow MEASURE_MODES=func \
	  MEASURE_DB=$(SELFTEST)/routed/wire_removed.odb,\
	  $(SELFTEST)/routed/worst_paths.out,worst paths on a net without wires,^worst paths func slow: FAIL. [0-9]+ drivers without extracted parasitics$$)
	@$(call expect_failure,$(SELFTEST_MAKE) lock-path MEASURE=$(SELFTEST)/routed MEASURE_CORNERS=slow \
	  MEASURE_DB=$(SELFTEST)/routed/wire_removed.odb,\
	  $(SELFTEST)/routed/lock_path.out,lock path on a net without wires,^lock path slow: FAIL. [0-9]+ drivers without extracted parasitics$$)
	@rm -f $(SELFTEST)/routed/wire_removed.odb
	@openroad -no_splash -python tests/cases/measure/scan_enable_cut.py $(MEASURE_DB) $(SELFTEST)/routed/scan_enable_cut.odb
	@$(call expect_failure,$(SELFTEST_MAKE) scan-enable MEASURE=$(SELFTEST)/routed MEASURE_CORNERS=slow \
	  MEASURE_DB=$(SELFTEST)/routed/scan_enable_cut.odb,\
	  $(SELFTEST)/routed/scan_enable.out,scan enable with one SE pin cut,^scan enable slow: FAIL. 1 SE pins not driven from scan_en)
	@rm -f $(SELFTEST)/routed/scan_enable_cut.odb
	@rm -f $(SELFTEST)/routed/wire_removed.odb
	@echo "measure selftest on the routed layout: PASS"
