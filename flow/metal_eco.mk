# ============================================================================
# metal_eco.mk   Metal-only ECO on the routed release database
# ============================================================================

ECO_REQUEST ?=
ECO_NAME    := $(notdir $(patsubst %/,%,$(ECO_REQUEST)))
ECO_DIR     := $(abspath $(BUILD))/metal_eco/$(ECO_NAME)
ECO_SOURCE  := $(ECO_DIR)/source
ECO_FLOW    := $(ECO_DIR)/flow
ECO_PATCH   := $(abspath $(ECO_REQUEST))/change.patch
ECO_EDITS   := $(abspath $(ECO_REQUEST))/edits.txt
ECO_CONFIG  := signoff/griffin_xae_eco.toml

# The release's routed database, read and never written. Its cells and
# places must equal release 1.2's recorded base layers.
ECO_BASE_DB     ?= $(abspath $(BUILD))/flow/final.odb
ECO_BASE_LAYERS ?= signoff/release_1_2.base_layers

ECO_SIGNOFF_VARS = -D eco=$(ECO_DIR) -D release=$(ECO_BASE_DB)

.PHONY: metal-eco metal-eco-request metal-eco-source metal-eco-synth metal-eco-route
.PHONY: metal-eco-views metal-eco-signoff metal-eco-own-checks metal-eco-bad

metal-eco: metal-eco-signoff metal-eco-own-checks

metal-eco-request:
	@test -n "$(ECO_REQUEST)" || { echo "ECO_REQUEST must name a change request folder"; exit 2; }
	@test -f $(ECO_PATCH) || { echo "no change.patch in $(ECO_REQUEST)"; exit 2; }
	@test -f $(ECO_EDITS) || { echo "no edits.txt in $(ECO_REQUEST)"; exit 2; }
	@test -f $(ECO_BASE_DB) || { echo "no release database $(ECO_BASE_DB)"; exit 2; }
	@mkdir -p $(ECO_DIR)
	LAYERS_DB=$(ECO_BASE_DB) BASE_LAYERS=$(ECO_BASE_LAYERS) openroad -no_init -no_splash -exit \
	  scripts/base_layers.tcl > $(ECO_DIR)/base_layers.log 2>&1 || { cat $(ECO_DIR)/base_layers.log; exit 1; }
	@grep '^pass base_layers' $(ECO_DIR)/base_layers.log

# ----------------------------------------------------------------------------
# Patched copy of the repository and its netlist
# ----------------------------------------------------------------------------

# Untracked files that are not ignored come along, so that work not yet
# committed is built too. A tracked file deleted in the checkout is skipped.
metal-eco-source: metal-eco-request
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE) $(ECO_FLOW)/logs
	git ls-files -z -c -o --exclude-standard | tar --null -T - --ignore-failed-read -cf - | tar -xf - -C $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) < $(ECO_PATCH) > $(ECO_FLOW)/logs/change_patch.log \
	  || { cat $(ECO_FLOW)/logs/change_patch.log; exit 1; }

metal-eco-synth: metal-eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth BUILD=$(ECO_DIR) NUM_THREADS=$(NUM_THREADS)

# ----------------------------------------------------------------------------
# Edits, routing and the final views of the layout
# ----------------------------------------------------------------------------

metal-eco-route: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(ECO_BASE_DB) $(ECO_EDITS) flow/metal_eco.tcl flow/gds.tcl flow/settings.tcl | metal-eco-source
	@mkdir -p $(ECO_FLOW)/logs
	cd $(ECO_SOURCE) && BUILD=$(ECO_DIR) ECO_BASE_DB=$(ECO_BASE_DB) ECO_EDITS=$(ECO_EDITS) \
	  $(OPENROAD) flow/metal_eco.tcl > $(ECO_FLOW)/logs/metal_eco.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/logs/metal_eco.log; rm -f $@; exit 1)

# Hand-off views, one corner a session as make views writes them
ECO_VIEWS := $(ECO_DIR)/views

