# ============================================================================
# checks.mk   Netlist simulations of reset, clock controllers and scan
# ============================================================================

# The netlists are inputs, never prerequisites, so that a check never starts
# a flow stage. The scripts fail when a netlist is missing.
CHECK_DIR     ?= $(BUILD)/checks
CHECK_NETLIST ?= $(FLOW_DIR)/1_synth.v
FLOW_HOME     ?= /opt/orfs/flow

.PHONY: netlist_models check-x check-x-bad check-occ check-occ-bad
.PHONY: check-scan check-scan-sample check-scan-bad

# ----------------------------------------------------------------------------
# Cell and memory models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their models are the RVT ones renamed, written into the build
# folder and never into the repository.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELLS   := $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_VERILOG)/stdcell/empty.v
MODEL_DIR   := $(CHECK_DIR)/models

$(MODEL_DIR)/cells_%.v: $(KIT_CELLS)
	@mkdir -p $(MODEL_DIR)
	cat $(KIT_CELLS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# The kit's fakeram models OR each write into the old word and carry a
# specify path that Icarus cannot read. The copies write the word and drop
# the specify block.
$(MODEL_DIR)/fakeram_%.v: $(KIT_VERILOG)/fakeram_%.v
	@mkdir -p $(MODEL_DIR)
	sed -e '/^ *specify/,/^ *endspecify/d' \
	    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

NETLIST_MODELS := $(KIT_CELLS) $(MODEL_DIR)/cells_L.v $(MODEL_DIR)/cells_SL.v \
                  $(MODEL_DIR)/fakeram_256x128.v $(MODEL_DIR)/fakeram_256x64.v sim/fakeram7_64x28.sv

netlist_models: $(NETLIST_MODELS)

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

check-x: $(NETLIST_MODELS)
	@mkdir -p $(CHECK_DIR)/logs
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_WORK=$(CHECK_DIR)/x NETLIST_MODELS="$(NETLIST_MODELS)" \
	  tclsh scripts/check_x.tcl 2>&1 | tee $(CHECK_DIR)/logs/check_x.log; exit $${PIPESTATUS[0]}

# The link reset synchronizer's first stage takes an unknown input, so
# desc_ready must be reported unknown.
check-x-bad: $(NETLIST_MODELS)
	@mkdir -p $(CHECK_DIR)/bad $(CHECK_DIR)/logs
	tclsh tests/netlist/rewire_pin.tcl $(CHECK_NETLIST) $(CHECK_DIR)/bad/reset_sync_x.v \
	  'u_rst_link.stage[0]_reg' D "1'bx"
	if CHECK_NETLIST=$(CHECK_DIR)/bad/reset_sync_x.v CHECK_WORK=$(CHECK_DIR)/bad/x \
	  NETLIST_MODELS="$(NETLIST_MODELS)" tclsh scripts/check_x.tcl > $(CHECK_DIR)/logs/check_x_bad.log 2>&1; then \
	  echo "check-x passed a netlist with an unknown reset"; exit 1; fi
	grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/logs/check_x_bad.log
	grep -q '^FAIL desc_ready' $(CHECK_DIR)/logs/check_x_bad.log

# ----------------------------------------------------------------------------
# Clock controller pulses
# ----------------------------------------------------------------------------

OCC_BENCH ?= tests/netlist/check_occ_tb.sv

check-occ: $(NETLIST_MODELS)
	@mkdir -p $(CHECK_DIR)/logs
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_WORK=$(CHECK_DIR)/occ NETLIST_MODELS="$(NETLIST_MODELS)" OCC_BENCH=$(OCC_BENCH) \
	  tclsh scripts/check_occ.tcl 2>&1 | tee $(CHECK_DIR)/logs/check_occ.log; exit $${PIPESTATUS[0]}

# Two bad inputs. The core controller's scan_en latch is left open, so a
# change of scan_en while scan_clk is high reaches the select at once and
# adds an edge. Then the good netlist with scan_en low across one rising
# edge of scan_clk instead of two, which cuts the link controller's pulses.
check-occ-bad: $(NETLIST_MODELS)
	@mkdir -p $(CHECK_DIR)/bad $(CHECK_DIR)/logs
	tclsh tests/netlist/rewire_pin.tcl $(CHECK_NETLIST) $(CHECK_DIR)/bad/occ_latch_open.v \
	  u_occ_core.ctrl_scan_en_latch CLK "1'b0"
	if CHECK_NETLIST=$(CHECK_DIR)/bad/occ_latch_open.v CHECK_WORK=$(CHECK_DIR)/bad/occ OCC_BENCH=$(OCC_BENCH) \
	  NETLIST_MODELS="$(NETLIST_MODELS)" tclsh scripts/check_occ.tcl > $(CHECK_DIR)/logs/check_occ_bad.log 2>&1; then \
	  echo "check-occ passed an open scan_en latch"; exit 1; fi
	grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/logs/check_occ_bad.log
	grep -q '^FAIL capture .*rises high' $(CHECK_DIR)/logs/check_occ_bad.log
	if CHECK_NETLIST=$(CHECK_NETLIST) CHECK_WORK=$(CHECK_DIR)/bad/occ_short OCC_BENCH=$(OCC_BENCH) \
	  OCC_DEFINES=-DCAPTURE_SCAN_EDGES=1 NETLIST_MODELS="$(NETLIST_MODELS)" \
	  tclsh scripts/check_occ.tcl > $(CHECK_DIR)/logs/check_occ_short.log 2>&1; then \
	  echo "check-occ passed a capture window of one scan_clk edge"; exit 1; fi
	grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/logs/check_occ_short.log
	grep -q '^FAIL capture .*core on , link on .* link [01] pulses' $(CHECK_DIR)/logs/check_occ_short.log

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The stitched netlist: final.v once it exists, else the stitched database
# written out as Verilog, again whenever the database is newer.
STITCH_DB    := $(FLOW_DIR)/5_2_stitch.odb
STITCH_V     := $(CHECK_DIR)/5_2_stitch.v
SCAN_NETLIST ?= $(if $(wildcard $(FLOW_DIR)/final.v),$(FLOW_DIR)/final.v,$(STITCH_V))
SCAN_CHAINS  ?= $(FLOW_DIR)/reports/scan_chains.txt

.PHONY: stitched_netlist
stitched_netlist:
	@mkdir -p $(CHECK_DIR)/logs
	@test -f $(STITCH_DB) || { echo "CHECK FAIL check_scan: $(STITCH_DB) does not exist"; exit 1; }
	if [ ! -f $(STITCH_V) ] || [ $(STITCH_DB) -nt $(STITCH_V) ]; then \
	  SOURCE_DB=$(STITCH_DB) TARGET_V=$(STITCH_V) $(OPENROAD) scripts/write_netlist.tcl \
	    > $(CHECK_DIR)/logs/write_netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/logs/write_netlist.log; exit 1; }; fi

