.PHONY: synth floorplan place ci-place check-floorplan clean-flow picture ci FORCE

# implementation flow through global placement

# thread count and seeds are pinned so that a rerun gives the same database
NUM_CORES = 8
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bcdr/base
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/bcdr/base
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# the platform's list is replaced on the command line, or it would drop
# DFFHQx4 (no scan twin) and the RVT cells kept only as the SDC's port driver
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
SYNTH_DONT_USE = $(DONT_USE) SDF* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

RTL_FILES = $(wildcard rtl/*.sv)
FLOORPLAN_SCRIPTS = flow/dont_use.tcl flow/south_band.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl

# a stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder redoes nothing
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc flow/config.mk
PLACE_INPUTS = flow/post_global_place.tcl flow/scan_stitch.tcl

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

clean-flow:
	rm -rf $(FLOW_WORK)

# placement picture for the run records
picture: $(FLOW_WORK)/place.stamp
	openroad -no_splash -exit -threads $(NUM_CORES) flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed.png

# everything that a landing runs
-include tests/tests.mk

ci: cases-check bench reset-sim ci-place
