# ============================================================================
# Makefile   Murphi protocol and pipeline model runs
# ============================================================================

SHELL    := /bin/bash
BUILD    ?= $(abspath ../build/model)
RUMUR    ?= rumur
CC       ?= cc
THREADS  ?= 2
LIMIT    ?= 290
SRC      := $(abspath .)

# ----------------------------------------------------------------------------
# Runs: design rules must pass, each replaced rule must fail as recorded
# ----------------------------------------------------------------------------

PASSES := exchange pipeline pipeline_full pipeline_rtl pipeline_rtl_full
FAULTS := exchange_status exchange_cutxfer \
          exchange_notag exchange_notag_read exchange_tagwrap exchange_cpltag \
          pipeline_leak pipeline_d1hold pipeline_stagehold pipeline_command \
          pipeline_overflow pipeline_framewait pipeline_d1reserve \
          pipeline_rtl_nowait

exchange.src            := exchange.m
exchange.set            :=

pipeline.src            := pipeline.m
pipeline.set            :=

pipeline_full.src       := pipeline.m
pipeline_full.set       := ENTRIES=1

# The RTL's admission, with the frame read held while its exchange is in D1 to D4
pipeline_rtl.src        := pipeline.m
pipeline_rtl.set        := D1_NEVER_STALLS=1 FRAME_WAITS_D0=0

pipeline_rtl_full.src   := pipeline.m
pipeline_rtl_full.set   := D1_NEVER_STALLS=1 FRAME_WAITS_D0=0 ENTRIES=1

exchange_status.src     := exchange.m
exchange_status.set     := STATUS_WAITS_BURST=0
exchange_status.expect  := response overtakes the data

exchange_cutxfer.src    := exchange.m
exchange_cutxfer.set    := CUT_XFER_REPORTED=0
exchange_cutxfer.expect := liveness property "every exchange ends" violated

# The release 1.0 frame builder, which reads the context without a tag compare
exchange_notag.src      := exchange.m
exchange_notag.set      := TAG_COMPARE=0 ROUTE_FROM_CONTEXT=0
exchange_notag.expect   := frame mixes two incarnations

# Exchanges without write data, so that only responses are queued
exchange_notag_read.src    := exchange.m
exchange_notag_read.set    := TAG_COMPARE=0 ROUTE_FROM_CONTEXT=0 MAX_LENGTH=0
exchange_notag_read.expect := response without posted status

# Two OPENs between an entry's push and its read alias a 1-bit tag, and the
# frame takes its port and rport from the entry as release 1.0 did
exchange_tagwrap.src    := exchange.m
exchange_tagwrap.set    := REOPENS=2 TAGS=2 ROUTE_FROM_CONTEXT=0
exchange_tagwrap.expect := frame mixes two incarnations

# Completions of an abandoned incarnation taken as the new one's
exchange_cpltag.src     := exchange.m
exchange_cpltag.set     := CPL_TAGGED=0
exchange_cpltag.expect  := response completed before status

pipeline_leak.src       := pipeline.m
pipeline_leak.set       := FREE_CLEAN_UNHELD=0
pipeline_leak.expect    := invariant "no clean unheld entry" failed

pipeline_d1hold.src     := pipeline.m
pipeline_d1hold.set     := HOLD_FROM_D1=0
pipeline_d1hold.expect  := D2 reads an entry of another exchange

pipeline_stagehold.src    := pipeline.m
pipeline_stagehold.set    := ENTRIES=1 HOLD_ALL_OPS=0
pipeline_stagehold.expect := D4 finds no free entry

pipeline_command.src    := pipeline.m
pipeline_command.set    := COMMANDS_IN_PIPE=0
pipeline_command.expect := merge reads a wrong context

pipeline_overflow.src    := pipeline.m
pipeline_overflow.set    := RESERVE_SRAM_ONLY=0
pipeline_overflow.expect := ready queue overflow

pipeline_framewait.src    := pipeline.m
pipeline_framewait.set    := ENTRIES=1 FRAME_WAITS_D0=0
pipeline_framewait.expect := frame misses an operation queued before it

pipeline_d1reserve.src    := pipeline.m
pipeline_d1reserve.set    := RQ_SRAM=2 RESERVE_AT_D0=0
pipeline_d1reserve.expect := liveness property "pipeline and table empty" violated

pipeline_rtl_nowait.src    := pipeline.m
pipeline_rtl_nowait.set    := D1_NEVER_STALLS=1 FRAME_WAITS_D0=0 FRAME_WAITS=0
pipeline_rtl_nowait.expect := frame misses an operation queued before it

.PHONY: all check-tool $(PASSES) $(FAULTS)
.SECONDARY:

all: $(PASSES) $(FAULTS)

check-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package (apt-get install rumur)"; exit 1; }

# ----------------------------------------------------------------------------
# Generate, compile and run one configuration
# ----------------------------------------------------------------------------

# Constants are overridden by editing their declaration line, and a name
# that matches no line stops the run.
$(BUILD)/%.m: $(SRC)/exchange.m $(SRC)/pipeline.m Makefile | check-tool
	@mkdir -p $(BUILD)
	@cp $(SRC)/$($*.src) $@.tmp
	@for pair in $($*.set); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -Eq "^ +$$name +:" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -E -i "s/^( +$$name +: *)[0-9]+;/\1$$value;/" $@.tmp; \
	  grep -Eq "^ +$$name +: *$$value;" $@.tmp || { echo "$*: $$name not set"; exit 1; }; \
	done
	@mv $@.tmp $@

# A failing configuration runs on one thread, which gives the shortest trace
# and the same first error on every run.
$(BUILD)/%: $(BUILD)/%.m
	@$(RUMUR) --quiet --deadlock-detection off --threads $(if $($*.expect),1,$(THREADS)) --output $@.c $<
	@$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(PASSES): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tr -s ' \t' ' '); \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  printf '%-20s pass  %s wall %ds\n' $* "$$summary" $$seconds; \
	elif [ $$rc -eq 124 ]; then \
	  printf '%-20s FAIL  no result within %ds\n' $* $(LIMIT); exit 1; \
	else \
	  printf '%-20s FAIL  %s\n' $* "$$(grep -h -A2 'error trace for\|violated' $(BUILD)/$*.log | grep -v '^$$' | head -2 | tr -s '\n\t' '  ')"; exit 1; \
	fi

$(FAULTS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -qF '$($*.expect)' $(BUILD)/$*.log; then \
	  printf '%-20s fails as recorded: %s, wall %ds\n' $* '$($*.expect)' $$seconds; \
	else \
	  printf '%-20s FAIL  expected "%s", exit %d\n' $* '$($*.expect)' $$rc; exit 1; \
	fi