check-scan: $(NETLIST_MODELS) $(if $(filter $(STITCH_V),$(SCAN_NETLIST)),stitched_netlist)
	@mkdir -p $(CHECK_DIR)/logs
	CHECK_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_TOP=griffin_xae CHECK_WORK=$(CHECK_DIR)/scan \
	  NETLIST_MODELS="$(NETLIST_MODELS)" tclsh scripts/check_scan.tcl 2>&1 | tee $(CHECK_DIR)/logs/check_scan.log; \
	  exit $${PIPESTATUS[0]}

# The same script on the small stitched netlist in tests/netlist
SAMPLE_NETLIST := tests/cases/scan_sample.v
SAMPLE_CHAINS  := tests/cases/scan_sample_chains.txt

check-scan-sample: $(NETLIST_MODELS)
	@mkdir -p $(CHECK_DIR)/logs
	CHECK_NETLIST=$(SAMPLE_NETLIST) SCAN_CHAINS=$(SAMPLE_CHAINS) SCAN_TOP=scan_sample \
	  CHECK_WORK=$(CHECK_DIR)/scan_sample NETLIST_MODELS="$(NETLIST_MODELS)" \
	  tclsh scripts/check_scan.tcl 2>&1 | tee $(CHECK_DIR)/logs/check_scan_sample.log; exit $${PIPESTATUS[0]}

# The middle flop of chain 5 takes its SI from a tie instead of the flop
# before it. Both the structure and the shift of that chain must fail. The
# stitched netlist can stand in for the sample once it exists.
SCAN_BAD_NETLIST ?= $(SAMPLE_NETLIST)
SCAN_BAD_CHAINS  ?= $(SAMPLE_CHAINS)
SCAN_BAD_TOP     ?= scan_sample

check-scan-bad: $(NETLIST_MODELS)
	@mkdir -p $(CHECK_DIR)/bad $(CHECK_DIR)/logs
	tclsh tests/netlist/rewire_pin.tcl $(SCAN_BAD_NETLIST) $(CHECK_DIR)/bad/scan_hop_cut.v \
	  "$$(awk '$$1 == 5 { name = $$(4 + int($$3 / 2)); gsub(/\\/, "", name); print name }' $(SCAN_BAD_CHAINS))" \
	  SI "1'b0"
	if CHECK_NETLIST=$(CHECK_DIR)/bad/scan_hop_cut.v SCAN_CHAINS=$(SCAN_BAD_CHAINS) SCAN_TOP=$(SCAN_BAD_TOP) \
	  CHECK_WORK=$(CHECK_DIR)/bad/scan NETLIST_MODELS="$(NETLIST_MODELS)" \
	  tclsh scripts/check_scan.tcl > $(CHECK_DIR)/logs/check_scan_bad.log 2>&1; then \
	  echo "check-scan passed a cut chain"; exit 1; fi
	grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/logs/check_scan_bad.log
	grep -q '^FAIL chain  5 structure' $(CHECK_DIR)/logs/check_scan_bad.log
