.PHONY: synth floorplan place cts route eco final signoff handoff model-check model-check-selftest lef-check lef-check-selftest ci-place check-floorplan clean-flow picture picture-final picture-spares power-sources spare-mix ci ci-netlist-cases FORCE

# implementation flow through global placement

# thread count and seeds are pinned so that a rerun gives the same database
NUM_CORES = 8

# The math library picks its exp, log and pow by the processor's features, and
# their last bit differs for about one input in 1,400. Placement and global
# routing did not change with that choice, and the later stages were not tried
# under it, so every tool runs with the plain variants on every host.
export GLIBC_TUNABLES = glibc.cpu.hwcaps=-AVX2,-FMA
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bcdr/base
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/bcdr/base
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# the platform's list is replaced on the command line, or it would drop
# DFFHQx4 (no scan twin) and the RVT cells kept only as the SDC's port driver
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
SYNTH_DONT_USE = $(DONT_USE) SDF* *_ASAP7_75t_SL

# the platform appends decap cells to FILL_CELLS, and decaps placed after
# routing break M1 spacing, so the list is replaced on the command line. The
# filler takes on its neighbour's Vt implant, so both flavours are listed.
FILL = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  FILL_CELLS='$(FILL)'

RTL_FILES = $(wildcard rtl/*.sv)
FLOORPLAN_SCRIPTS = flow/dont_use.tcl flow/south_band.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl

# a stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder redoes nothing
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc flow/config.mk
PLACE_INPUTS = flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl

$(FLOW_WORK)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(FLOW_WORK)/synth.inputs: INPUTS = $(SYNTH_INPUTS)
$(FLOW_WORK)/floorplan.inputs: INPUTS = $(FLOORPLAN_SCRIPTS)
$(FLOW_WORK)/place.inputs: INPUTS = $(PLACE_INPUTS)

FORCE:

synth: $(FLOW_WORK)/synth.stamp
floorplan: $(FLOW_WORK)/floorplan.stamp
place: $(FLOW_WORK)/place.stamp

$(FLOW_WORK)/synth.stamp: $(FLOW_WORK)/synth.inputs
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	touch $@

# the stamps decide what is stale, and the ORFS steps run unconditionally, so
# that a later stage never resynthesizes with the later dont-use list
$(FLOW_WORK)/floorplan.stamp: $(FLOW_WORK)/synth.stamp $(FLOW_WORK)/floorplan.inputs
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	touch $@

$(FLOW_WORK)/place.stamp: $(FLOW_WORK)/floorplan.stamp $(FLOW_WORK)/place.inputs
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_place
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# back end: detailed placement and clock tree, routing, fill and GDS, and the ECO

# The ECO repairs the routed database on its own parasitics and writes it
# into a flow variant of its own, where fill, the final report and the GDS
# follow, so the routed base stays as the router left it. The variant's final
# database is the one that sign-off reads.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/bcdr/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/bcdr/eco
ORFS_ECO = $(ORFS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco

CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl
ROUTE_INPUTS = flow/config.mk
ECO_CLOCK_INPUTS = flow/eco.tcl flow/clock_moves.tcl constraints/func.sdc
ECO_INPUTS = flow/eco_timing.tcl flow/clock_moves.tcl constraints/func.sdc

$(FLOW_WORK)/cts.inputs: INPUTS = $(CTS_INPUTS)
$(FLOW_WORK)/route.inputs: INPUTS = $(ROUTE_INPUTS)
$(FLOW_WORK)/eco_clock.inputs: INPUTS = $(ECO_CLOCK_INPUTS)
$(FLOW_WORK)/eco.inputs: INPUTS = $(ECO_INPUTS)

cts: $(FLOW_WORK)/cts.stamp
route: $(FLOW_WORK)/route.stamp
final: $(FLOW_WORK)/eco.stamp
eco: $(FLOW_WORK)/eco.stamp

$(FLOW_WORK)/cts.stamp: $(FLOW_WORK)/place.stamp $(FLOW_WORK)/cts.inputs
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_cts
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-4_1_cts do-4_cts
	touch $@

$(FLOW_WORK)/route.stamp: $(FLOW_WORK)/cts.stamp $(FLOW_WORK)/route.inputs
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_route
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt do-5_2_route
	touch $@

# Two rounds, each on the extracted parasitics of the routing before it:
# clock buffers first, then the last setup and hold misses. openroad's
# output goes through tee, so the written database is the test.
$(FLOW_WORK)/eco_clock.stamp: $(FLOW_WORK)/route.stamp $(FLOW_WORK)/eco_clock.inputs
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/bcdr/eco
	$(ORFS_ECO) ROUTED_ODB=$(FLOW_RESULTS)/5_2_route.odb RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco run
	test -f $(ECO_RESULTS)/5_2_eco_clock.odb
	touch $@

$(FLOW_WORK)/eco.stamp: $(FLOW_WORK)/eco_clock.stamp $(FLOW_WORK)/eco.inputs
	rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_3_* $(ECO_RESULTS)/5_route* $(ECO_RESULTS)/6_*
	$(ORFS_ECO) ROUTED_ODB=$(ECO_RESULTS)/5_2_eco_clock.odb RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_timing run
	test -f $(ECO_RESULTS)/5_2_route.odb
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO) do-gds
	touch $@

# A whole sign-off from nothing: every stage is built again, then the command
# and the project's own scripts run on the final layout. Each runs whatever
# the others give, and a failure of any fails the target.
SIGNOFF_OUT = $(CURDIR)/build/signoff/full
FINAL_RESULTS = $(ECO_RESULTS)
SIGNOFF_ARGS =

# SIGNOFF_CLEAN= keeps the stages whose inputs are unchanged, to resume a build
SIGNOFF_CLEAN = clean-flow

signoff:
	$(if $(SIGNOFF_CLEAN),$(MAKE) $(SIGNOFF_CLEAN))
	$(MAKE) final $(FLOW_WORK)/settings.tcl
	@status=0; \
	$(MAKE) stage-hashes || status=1; \
	signoff run signoff/bcdr.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k measure lock-path spares MEASURE_RESULTS=$(FINAL_RESULTS) || status=1; \
	$(MAKE) measure-selftest-routed spares-selftest MEASURE_RESULTS=$(FINAL_RESULTS) || status=1; \
	$(MAKE) netlist-cases NETLIST=$(FLOW_RESULTS)/1_2_yosys.v || status=1; \
	$(MAKE) netlist-cases NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) netlist-cases-selftest NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) model-check || status=1; \
	$(MAKE) lef-check || status=1; \
	exit $$status

# hand-off views of the final layout: GDS, netlist, abstract LEF, SDC and
# SPEF, and max and min Liberty at SS and FF for each mode, each corner and
# mode in a session of its own
HANDOFF = build/handoff
HANDOFF_RESULTS = $(FINAL_RESULTS)
HANDOFF_SETTINGS = $(FLOW_WORK)/settings.tcl
HANDOFF_THREADS = 2
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_OPENROAD = FLOW_SETTINGS=$(abspath $(HANDOFF_SETTINGS)) DATABASE=$(abspath $(HANDOFF_RESULTS))/6_final.odb \
  openroad -no_splash -exit -threads $(HANDOFF_THREADS)

handoff: $(HANDOFF_SETTINGS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/bcdr.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/bcdr.v
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF)/handoff_$${mode}_$$corner.log; \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF)) $(HANDOFF_OPENROAD) flow/handoff.tcl > $$log 2>&1; \
	    tail -n 1 $$log | grep "^handoff $$mode $$corner: PASS$$" || { echo "handoff $$mode $$corner: FAIL, see $$log"; exit 1; }; \
	  done; \
	done
	ls -l $(HANDOFF)

# Each max and min model pair runs inside an empty top against the flat
# block at its own corner and mode, on the hand-off SPEF. A group passes when
# its setup slack, hold slack and latest clock-to-output agree within
# MODEL_CHECK_LIMIT.
MODEL_CHECK = build/model_check
MODEL_CHECK_LIMIT = 3
MODEL_CHECK_LIBRARIES = $(HANDOFF)
MODEL_CHECK_MODES = $(HANDOFF_MODES)
MODEL_CHECK_CORNERS = $(HANDOFF_CORNERS)

model-check: $(HANDOFF_SETTINGS)
	@mkdir -p $(MODEL_CHECK)
	@status=0; passed=0; count=0; \
	for mode in $(MODEL_CHECK_MODES); do \
	  for corner in $(MODEL_CHECK_CORNERS); do \
	    count=$$((count + 1)); \
	    flat=$(MODEL_CHECK)/flat_$${mode}_$$corner.log; \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner MODEL_CHECK_DIR=$(abspath $(MODEL_CHECK)) SPEF=$(abspath $(HANDOFF))/bcdr.spef \
	      $(HANDOFF_OPENROAD) flow/model_check.tcl > $$flat 2>&1; \
	    tail -n 1 $$flat | grep -q "^model check $$mode $$corner: flat figures .*: PASS$$" || { echo "model check $$mode $$corner: FAIL, see $$flat"; status=1; continue; }; \
	    log=$(MODEL_CHECK)/model_$${mode}_$$corner.log; \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner MODEL_CHECK_DIR=$(abspath $(MODEL_CHECK)) MODEL_CHECK_LIMIT=$(MODEL_CHECK_LIMIT) \
	      MODEL=$(abspath $(MODEL_CHECK_LIBRARIES))/bcdr_$${mode}_$$corner.lib MODEL_MIN=$(abspath $(MODEL_CHECK_LIBRARIES))/bcdr_$${mode}_$${corner}_min.lib \
	      FLOW_SETTINGS=$(abspath $(HANDOFF_SETTINGS)) \
	      sta -no_splash -exit -threads $(HANDOFF_THREADS) flow/model_check.tcl > $$log 2>&1; \
	    grep -E "^$$mode " $$log; \
	    if tail -n 1 $$log | grep "^model check $$mode $$corner: .*: PASS$$"; then passed=$$((passed + 1)); \
	    else tail -n 1 $$log | grep "^model check $$mode $$corner: .*: FAIL$$" || echo "model check $$mode $$corner: FAIL, see $$log"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "model check: $$passed of $$count corners and modes within $(MODEL_CHECK_LIMIT) ps of the flat block: $$verdict"; \
	exit $$status

# The fast functional models are written once more from a session that
# loads both corners, which gives them the slow clock-to-output, and the
# check must fail on them.
MODEL_SELFTEST = $(MODEL_CHECK)/selftest

model-check-selftest: $(HANDOFF_SETTINGS)
	@rm -rf $(MODEL_SELFTEST)
	@mkdir -p $(MODEL_SELFTEST)
	@SPEF=$(abspath $(HANDOFF))/bcdr.spef MODEL=$(abspath $(MODEL_SELFTEST))/bcdr_func_fast.lib \
	  MODEL_MIN=$(abspath $(MODEL_SELFTEST))/bcdr_func_fast_min.lib \
	  $(HANDOFF_OPENROAD) tests/cases/handoff/both_corners.tcl > $(MODEL_SELFTEST)/both_corners.log 2>&1 \
	  || { echo "model check selftest: FAIL, no model, see $(MODEL_SELFTEST)/both_corners.log"; exit 1; }
	@$(call expect_failure,$(MAKE) --no-print-directory model-check MODEL_CHECK=$(MODEL_SELFTEST) \
	  MODEL_CHECK_LIBRARIES=$(MODEL_SELFTEST) MODEL_CHECK_MODES=func MODEL_CHECK_CORNERS=fast,\
	  $(MODEL_SELFTEST)/model_check.out,model check with both corners loaded,^func +fast +eq_symbol.* clock-to-output model [0-9.]+ flat [0-9.]+ diff [-+][0-9.]+ over)
	@grep '^model check' $(MODEL_SELFTEST)/model_check.out
	@echo "model check selftest: the check fails on the model with both corners loaded: PASS"

# pins on the floorplan's edges and layers, and the supply straps
# with LEF_REFERENCE set, the outline and pins must also equal that abstract's
LEF_REFERENCE =

lef-check:
	@mkdir -p $(HANDOFF)
	@log=$(HANDOFF)/lef_check.log; \
	python3 flow/lef_check.py $(HANDOFF)/bcdr.lef $(LEF_REFERENCE) > $$log 2>&1; status=$$?; \
	grep -E '^(size|pins?|order|supply|reference|lef check)' $$log; \
	tail -n 1 $$log | grep -q '^lef check: .*: PASS$$' && test $$status -eq 0 || { echo "lef check: FAIL, see $$log"; exit 1; }

LEF_SELFTEST = $(HANDOFF)/lef_selftest

lef-check-selftest:
	@rm -rf $(LEF_SELFTEST)
	@mkdir -p $(LEF_SELFTEST)
	@python3 tests/cases/handoff/moved_pin.py $(HANDOFF)/bcdr.lef $(LEF_SELFTEST)/bcdr.lef
	@$(call expect_failure,$(MAKE) --no-print-directory lef-check HANDOFF=$(LEF_SELFTEST),\
	  $(LEF_SELFTEST)/lef_check.out,lef check on a pin moved to another edge,^pin .* FAIL)
	@$(call expect_failure,$(MAKE) --no-print-directory lef-check LEF_REFERENCE=$(LEF_SELFTEST)/bcdr.lef,\
	  $(LEF_SELFTEST)/lef_reference.out,lef check against a reference with a pin moved,^reference: pin .* differs: FAIL$$)
	@echo "lef check selftest: PASS"

# the flow's own settings, for the checks below
$(FLOW_WORK)/settings.tcl: $(FLOW_WORK)/synth.inputs
	rm -f $(FLOW_OBJECTS)/vars.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' vars
	cp $(FLOW_OBJECTS)/vars.tcl $@

check-floorplan: $(FLOW_WORK)/place.stamp $(FLOW_WORK)/settings.tcl
	openroad -no_splash -python flow/check_floorplan.py $(PLACED_ODB) $(FLOW_WORK)/settings.tcl

# fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, then holds the SDC to its limits
ci-place: $(FLOW_WORK)/place.stamp $(FLOW_WORK)/settings.tcl
	for mode in func shift; do \
	  CHECK_MODE=$$mode PLACED_ODB=$(PLACED_ODB) FLOW_SETTINGS=$(FLOW_WORK)/settings.tcl \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/ci_checks.tcl || exit 1; \
	done
	openroad -no_splash -python flow/check_floorplan.py $(PLACED_ODB) $(FLOW_WORK)/settings.tcl
	signoff run signoff/bcdr.toml --early $(PLACED_ODB)

# the final layout with a box around each spare group
picture-spares: $(FLOW_WORK)/eco.stamp
	PICTURE_DB=$(ECO_RESULTS)/6_final.odb PICTURE_DEF=$(FLOW_WORK)/final.def \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/final.def $(FLOW_WORK)/spares.png 900 spares

# cell types in the fan-in cones of the control units' registers, from which
# the spare groups' mix is chosen
spare-mix: $(FLOW_WORK)/place.stamp
	openroad -no_splash -exit -python flow/spare_mix.py $(PLACED_ODB)

# feed points for the drop analysis, where the chip's M8 straps cross the M7 straps
power-sources: $(FLOW_WORK)/place.stamp
	openroad -no_splash -exit -python flow/power_sources.py $(PLACED_ODB)

clean-flow:
	rm -rf $(FLOW_WORK)

# placement and final layout pictures for the run records
picture: $(FLOW_WORK)/place.stamp
	PICTURE_DB=$(PLACED_ODB) PICTURE_DEF=$(FLOW_WORK)/placed.def \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed.png

picture-final: $(FLOW_WORK)/eco.stamp
	PICTURE_DB=$(ECO_RESULTS)/6_final.odb PICTURE_DEF=$(FLOW_WORK)/final.def \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/final.def $(FLOW_WORK)/final.png 900 routed

# everything that a landing runs
-include tests/tests.mk
-include flow/measure.mk
-include flow/stage_hash.mk
-include tests/netlist_cases/netlist_cases.mk

ci: cases-check bench reset-sim clock-gates clock-gates-selftest sync-latency ci-place measure-selftest ci-netlist-cases

# every bench case on the synthesized netlist that ci-place built
ci-netlist-cases: ci-place
	$(MAKE) --no-print-directory netlist-cases NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
