# ============================================================================
# Makefile   Griffin-XAE build, flow and sign-off targets
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
NUM_THREADS  ?= 4
SIGNOFF_CFG  := signoff/griffin_xae.toml
SIGNOFF_ARGS ?=

export BUILD NUM_THREADS

.PHONY: all test model ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

test:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff/test

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/equiv.mk

# ----------------------------------------------------------------------------
# Own checks of targets that signoff does not measure
# ----------------------------------------------------------------------------

CHECK_DB   ?= $(BUILD)/flow/final.odb
CHECK_SPEF ?= $(BUILD)/flow/final.spef
MODES    := func shift capture
CORNERS  := slow fast

.PHONY: check-clocks check-clocks-bad check-vt check-vt-bad

# Skew and insertion of every clock in every mode and corner
check-clocks:
	@misses=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode CORNER=$$corner CLOCK_DB=$(CHECK_DB) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) openroad -no_init -no_splash -exit \
	    scripts/clock_report.tcl > $(BUILD)/flow/logs/clocks_$${mode}_$${corner}.log 2>&1 || misses=$$((misses + 1)); \
	  grep -E '^(pass|FAIL)' $(BUILD)/flow/logs/clocks_$${mode}_$${corner}.log || misses=$$((misses + 1)); \
	done; done; echo "check-clocks: $$misses misses"; [ $$misses -eq 0 ]

# The same check must fail on the placed database, which has no clock tree.
check-clocks-bad:
	! $(MAKE) --no-print-directory check-clocks CHECK_DB=$(BUILD)/flow/5_place.odb CHECK_SPEF= MODES=func CORNERS=slow

# SLVT share, and the same check on a copy with a third of the cells on SLVT
check-vt:
	VT_DB=$(CHECK_DB) openroad -no_init -no_splash -exit scripts/vt_share.tcl 2>&1 | grep -E '^(pass|FAIL)'; \
	  exit $${PIPESTATUS[0]}

check-vt-bad:
	SOURCE_DB=$(BUILD)/flow/5_place.odb TARGET_DB=$(BUILD)/flow/bad/slvt.odb \
	  openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl > $(BUILD)/flow/logs/slvt_swap.log 2>&1
	! $(MAKE) --no-print-directory check-vt CHECK_DB=$(BUILD)/flow/bad/slvt.odb

# Spare cell count, mix, supplies and reach, and the same check on a copy
# without the clusters around the merge pipeline and with one supply open
.PHONY: check-spares check-spares-bad

check-spares:
	SPARES_DB=$(CHECK_DB) openroad -no_init -no_splash -exit scripts/check_spares.tcl 2>&1 | grep -E '^(info|pass|FAIL)'; \
	  exit $${PIPESTATUS[0]}

check-spares-bad:
	@mkdir -p $(BUILD)/flow/bad $(BUILD)/flow/logs
	SOURCE_DB=$(CHECK_DB) TARGET_DB=$(BUILD)/flow/bad/spares_hole.odb \
	  openroad -no_init -no_splash -exit tests/cases/spares_hole.tcl > $(BUILD)/flow/logs/spares_hole.log 2>&1
	! $(MAKE) --no-print-directory check-spares CHECK_DB=$(BUILD)/flow/bad/spares_hole.odb > $(BUILD)/flow/logs/check_spares_bad.log
	grep '^FAIL' $(BUILD)/flow/logs/check_spares_bad.log
	grep -q '^FAIL farthest_register' $(BUILD)/flow/logs/check_spares_bad.log
	grep -q '^FAIL open_supply_pins' $(BUILD)/flow/logs/check_spares_bad.log

# Hand-off Liberty port arcs against the port budgets of the written SDC
PORT_CASES := tests/cases/port_arcs

.PHONY: check-ports check-ports-bad

check-ports:
	python3 scripts/port_arcs.py $(VIEWS_DIR)

# Hand-written models with a setup miss, a hold miss and a budgeted port
# without an arc, then one with a garbled hold value.
check-ports-bad:
	@mkdir -p $(BUILD)/ports
	! python3 scripts/port_arcs.py --slow $(PORT_CASES)/bad_slow.lib --fast $(PORT_CASES)/bad_fast.lib \
	  --sdc $(PORT_CASES)/bad_func.sdc --slow-arrivals $(PORT_CASES)/bad_slow.arrivals \
	  --fast-arrivals $(PORT_CASES)/bad_fast.arrivals > $(BUILD)/ports/bad.log
	grep -q '^FAIL cmd_valid setup margin' $(BUILD)/ports/bad.log
	grep -q '^FAIL cmd_ready hold margin' $(BUILD)/ports/bad.log
	grep -q '^FAIL cmd_cpl_ready: 0 setup_rising arcs' $(BUILD)/ports/bad.log
	! python3 scripts/port_arcs.py --slow $(PORT_CASES)/bad_slow.lib --fast $(PORT_CASES)/unreadable_fast.lib \
	  --sdc $(PORT_CASES)/bad_func.sdc --slow-arrivals $(PORT_CASES)/bad_slow.arrivals \
	  --fast-arrivals $(PORT_CASES)/bad_fast.arrivals > $(BUILD)/ports/unreadable.log
	grep -q '^FAIL .*not a number list' $(BUILD)/ports/unreadable.log