metal-eco-views: $(foreach run,$(VIEW_RUNS),$(ECO_VIEWS)/$(run).done) \
                 $(addprefix $(ECO_VIEWS)/griffin_xae.,gds v spef def)

$(ECO_VIEWS)/%.done: $(ECO_FLOW)/final.gds flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	cd $(ECO_SOURCE) && BUILD=$(ECO_DIR) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/views.tcl > $(ECO_FLOW)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/logs/views_$*.log; exit 1)
	touch $@

$(ECO_VIEWS)/griffin_xae.%: $(ECO_FLOW)/final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_FLOW)/final.$* $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Run from the patched copy, so that design.json, rtl/ and tb/ are the
# change's own.
metal-eco-signoff: metal-eco-synth metal-eco-route metal-eco-views
	cd $(ECO_SOURCE) && signoff run $(ECO_CONFIG) -j $(NUM_THREADS) $(ECO_SIGNOFF_VARS) -D layout=$(ECO_FLOW) \
	  --out $(ECO_DIR)/signoff

# The own checks on the ECO's layout. check-spares is left out, because a
# change uses spares on purpose and its clusters are then no longer whole.
ECO_OWN_CHECKS := check-clocks check-vt check-x check-occ check-scan check-ports

metal-eco-own-checks: metal-eco-route metal-eco-views
	@misses=0; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(ECO_SOURCE) $$check BUILD=$(ECO_DIR) CHECK_DB=$(ECO_FLOW)/final.odb \
	    CHECK_SPEF=$(ECO_FLOW)/final.spef CHECK_NETLIST=$(ECO_FLOW)/final.v VIEWS_DIR=$(ECO_VIEWS) \
	    SCAN_CHAINS=$(abspath $(BUILD))/flow/reports/scan_chains.txt \
	    > $(ECO_FLOW)/logs/own_$$check.log 2>&1 || misses=$$((misses + 1)); \
	  tail -1 $(ECO_FLOW)/logs/own_$$check.log; done; \
	echo "metal-eco own checks: $$misses of $(words $(ECO_OWN_CHECKS)) failed"; [ $$misses -eq 0 ]

# The same edits with one cell moved by one site, then with one cell added,
# each in its own folder and left unrouted. The stage's own check must stop
# each one, and the frozen check must fail on base_layers.
ECO_FAULTS := moved added

metal-eco-bad: metal-eco-source
	@for fault in $(ECO_FAULTS); do \
	  folder=$(ECO_DIR)/bad/$$fault; rm -rf $$folder; mkdir -p $$folder/flow/logs; \
	  if (cd $(ECO_SOURCE) && BUILD=$$folder ECO_FAULT=$$fault ECO_BASE_DB=$(ECO_BASE_DB) ECO_EDITS=$(ECO_EDITS) \
	    $(OPENROAD) flow/metal_eco.tcl > $$folder/flow/logs/metal_eco.log 2>&1); then \
	    echo "FAIL metal-eco-bad: the stage passed a $$fault cell"; exit 1; fi; \
	  grep '^FAIL base layers' $$folder/flow/logs/metal_eco.log || exit 1; \
	  test -f $$folder/flow/final.odb || exit 1; \
	  if (cd $(ECO_SOURCE) && signoff run $(ECO_CONFIG) --only frozen $(ECO_SIGNOFF_VARS) -D layout=$$folder/flow \
	    --out $$folder/signoff > $$folder/signoff.log 2>&1); then \
	    echo "FAIL metal-eco-bad: sign-off passed a $$fault cell"; exit 1; fi; \
	  tail -3 $$folder/signoff.log; \
	  python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
	    failed = [item for item in items if item["name"] == "base_layers" and item["status"] == "fail"]; \
	    [print("frozen base_layers:", item["status"], item.get("text", "")) for item in failed]; \
	    sys.exit(0 if failed else 1)' $$folder/signoff/report.json \
	    || { echo "FAIL metal-eco-bad: no failing base_layers item for a $$fault cell"; exit 1; }; \
	done; echo "pass metal-eco-bad: a moved and an added cell each stop the stage and fail base_layers"
