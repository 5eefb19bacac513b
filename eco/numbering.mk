# ECO 3 on release 2.2: the frame reference clears when no lane is locked

# Leave the including makefile's default goal as it was
numbering_default_goal := $(.DEFAULT_GOAL)

NUMBERING ?= $(BUILD_ROOT)/numbering

# The compact rules that NUMBERING_MAKE runs on the ECO's folder would meet these rules for the same files
ifneq ($(abspath $(COMPACT)),$(abspath $(NUMBERING)))

# Release 2.2's source with the mend and its test
NUMBERING_SOURCE := $(NUMBERING)/source
NUMBERING_PATCHES := $(COMPACT_PATCHES) eco/numbering.patch eco/numbering_bench.patch
NUMBERING_RTL = $$(jq -r '.files[]' $(NUMBERING_SOURCE)/design.json)
NUMBERING_CHECKS := $(BUILD_ROOT)/numbering_checks

# Inputs of each stage, whose content decides whether it runs again
INPUTS_NUMBERING_SOURCE := $(NUMBERING_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv sim/*.sv doc/*.rst) design.json
INPUTS_NUMBERING_SYNTH := $(COMPACT_RTL_PATCHES) eco/numbering.patch $(RTL_FILES) design.json flow/synth.tcl
INPUTS_NUMBERING_EDIT := $(SETUP) eco/numbering.tcl eco/cells.tcl eco/reroute.tcl flow/compact/reroute_again.tcl
INPUTS_NUMBERING_REPAIR := $(SETUP) flow/extract.tcl eco/repair.tcl eco/cells.tcl eco/reroute.tcl \
  flow/compact/reroute_again.tcl $(COMPACT_SDC)

.PHONY: numbering-source numbering-synth numbering-edit numbering numbering-final numbering-gds numbering-signoff \
  numbering-own-checks numbering-pointer-delays numbering-views numbering-check-views
numbering-source: $(NUMBERING_SOURCE)/design.json
numbering-synth: $(NUMBERING)/1_synth.v
numbering-edit: $(NUMBERING)/6_1_edit.done
numbering: $(NUMBERING)/6_final.done
numbering-final: $(NUMBERING)/reports/routed.png
numbering-gds: $(NUMBERING)/6_final.gds

# The folder's marker is the compact rules' own, so that they find the folder made
$(NUMBERING)/.folders: | $(BUILD_ROOT)
	mkdir -p $(NUMBERING)/logs $(NUMBERING)/reports
	touch $@

$(NUMBERING)/%.stamp: FORCE | $(NUMBERING)/.folders
	@{ cat $(INPUTS_$(shell echo $* | tr a-z- A-Z_)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Run one stage of the ECO, keeping its log and run time
define numbering_stage
	@echo "numbering $(1): started"
	@start=$$(date +%s); \
	BUILD=$(NUMBERING) $(2) > $(NUMBERING)/logs/$(1).log 2>&1 || { tail -20 $(NUMBERING)/logs/$(1).log; \
	  echo "numbering $(1): failed"; exit 1; }; \
	echo "numbering $(1): $$(( $$(date +%s) - start )) s" | tee -a $(NUMBERING)/logs/run_times.txt
endef

# The compact rules, run on the ECO's folder for its timing, image, GDS, views and spare checks
# -o keeps that make from the compact stages behind the ECO's database and source.
NUMBERING_MAKE = $(MAKE) --no-print-directory COMPACT=$(NUMBERING) COMPACT_CHECKS=$(NUMBERING_CHECKS) \
  -o $(NUMBERING)/6_final.done -o $(NUMBERING_SOURCE)/design.json

# Route again in up to three fresh sessions while the stage before left markers, as the compact repairs do
define numbering_reroute
	@for attempt in 1 2 3; do \
	  [ -f $(2).nets ] || break; \
	  $(NUMBERING_MAKE) compact-reroute-session COMPACT_DB=$(1) COMPACT_REPORT=$(2).rpt \
	    COMPACT_ATTEMPT=$$attempt COMPACT_LOG=$$(basename $(1) .odb)_again_$$attempt || \
	    echo "numbering: attempt $$attempt stopped, $(2).nets kept"; \
	done; \
	if [ -f $(2).nets ]; then echo "numbering: markers left on $$(wc -l < $(2).nets) nets after three fresh sessions"; exit 1; fi
endef

# Copy the frozen sources and apply the patches in order; the copy's design.json names its own files
$(NUMBERING_SOURCE)/design.json: $(NUMBERING)/numbering-source.stamp
	rm -rf $(NUMBERING_SOURCE) $(NUMBERING_SOURCE).new
	mkdir -p $(NUMBERING_SOURCE).new
	cp -r $(ECO_COPIED) $(NUMBERING_SOURCE).new/
	for patch in $(NUMBERING_PATCHES); do patch -s -p1 -d $(NUMBERING_SOURCE).new < $$patch || exit 1; done
	jq --arg prefix $(NUMBERING_SOURCE)/ $(ECO_PREFIX_PATHS) $(NUMBERING_SOURCE).new/design.json \
	  > $(NUMBERING_SOURCE).new/design.json.new
	mv $(NUMBERING_SOURCE).new/design.json.new $(NUMBERING_SOURCE).new/design.json
	mv $(NUMBERING_SOURCE).new $(NUMBERING_SOURCE)
	@echo "numbering-source: $(NUMBERING_PATCHES) applied to a copy in $(NUMBERING_SOURCE)"

# Synthesise the mended copy once, as the reference for equivalence
$(NUMBERING)/1_synth.v: $(NUMBERING)/numbering-synth.stamp | $(NUMBERING_SOURCE)/design.json
	$(call numbering_stage,1_synth,RTL_FILES="$(NUMBERING_RTL)" $(YOSYS) -c flow/synth.tcl)

# Edit release 2.2's final database and route the nets of the change in fresh sessions
# The router runs only in the fresh sessions, as in the compact repairs, and the stage ends on a marker file that
# only a whole run writes.
$(NUMBERING)/6_1_edit.done: $(NUMBERING)/numbering-edit.stamp $(COMPACT)/6_final.done
	rm -f $@ $(NUMBERING)/reports/eco_route_edit.nets
	$(call numbering_stage,6_1_edit,ECO=$(NUMBERING) ECO_START=$(COMPACT)/6_final.odb \
	  ECO_CHAINS_IN=$(COMPACT)/reports/scan_chains.txt ECO_ROUTE_LATER=1 $(OPENROAD) -exit -no_init eco/numbering.tcl)
	@grep "^eco:" $(NUMBERING)/logs/6_1_edit.log
	$(call numbering_reroute,$(NUMBERING)/6_1_edit.odb,$(NUMBERING)/reports/eco_route_edit)
	touch $@

# Repair each mode on the parasitics of the step before, as the compact repairs do
# Everything built from the ECO's database is removed with it, since the compact rules that build it run with -o.
$(NUMBERING)/6_final.done: $(NUMBERING)/numbering-repair.stamp $(NUMBERING)/6_1_edit.done
	rm -rf $@ $(NUMBERING)/views $(NUMBERING)/views_checks $(NUMBERING)/reports/routed.png $(NUMBERING)/6_final.gds
	rm -f $(NUMBERING)/reports/eco_route_6_2_repair_func.nets $(NUMBERING)/reports/eco_route_6_final.nets
	$(call numbering_stage,6_extract_edit,STAGE=6_1_edit $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call numbering_stage,6_repair_func,ECO_MODE=func ECO_IN=6_1_edit ECO_OUT=6_2_repair_func ECO_ROUTE_LATER=1 \
	  $(OPENROAD) -exit -no_init eco/repair.tcl)
	$(call numbering_reroute,$(NUMBERING)/6_2_repair_func.odb,$(NUMBERING)/reports/eco_route_6_2_repair_func)
	$(call numbering_stage,6_extract_func,STAGE=6_2_repair_func $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call numbering_stage,6_repair_shift,ECO_MODE=shift ECO_IN=6_2_repair_func ECO_OUT=6_final ECO_ROUTE_LATER=1 \
	  $(OPENROAD) -exit -no_init eco/repair.tcl)
	$(call numbering_reroute,$(NUMBERING)/6_final.odb,$(NUMBERING)/reports/eco_route_6_final)
	$(call numbering_stage,6_extract_final,STAGE=6_final $(OPENROAD) -exit -no_init flow/extract.tcl)
	@grep -h "^repair:\|^reroute:" $(NUMBERING)/logs/6_repair_func.log $(NUMBERING)/logs/6_repair_shift.log
	touch $@

$(NUMBERING)/6_final.odb $(NUMBERING)/6_final.v $(NUMBERING)/6_final.def $(NUMBERING)/6_final.spef: \
  $(NUMBERING)/6_final.done ;

# Timing at SS, TT and FF in both modes, clock trees and the layout picture; the GDS
$(NUMBERING)/reports/routed.png $(NUMBERING)/6_final.gds: $(NUMBERING)/6_final.done
	$(NUMBERING_MAKE) $@

# Sign-off of the ECO, then the own checks on its layout
numbering-signoff: $(NUMBERING)/6_final.gds $(NUMBERING)/reports/routed.png $(NUMBERING)/1_synth.v
	signoff run signoff/deframer_numbering.toml -D compact=$(COMPACT) -D numbering=$(NUMBERING) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory numbering-own-checks numbering-pointer-delays

numbering-own-checks: $(NUMBERING)/6_final.done $(NUMBERING_SOURCE)/design.json
	$(NUMBERING_MAKE) BUILD=$(NUMBERING) -o $(NUMBERING)/6_final.odb -o $(NUMBERING)/6_final.def \
	  -o $(NUMBERING)/6_final.spef -o $(NUMBERING)/6_final.v -o $(NUMBERING)/6_final.gds \
	  own-checks CHECKS_DIR=$(NUMBERING_CHECKS) RTL_FILES="$(NUMBERING_RTL)" \
	  XCHECK_NETLIST=$(NUMBERING)/6_final.v CELL_MIX_DATABASE=$(NUMBERING)/6_final.odb \
	  CLOCK_TREE_DATABASE=$(NUMBERING)/6_final.odb CLOCK_TREE_SPEF=$(NUMBERING)/6_final.spef \
	  SCAN_NETLIST=$(NUMBERING)/6_final.v SCAN_CHAINS=$(NUMBERING)/reports/scan_chains.txt
	$(NUMBERING_MAKE) compact-spares compact-test-spares

numbering-pointer-delays: $(NUMBERING)/6_final.done
	$(NUMBERING_MAKE) compact-pointer-delays

# The hand-off views, with the spare report
numbering-views: $(NUMBERING)/6_final.gds
	$(NUMBERING_MAKE) compact-views

numbering-check-views: $(NUMBERING)/6_final.gds
	$(NUMBERING_MAKE) compact-check-views


endif

.DEFAULT_GOAL := $(numbering_default_goal)
