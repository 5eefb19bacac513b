# Project checks beside sign-off

# Leave the including makefile's default goal as it was
checks_default_goal := $(.DEFAULT_GOAL)

BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/deframer
OPENROAD ?= openroad
CHECKS_DIR ?= $(BUILD_ROOT)/checks
CHECK_TIMEOUT ?= 1800
XCHECK_TIMEOUT ?= 3600
XCHECK_NETLIST ?= $(BUILD)/1_synth.v
CELL_MIX_DATABASE ?= $(BUILD)/5_place.odb
CLOCK_TREE_DATABASE ?= $(BUILD)/6_cts.odb
CLOCK_TREE_SPEF ?=
CLOCK_TREE_CORNERS ?= SS TT FF
CLOCK_TREE_MODES ?= func shift
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_TIMEOUT ?= 900

.PHONY: own-checks test-own-checks xcheck xcheck-netlist cell-mix clock-tree test-xcheck test-cell-mix \
  test-clock-tree

own-checks: xcheck xcheck-netlist cell-mix clock-tree scan-flush
test-own-checks: test-xcheck test-cell-mix test-clock-tree test-scan-flush

$(CHECKS_DIR): | $(BUILD_ROOT)
	mkdir -p $@

# Four-state simulation of the RTL and of the synthesised netlist
xcheck: | $(CHECKS_DIR)
	WORK=$(CHECKS_DIR)/xcheck_rtl TIMEOUT=$(XCHECK_TIMEOUT) scripts/xcheck.sh

xcheck-netlist: $(XCHECK_NETLIST) | $(CHECKS_DIR)
	WORK=$(CHECKS_DIR)/xcheck_netlist TIMEOUT=$(XCHECK_TIMEOUT) scripts/xcheck.sh $(XCHECK_NETLIST)

# SLVT share, hold buffers by cause and utilisation
cell-mix: $(CELL_MIX_DATABASE)
	DATABASE=$(CELL_MIX_DATABASE) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash scripts/cell_mix.tcl

# Insertion delay, skew and clock slew in each mode at each corner
# Every run goes ahead, and the target fails if any of them failed.
clock-tree: $(CLOCK_TREE_DATABASE) | $(CHECKS_DIR)
	@failed=0; \
	for mode in $(CLOCK_TREE_MODES); do \
	  for corner in $(CLOCK_TREE_CORNERS); do \
	    echo "clock-tree: $$mode at $$corner"; \
	    DATABASE=$(CLOCK_TREE_DATABASE) SPEF=$(CLOCK_TREE_SPEF) MODE=$$mode CORNER=$$corner \
	      timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash scripts/clock_tree.tcl \
	      > $(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log 2>&1; \
	    status=$$?; \
	    grep "^clock_tree: " $(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || { echo "clock-tree: $$mode at $$corner failed with status $$status"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# Scan shift through every chain
.PHONY: scan-flush test-scan-flush
scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) | $(CHECKS_DIR)
	WORK=$(CHECKS_DIR)/scan_flush NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) TIMEOUT=$(SCAN_TIMEOUT) \
	  scripts/scan_flush.sh

# Each bad input must be refused with a failing item, not by a crash or a time-out
define refused
	if $(2) > $(3) 2>&1; then echo "$(1): accepted, but should be refused"; exit 1; fi; \
	grep -q "$(4)" $(3) || { echo "$(1): stopped without a failing item, log in $(3)"; exit 1; }; \
	echo "$(1): refused, $$(grep -m1 "$(4)" $(3))"
endef

test-xcheck: | $(CHECKS_DIR)
	@$(call refused,tests/cases/xcheck_merger_without_reset.sh,CASE=tests/cases/xcheck_merger_without_reset.sh \
	  WORK=$(CHECKS_DIR)/xcheck_bad TIMEOUT=$(XCHECK_TIMEOUT) scripts/xcheck.sh,$(CHECKS_DIR)/xcheck_bad.log,unknown  FAIL$$)

test-cell-mix: $(CELL_MIX_DATABASE) | $(CHECKS_DIR)
	@for case in tests/cases/cell_mix_*.tcl; do \
	  log=$(CHECKS_DIR)/$$(basename $$case .tcl).log; \
	  $(call refused,$$case,DATABASE=$(CELL_MIX_DATABASE) CASE=$$case timeout $(CHECK_TIMEOUT) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/cell_mix.tcl,$$log,  FAIL$$); \
	done

test-clock-tree: $(CLOCK_TREE_DATABASE) | $(CHECKS_DIR)
	@for case in tests/cases/clock_tree_*.tcl; do \
	  log=$(CHECKS_DIR)/$$(basename $$case .tcl).log; \
	  $(call refused,$$case,DATABASE=$(CLOCK_TREE_DATABASE) SPEF=$(CLOCK_TREE_SPEF) MODE=func CORNER=SS \
	    CASE=$$case timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash scripts/clock_tree.tcl,$$log,  FAIL$$); \
	done

test-scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) | $(CHECKS_DIR)
	@$(call refused,tests/cases/scan_flush_broken_chain.sh,CASE=tests/cases/scan_flush_broken_chain.sh \
	  WORK=$(CHECKS_DIR)/scan_flush_bad NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) TIMEOUT=$(SCAN_TIMEOUT) \
	  scripts/scan_flush.sh,$(CHECKS_DIR)/scan_flush_bad.log,^scan_flush: chain 5 .*FAIL$$)

.DEFAULT_GOAL := $(checks_default_goal)
