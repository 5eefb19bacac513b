# ECO 1 on release 1.0: the lock-lost bit, as an edit of the released database

# Leave the including makefile's default goal as it was
eco_default_goal := $(.DEFAULT_GOAL)

ECO ?= $(BUILD_ROOT)/eco

# The release rules that ECO_MAKE runs on the ECO's folder would meet these rules for the same files
ifneq ($(abspath $(BUILD)),$(abspath $(ECO)))

ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/lock_lost.patch eco/lock_lost_bench.patch
ECO_COPIED := rtl tb doc sim design.json

# Inputs of each ECO stage, whose content decides whether it runs again
INPUTS_ECO_SOURCE := $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv sim/*.sv doc/*.rst) design.json
INPUTS_ECO_SYNTH := $(INPUTS_ECO_SOURCE) flow/synth.tcl
INPUTS_ECO_EDIT := $(SETUP) eco/lock_lost.tcl eco/cells.tcl eco/reroute.tcl eco/reroute_again.tcl
INPUTS_ECO_REPAIR := $(SETUP) flow/corners.tcl flow/extract.tcl eco/repair.tcl eco/cells.tcl eco/reroute.tcl \
  eco/reroute_again.tcl \
  $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: eco-source eco-synth eco-edit eco eco-gds eco-final eco-signoff eco-ci eco-own-checks eco-views \
  eco-check-views
eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO)/1_synth.v
eco-edit: $(ECO)/6_1_edit.odb
eco: $(ECO)/6_final.odb
eco-gds: $(ECO)/6_final.gds

$(ECO)/.folders: | $(BUILD_ROOT)
	mkdir -p $(ECO)/logs $(ECO)/reports
	touch $@

$(ECO)/%.stamp: FORCE | $(ECO)/.folders
	@{ cat $(INPUTS_$(shell echo $* | tr a-z- A-Z_)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

ECO_PREFIX_PATHS := '.files |= map($$prefix + .) | .bench.files |= map($$prefix + .) | .spec = $$prefix + .spec | .model = $$prefix + .model'

# Copy the frozen sources and apply the patches; the copy's design.json names its own files
$(ECO_SOURCE)/design.json: $(ECO)/eco-source.stamp
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	jq --arg prefix $(ECO_SOURCE)/ $(ECO_PREFIX_PATHS) $(ECO_SOURCE).new/design.json > $(ECO_SOURCE).new/design.json.new
	mv $(ECO_SOURCE).new/design.json.new $(ECO_SOURCE).new/design.json
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	@echo "eco-source: $(ECO_PATCHES) applied to a copy in $(ECO_SOURCE)"

# Synthesise the patched RTL once, as the reference for equivalence and for the edit
$(ECO)/1_synth.v: $(ECO)/eco-synth.stamp $(ECO_SOURCE)/design.json
	$(call eco_stage,1_synth,RTL_FILES="$$(jq -r '.files[]' $(ECO_SOURCE)/design.json)" BUILD=$(ECO) \
	  $(YOSYS) -c flow/synth.tcl)

# Run one ECO stage, keeping its log and run time
define eco_stage
	@echo "eco $(1): started"
	@start=$$(date +%s); \
	$(2) > $(ECO)/logs/$(1).log 2>&1 || { tail -20 $(ECO)/logs/$(1).log; echo "eco $(1): failed"; exit 1; }; \
	echo "eco $(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/run_times.txt
endef

# Route again in up to three fresh sessions while the stage before left markers
# $(1) is the stage's database and $(2) its router report without .rpt; $(2).nets lists the nets to route again.
define eco_reroute
	@for attempt in 1 2 3; do \
	  [ -f $(2).nets ] || break; \
	  $(MAKE) --no-print-directory eco-reroute-session ECO_DB=$(1) ECO_REPORT=$(2).rpt \
	    ECO_LOG=$$(basename $(1) .odb)_again_$$attempt || exit 1; \
	done; \
	if [ -f $(2).nets ]; then echo "eco: markers left on $$(wc -l < $(2).nets) nets after three fresh sessions"; exit 1; fi
endef

.PHONY: eco-reroute-session
eco-reroute-session:
	$(call eco_stage,$(ECO_LOG),ECO_DB=$(ECO_DB) ECO_REPORT=$(ECO_REPORT) $(OPENROAD) -exit -no_init eco/reroute_again.tcl)
	@grep "^reroute: pass\|markers name\|more nets\|no markers\|left in markers" $(ECO)/logs/$(ECO_LOG).log

# Edit the released database and route the nets of the change
$(ECO)/6_1_edit.odb: $(ECO)/eco-edit.stamp $(BUILD)/6_final.odb
	rm -f $(ECO)/reports/eco_route_edit.nets
	$(call eco_stage,6_1_edit,ECO=$(ECO) ECO_START=$(BUILD)/6_final.odb \
	  ECO_CHAINS_IN=$(BUILD)/reports/scan_chains.txt $(OPENROAD) -exit -no_init eco/lock_lost.tcl)
	@grep "^eco:\|^reroute:" $(ECO)/logs/6_1_edit.log
	$(call eco_reroute,$(ECO)/6_1_edit.odb,$(ECO)/reports/eco_route_edit)

# Repair each mode on the parasitics of the step before, then write the final views of the layout
# Everything built from the ECO's database is removed with it, since the views below are made with -o.
$(ECO)/6_final.odb: $(ECO)/eco-repair.stamp $(ECO)/6_1_edit.odb
	rm -rf $(ECO)/views $(ECO)/views_checks $(ECO)/reports/routed.png $(ECO)/6_final.gds
	rm -f $(ECO)/reports/eco_route_6_2_repair_func.nets $(ECO)/reports/eco_route_6_final.nets
	$(call eco_stage,6_extract_edit,BUILD=$(ECO) STAGE=6_1_edit $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call eco_stage,6_repair_func,BUILD=$(ECO) ECO_MODE=func ECO_IN=6_1_edit ECO_OUT=6_2_repair_func \
	  $(OPENROAD) -exit -no_init eco/repair.tcl)
	$(call eco_reroute,$(ECO)/6_2_repair_func.odb,$(ECO)/reports/eco_route_6_2_repair_func)
	$(call eco_stage,6_extract_func,BUILD=$(ECO) STAGE=6_2_repair_func $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call eco_stage,6_repair_shift,BUILD=$(ECO) ECO_MODE=shift ECO_IN=6_2_repair_func ECO_OUT=6_final \
	  $(OPENROAD) -exit -no_init eco/repair.tcl)
	$(call eco_reroute,$(ECO)/6_final.odb,$(ECO)/reports/eco_route_6_final)
	$(call eco_stage,6_extract_final,BUILD=$(ECO) STAGE=6_final $(OPENROAD) -exit -no_init flow/extract.tcl)
	@grep -h "^repair:\|^reroute:" $(ECO)/logs/6_repair_func.log $(ECO)/logs/6_repair_shift.log

$(ECO)/6_final.v $(ECO)/6_final.def $(ECO)/6_final.spef: $(ECO)/6_final.odb ;

# The release flow's GDS, timing, clock and view rules, run on the ECO's folder
# -o keeps that make from reaching back to the release stages, which would rebuild the ECO's database.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/6_final.odb -o $(ECO)/6_final.def \
  -o $(ECO)/6_final.spef -o $(ECO)/6_final.v

$(ECO)/6_final.gds: $(ECO)/6_final.odb
	$(ECO_MAKE) $(ECO)/6_final.gds

eco-final: $(ECO)/6_final.odb
	$(ECO_MAKE) $(ECO)/reports/routed.png
	$(call eco_stage,6_image_eco,BUILD=$(ECO) $(OPENROAD) -no_splash -gui eco/image.tcl)

eco-views: $(ECO)/6_final.gds
	$(ECO_MAKE) views

eco-check-views: eco-views
	$(ECO_MAKE) check-views test-check-views

# Sign-off of the ECO, then the own checks on its layout
ECO_CHECKS := $(BUILD_ROOT)/eco_checks
eco-signoff: $(ECO)/6_final.gds eco-final $(ECO)/1_synth.v
	signoff run signoff/deframer_eco.toml -D build=$(BUILD) -D eco=$(ECO) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-own-checks

# -o keeps that make from the stages behind the ECO's files, whose stamps would hash the patched copy's RTL list.
eco-own-checks: $(ECO)/6_final.odb $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory -o $(ECO)/6_final.odb -o $(ECO)/6_final.v -o $(ECO)/6_final.def \
	  -o $(ECO)/6_final.spef own-checks CHECKS_DIR=$(ECO_CHECKS) \
	  RTL_FILES="$$(jq -r '.files[]' $(ECO_SOURCE)/design.json)" XCHECK_NETLIST=$(ECO)/6_final.v \
	  CELL_MIX_DATABASE=$(ECO)/6_final.odb CLOCK_TREE_DATABASE=$(ECO)/6_final.odb CLOCK_TREE_SPEF=$(ECO)/6_final.spef \
	  SCAN_NETLIST=$(ECO)/6_final.v SCAN_CHAINS=$(ECO)/reports/scan_chains.txt

# The ECO's design and bench checks on the patched copy, for CI
eco-ci: $(ECO_SOURCE)/design.json
	signoff run signoff/deframer_eco.toml -D eco=$(ECO) --only design,bench --out $(CI_OUT)/ci_eco -j 6

endif

.DEFAULT_GOAL := $(eco_default_goal)