# Each hand-off view read once: the LEF and Liberty in OpenROAD, the GDS in
# KLayout
PYTHON_EXE ?= python3

.PHONY: open-views open-views-bad

open-views:
	@mkdir -p $(BUILD)/flow/logs
	VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) scripts/open_views.tcl > $(BUILD)/flow/logs/open_views.log 2>&1; \
	  status=$$?; grep -E '^(lef|liberty) ' $(BUILD)/flow/logs/open_views.log; exit $$status
	$(PYTHON_EXE) scripts/open_gds.py $(VIEWS_DIR)/griffin_xae.gds griffin_xae

# The abstract renamed, so that no block griffin_xae is found
open-views-bad:
	@mkdir -p $(BUILD)/bad_views
	sed -e 's/^MACRO griffin_xae$$/MACRO griffin_xae_renamed/' -e 's/^END griffin_xae$$/END griffin_xae_renamed/' $(VIEWS_DIR)/griffin_xae.lef > $(BUILD)/bad_views/griffin_xae.lef
	cp $(VIEWS_DIR)/griffin_xae_slow.lib $(VIEWS_DIR)/griffin_xae_fast.lib $(VIEWS_DIR)/griffin_xae.gds $(BUILD)/bad_views/
	! $(MAKE) --no-print-directory open-views VIEWS_DIR=$(BUILD)/bad_views

# ----------------------------------------------------------------------------
# Release 1.0 floorplan, the start of the frozen check
# ----------------------------------------------------------------------------

# Release 1.1 must keep the ports, pins and outline of release 1.0, so the
# sign-off compares its layout with release 1.0's floorplan, built here from
# that release's commit.
RELEASE_1_0   := 9d6d2a9
RELEASE_BUILD := $(abspath $(BUILD))/release-1.0

.PHONY: release-1.0-floorplan

release-1.0-floorplan: $(RELEASE_BUILD)/flow/3_floorplan.odb

$(RELEASE_BUILD)/flow/3_floorplan.odb:
	rm -rf $(RELEASE_BUILD) && mkdir -p $(RELEASE_BUILD)/source
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_BUILD)/source
	$(MAKE) --no-print-directory -C $(RELEASE_BUILD)/source floorplan BUILD=$(RELEASE_BUILD) NUM_THREADS=$(NUM_THREADS)

# ----------------------------------------------------------------------------
# Whole sign-off, from a clean checkout to GDS
# ----------------------------------------------------------------------------

OWN_CHECKS := check-clocks check-vt check-x check-occ check-scan check-ports check-spares

signoff: finish views release-1.0-floorplan
	@misses=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(BUILD)/flow/final.odb CHECK_SPEF=$(BUILD)/flow/final.spef \
	    CHECK_NETLIST=$(BUILD)/flow/final.v || misses=$$((misses + 1)); done; \
	signoff run $(SIGNOFF_CFG) -j $(NUM_THREADS) $(SIGNOFF_ARGS) || misses=$$((misses + 1)); \
	$(MAKE) --no-print-directory signoff-mbist || misses=$$((misses + 1)); \
	echo "make signoff: $$misses of the own checks and the sign-off runs failed"; [ $$misses -eq 0 ]

# Power and static drop of the memory test over the three windows that its
# run prints, side by side
MBIST_CFG     := signoff/griffin_xae_mbist.toml
MBIST_WINDOWS := mbist mbist_bank mbist_restore

.PHONY: signoff-mbist

signoff-mbist:
	@mkdir -p $(BUILD)/signoff; pids=(); for window in $(MBIST_WINDOWS); do \
	  signoff run $(MBIST_CFG) --only power,ir -D flow=$(BUILD)/flow -D from=$${window}_start_ns -D to=$${window}_end_ns \
	    --out $(BUILD)/signoff/$$window > $(BUILD)/signoff/$$window.log 2>&1 & pids+=($$!); done; \
	misses=0; for pid in $${pids[@]}; do wait $$pid || misses=$$((misses + 1)); done; \
	for window in $(MBIST_WINDOWS); do grep -E '^(PASS|FAIL|SIGNOFF)' $(BUILD)/signoff/$$window.log | sed "s/^/$$window: /"; done; \
	echo "signoff-mbist: $$misses of $(words $(MBIST_WINDOWS)) windows failed"; [ $$misses -eq 0 ]

clean:
	rm -rf $(BUILD)/*

include flow/checks.mk
include flow/metal_eco.mk
