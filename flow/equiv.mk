# ============================================================================
# equiv.mk   Release 1.2 equivalence with the memory test off
# ============================================================================

EQUIV_DIR      := $(BUILD)/equiv
RELEASE_COMMIT := 5284edb
EQUIV_PATCH    := tests/cases/equiv_unrelated.patch
PARAM_PATCH    := tests/cases/equiv_param.patch

.PHONY: equiv-release equiv-release-bad equiv-release-bad-param equiv-gold

# ----------------------------------------------------------------------------
# Release RTL
# ----------------------------------------------------------------------------

equiv-gold:
	@git rev-parse --verify --quiet $(RELEASE_COMMIT)^{commit} > /dev/null \
	  || { echo "FAIL equiv-release: commit $(RELEASE_COMMIT) is not in this repository"; exit 2; }
	rm -rf $(EQUIV_DIR)/gold
	mkdir -p $(EQUIV_DIR)/gold
	git archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(EQUIV_DIR)/gold

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

equiv-release: equiv-gold
	rm -rf $(EQUIV_DIR)/release
	mkdir -p $(EQUIV_DIR)/release/gate
	cp -r rtl design.json $(EQUIV_DIR)/release/gate/
	bash scripts/equiv_release.sh $(EQUIV_DIR)/gold $(EQUIV_DIR)/release/gate $(EQUIV_DIR)/release/work

# The counter events of RSP_SENT and FRAMES_CUT swapped. Only a partition
# proved not equivalent (exit status 1) counts, so a tool error fails here.
equiv-release-bad: equiv-gold
	rm -rf $(EQUIV_DIR)/bad
	mkdir -p $(EQUIV_DIR)/bad/gate
	cp -r rtl design.json $(EQUIV_DIR)/bad/gate/
	patch -s --no-backup-if-mismatch -p1 -d $(EQUIV_DIR)/bad/gate < $(EQUIV_PATCH)
	EQUIV_LABEL=equiv-release-bad bash scripts/equiv_release.sh $(EQUIV_DIR)/gold $(EQUIV_DIR)/bad/gate \
	  $(EQUIV_DIR)/bad/work > $(EQUIV_DIR)/bad/check.log; \
	  status=$$?; cat $(EQUIV_DIR)/bad/check.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL equiv-release-bad: exit $$status, expected 1 (not equivalent)"; exit 1; fi
	grep -q -E '^not equivalent: griffin_xae\.u_regs\.counter\.[45]$$' $(EQUIV_DIR)/bad/check.log
	@echo "pass equiv-release-bad: the swapped counters were found not equivalent"

# The top's INFLIGHT_ENTRIES changed. It reaches the in-flight table, which
# is proved, and the number of its entries' clock gates, which are black
# boxes of the proof: the parameter comparison must find gates on one side
# only (exit status 1) before EQY runs.
equiv-release-bad-param: equiv-gold
	rm -rf $(EQUIV_DIR)/bad_param
	mkdir -p $(EQUIV_DIR)/bad_param/gate
	cp -r rtl design.json $(EQUIV_DIR)/bad_param/gate/
	patch -s --no-backup-if-mismatch -p1 -d $(EQUIV_DIR)/bad_param/gate < $(PARAM_PATCH)
	EQUIV_LABEL=equiv-release-bad-param bash scripts/equiv_release.sh $(EQUIV_DIR)/gold $(EQUIV_DIR)/bad_param/gate \
	  $(EQUIV_DIR)/bad_param/work > $(EQUIV_DIR)/bad_param/check.log; \
	  status=$$?; cat $(EQUIV_DIR)/bad_param/check.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL equiv-release-bad-param: exit $$status, expected 1 (parameters differ)"; exit 1; fi
	grep -q -E '^parameters differ: .*u_inflight.*entry\[1[67]\]\.u_gate is on one side only$$' $(EQUIV_DIR)/bad_param/check.log
	@echo "pass equiv-release-bad-param: the in-flight table's changed entry count was found"
