# ============================================================================
# flow.mk   Flow stages from RTL to placed database
# ============================================================================

FLOW_DIR    := $(BUILD)/flow
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES   := $(wildcard constraints/*.sdc)
OPENROAD    := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

# A stage reruns when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds the inputs' hashes and is
# rewritten only when one of them differs.
define stamp
$(FLOW_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: synth scan floorplan pdn place FORCE

synth:     $(FLOW_DIR)/1_synth.v
scan:      $(FLOW_DIR)/2_scan.odb
floorplan: $(FLOW_DIR)/3_floorplan.odb
pdn:       $(FLOW_DIR)/4_pdn.odb
place:     $(FLOW_DIR)/5_place.odb

# ----------------------------------------------------------------------------
# Synthesis and scan replacement
# ----------------------------------------------------------------------------

# Empty takes the RTL's own value, which the testbench also sees. A value
# here is for trials only.
INFLIGHT_ENTRIES ?=
export INFLIGHT_ENTRIES

# The top parameter joins the stamp through a file that changes only with it.
$(FLOW_DIR)/1_synth.params: FORCE
	@mkdir -p $(FLOW_DIR)
	@echo "INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp,1_synth,$(RTL_FILES) design.json flow/settings.tcl flow/synth.tcl $(FLOW_DIR)/1_synth.params))
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1)

$(eval $(call stamp,2_scan,$(FLOW_DIR)/1_synth.v flow/settings.tcl flow/scan_replace.tcl))
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_scan.inputs
	$(OPENROAD) flow/scan_replace.tcl > $(FLOW_DIR)/logs/2_scan.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/2_scan.log; exit 1)

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(eval $(call stamp,3_floorplan,$(FLOW_DIR)/2_scan.odb flow/settings.tcl flow/floorplan.tcl $(SDC_FILES)))
$(FLOW_DIR)/3_floorplan.odb: $(FLOW_DIR)/3_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/3_floorplan.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/3_floorplan.log; exit 1)

$(eval $(call stamp,4_pdn,$(FLOW_DIR)/3_floorplan.odb flow/settings.tcl flow/pdn.tcl))
$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/logs/4_pdn.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/4_pdn.log; exit 1)

$(eval $(call stamp,5_1_global_place,$(FLOW_DIR)/4_pdn.odb flow/settings.tcl flow/global_place.tcl $(SDC_FILES)))
$(FLOW_DIR)/5_1_global_place.odb: $(FLOW_DIR)/5_1_global_place.inputs
	$(OPENROAD) flow/global_place.tcl > $(FLOW_DIR)/logs/5_1_global_place.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/5_1_global_place.log; rm -f $@; exit 1)
	@if grep -E 'STA-[0-9]+\].* not found' $(FLOW_DIR)/logs/5_1_global_place.log; then \
	  echo "a constraint matches nothing"; rm -f $@; exit 1; fi

$(eval $(call stamp,5_place,$(FLOW_DIR)/5_1_global_place.odb flow/settings.tcl flow/place.tcl flow/spares.tcl $(SDC_FILES)))
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.inputs
	$(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/5_place.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/5_place.log; exit 1)

# Placed timing, one session per mode
PLACE_MODES := func shift capture

$(foreach mode,$(PLACE_MODES),$(eval $(call stamp,5_timing_$(mode),$(FLOW_DIR)/5_place.odb flow/settings.tcl flow/place_timing.tcl $(SDC_FILES))))
$(FLOW_DIR)/reports/5_place_timing_%.rpt: $(FLOW_DIR)/5_timing_%.inputs
	MODE=$* $(OPENROAD) flow/place_timing.tcl > $(FLOW_DIR)/logs/5_place_timing_$*.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/5_place_timing_$*.log; exit 1)

.PHONY: global_place check_floorplan check_floorplan_bad

global_place: $(FLOW_DIR)/5_1_global_place.odb
place: $(foreach mode,$(PLACE_MODES),$(FLOW_DIR)/reports/5_place_timing_$(mode).rpt)

# Floorplan and scan targets, held on the globally placed database
check_floorplan: $(FLOW_DIR)/5_1_global_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log | grep -v '^\['; \
	  exit $${PIPESTATUS[0]}

# The same check on a copy with the westmost bank turned from FS to N must
# fail on that bank's orientation.
check_floorplan_bad: $(FLOW_DIR)/5_1_global_place.odb
	mkdir -p $(FLOW_DIR)/bad
	SOURCE_DB=$< TARGET_DB=$(FLOW_DIR)/bad/flipped_bank.odb $(OPENROAD) tests/cases/flipped_bank.tcl \
	  > $(FLOW_DIR)/logs/flipped_bank.log 2>&1
	if FLOORPLAN_DB=$(FLOW_DIR)/bad/flipped_bank.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a flipped bank"; exit 1; fi
	grep '^FAIL' $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -q '^FAIL bank_0_orient' $(FLOW_DIR)/logs/check_floorplan_bad.log

# ----------------------------------------------------------------------------
# Scan, clock tree, routing and finishing
# ----------------------------------------------------------------------------

.PHONY: stitch check_stitch cts route eco finish

stitch: $(FLOW_DIR)/5_2_stitch.odb
cts:    $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/reports/6_cts_timing.done
route:  $(FLOW_DIR)/7_2_drt.odb
eco:    $(FLOW_DIR)/7_3_eco.odb
finish: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final_timing.done

# Runs an OpenROAD stage script with its log, and stops on a failure
define run_stage
	$(2) $(OPENROAD) $(1) > $(FLOW_DIR)/logs/$(3).log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/$(3).log; rm -f $@; exit 1)
endef

$(eval $(call stamp,5_2_stitch,$(FLOW_DIR)/5_place.odb flow/settings.tcl flow/scan_stitch.tcl $(SDC_FILES)))
$(FLOW_DIR)/5_2_stitch.odb: $(FLOW_DIR)/5_2_stitch.inputs
	$(call run_stage,flow/scan_stitch.tcl,,5_2_stitch)

# Floorplan and scan targets on the stitched database
check_stitch: $(FLOW_DIR)/5_2_stitch.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/check_stitch.log | grep -v '^\['; exit $${PIPESTATUS[0]}

$(eval $(call stamp,6_1_cts,$(FLOW_DIR)/5_2_stitch.odb flow/settings.tcl flow/cts.tcl $(SDC_FILES)))
$(FLOW_DIR)/6_1_cts.odb: $(FLOW_DIR)/6_1_cts.inputs
	$(call run_stage,flow/cts.tcl,,6_1_cts)

# Post-tree repair, one mode a session: func, then shift, whose hold
# buffers can slow capture paths, then capture
$(eval $(call stamp,6_2_cts_func,$(FLOW_DIR)/6_1_cts.odb flow/settings.tcl flow/repair_timing.tcl $(SDC_FILES)))
$(FLOW_DIR)/6_2_cts_func.odb: $(FLOW_DIR)/6_2_cts_func.inputs
	$(call run_stage,flow/repair_timing.tcl,MODE=func SOURCE_DB=6_1_cts.odb TARGET_DB=6_2_cts_func.odb REPORT=6_2_cts_func.rpt,6_2_cts_func)

$(eval $(call stamp,6_3_cts_shift,$(FLOW_DIR)/6_2_cts_func.odb flow/settings.tcl flow/repair_timing.tcl $(SDC_FILES)))
$(FLOW_DIR)/6_3_cts_shift.odb: $(FLOW_DIR)/6_3_cts_shift.inputs
	$(call run_stage,flow/repair_timing.tcl,MODE=shift SOURCE_DB=6_2_cts_func.odb TARGET_DB=6_3_cts_shift.odb REPORT=6_3_cts_shift.rpt,6_3_cts_shift)

$(eval $(call stamp,6_cts,$(FLOW_DIR)/6_3_cts_shift.odb flow/settings.tcl flow/repair_timing.tcl $(SDC_FILES)))
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.inputs
	$(call run_stage,flow/repair_timing.tcl,MODE=capture SOURCE_DB=6_3_cts_shift.odb TARGET_DB=6_cts.odb REPORT=6_4_cts_capture.rpt,6_cts)

# Timing of every mode at every corner, one session each
TIMING_MODES   := func shift capture
TIMING_CORNERS := slow fast typical
CTS_TIMING     := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FLOW_DIR)/reports/6_cts_timing_$(mode)_$(corner).rpt))

$(FLOW_DIR)/reports/6_cts_timing_%.rpt: $(FLOW_DIR)/6_cts.odb flow/timing_report.tcl
	$(call run_stage,flow/timing_report.tcl,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SOURCE_DB=6_cts.odb REPORT=6_cts_timing_$*.rpt,6_cts_timing_$*)

$(FLOW_DIR)/reports/6_cts_timing.done: $(CTS_TIMING)
	grep -h -E '^(mode|corner|setup_wns|hold_wns|latency|clock_pin)' $^ > $@

$(eval $(call stamp,7_1_grt,$(FLOW_DIR)/6_cts.odb flow/settings.tcl flow/global_route.tcl $(SDC_FILES)))
$(FLOW_DIR)/7_1_grt.odb: $(FLOW_DIR)/7_1_grt.inputs
	$(call run_stage,flow/global_route.tcl,,7_1_grt)

$(eval $(call stamp,7_2_drt,$(FLOW_DIR)/7_1_grt.odb flow/settings.tcl flow/detail_route.tcl))
$(FLOW_DIR)/7_2_drt.odb: $(FLOW_DIR)/7_2_drt.inputs
	$(call run_stage,flow/detail_route.tcl,,7_2_drt)

# Timing ECO on the routed database: a clock step, then one mode a session
# in the order of the post-tree repair. Each session extracts its result
# for the next, and the clock step reads the routed database's parasitics.
$(eval $(call stamp,7_2_drt_spef,$(FLOW_DIR)/7_2_drt.odb flow/settings.tcl flow/eco_extract.tcl))
$(FLOW_DIR)/7_2_drt.spef: $(FLOW_DIR)/7_2_drt_spef.inputs
	$(call run_stage,flow/eco_extract.tcl,SOURCE_DB=7_2_drt.odb,7_2_drt_spef)

$(eval $(call stamp,7_3_eco_clock,$(FLOW_DIR)/7_2_drt.odb $(FLOW_DIR)/7_2_drt.spef flow/settings.tcl flow/eco.tcl $(SDC_FILES)))
$(FLOW_DIR)/7_3_eco_clock.odb: $(FLOW_DIR)/7_3_eco_clock.inputs
	$(call run_stage,flow/eco.tcl,MODE=func ECO_STEP=clock SOURCE_DB=7_2_drt.odb TARGET_DB=7_3_eco_clock.odb REPORT=7_3_eco_clock.rpt,7_3_eco_clock)

$(eval $(call stamp,7_3_eco_func,$(FLOW_DIR)/7_3_eco_clock.odb flow/settings.tcl flow/eco.tcl $(SDC_FILES)))
$(FLOW_DIR)/7_3_eco_func.odb: $(FLOW_DIR)/7_3_eco_func.inputs
	$(call run_stage,flow/eco.tcl,MODE=func SOURCE_DB=7_3_eco_clock.odb TARGET_DB=7_3_eco_func.odb REPORT=7_3_eco_func.rpt,7_3_eco_func)

$(eval $(call stamp,7_3_eco_shift,$(FLOW_DIR)/7_3_eco_func.odb flow/settings.tcl flow/eco.tcl $(SDC_FILES)))
$(FLOW_DIR)/7_3_eco_shift.odb: $(FLOW_DIR)/7_3_eco_shift.inputs
	$(call run_stage,flow/eco.tcl,MODE=shift SOURCE_DB=7_3_eco_func.odb TARGET_DB=7_3_eco_shift.odb REPORT=7_3_eco_shift.rpt,7_3_eco_shift)

$(eval $(call stamp,7_3_eco,$(FLOW_DIR)/7_3_eco_shift.odb flow/settings.tcl flow/eco.tcl $(SDC_FILES)))
$(FLOW_DIR)/7_3_eco.odb: $(FLOW_DIR)/7_3_eco.inputs
	$(call run_stage,flow/eco.tcl,MODE=capture SOURCE_DB=7_3_eco_shift.odb TARGET_DB=7_3_eco.odb REPORT=7_3_eco_capture.rpt,7_3_eco)

# Fill, database, DEF, netlist, parasitics and the GDS in one session, from
# the ECO's database. ECO=0 takes the routed one instead, for a trial.
ECO       ?= 1
FINISH_DB := $(if $(filter 1,$(ECO)),7_3_eco,7_2_drt)

$(eval $(call stamp,final,$(FLOW_DIR)/$(FINISH_DB).odb flow/settings.tcl flow/finish.tcl flow/gds.tcl))
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.inputs
	$(call run_stage,flow/finish.tcl,FINISH_DB=$(FINISH_DB),final)

FINAL_TIMING := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FLOW_DIR)/reports/final_timing_$(mode)_$(corner).rpt))

$(FLOW_DIR)/reports/final_timing_%.rpt: $(FLOW_DIR)/final.gds flow/timing_report.tcl
	$(call run_stage,flow/timing_report.tcl,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SOURCE_DB=final.odb SPEF=$(FLOW_DIR)/final.spef REPORT=final_timing_$*.rpt,final_timing_$*)

$(FLOW_DIR)/reports/final_timing.done: $(FINAL_TIMING)
	grep -h -E '^(mode|corner|setup_wns|hold_wns|latency|clock_pin)' $^ > $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_DB ?= $(FLOW_DIR)/5_place.odb

.PHONY: picture
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(FLOW_DIR)/reports/picture_boxes.txt \
	  $(OPENROAD) scripts/layout_dump.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	klayout -b -r scripts/layout_picture.py -rd boxes=$(FLOW_DIR)/reports/picture_boxes.txt \
	  -rd out=$(FLOW_DIR)/reports/layout.png -rd width=800 >> $(FLOW_DIR)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR  := $(BUILD)/views
VIEW_RUNS  := func_slow func_fast shift_slow capture_slow
VIEW_FILES := $(addprefix $(VIEWS_DIR)/griffin_xae.,gds v spef def)

.PHONY: views
views: $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/$(run).done) $(VIEW_FILES)

$(VIEWS_DIR)/%.done: $(FLOW_DIR)/final.gds flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,flow/views.tcl,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)),views_$*)
	touch $@

$(VIEWS_DIR)/griffin_xae.%: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.$* $@
