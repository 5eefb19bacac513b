# Metal-only ECO 2 on release 2.1: lock lost only by misses, identifier revision

# Leave the including makefile's default goal as it was
metal_default_goal := $(.DEFAULT_GOAL)

METAL ?= $(BUILD_ROOT)/metal

# The release rules that METAL_MAKE runs on the ECO's folder would meet these rules for the same files
ifneq ($(abspath $(BUILD)),$(abspath $(METAL)))

METAL_SOURCE := $(METAL)/source
METAL_PATCHES := eco/loss_by_misses.patch eco/loss_by_misses_bench.patch

# Inputs of each stage, whose content decides whether it runs again
INPUTS_METAL_SOURCE := $(ECO_PATCHES) $(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv sim/*.sv doc/*.rst) design.json
INPUTS_METAL_SYNTH := $(INPUTS_METAL_SOURCE) flow/synth.tcl
INPUTS_METAL_EDIT := $(SETUP) eco/metal_edit.tcl eco/metal_wires.tcl eco/spares_used.csv
INPUTS_METAL_ROUTE := $(SETUP) eco/metal_route.tcl eco/metal_splice.tcl eco/metal_check.tcl eco/metal_wires.tcl flow/extract.tcl
INPUTS_METAL_FINAL := $(SETUP) flow/compact/corner.tcl flow/compact/timing.tcl flow/image_routed.tcl \
  scripts/clock_tree.tcl eco/metal_paths.tcl eco/metal_image.tcl $(COMPACT_SDC)
INPUTS_METAL_GDS := flow/gds.py

.PHONY: metal-source metal-synth metal-edit metal metal-final metal-gds metal-ci
metal-source: $(METAL_SOURCE)/design.json
metal-synth: $(METAL)/1_synth.v
metal-edit: $(METAL)/6_1_edit.odb
metal: $(METAL)/6_final.done
metal-final: $(METAL)/reports/routed.png
metal-gds: $(METAL)/6_final.gds

$(METAL)/.folders: | $(BUILD_ROOT)
	mkdir -p $(METAL)/logs $(METAL)/reports
	touch $@

$(METAL)/%.stamp: FORCE | $(METAL)/.folders
	@{ cat $(INPUTS_$(shell echo $* | tr a-z- A-Z_)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Run one stage of the ECO, keeping its log and run time
define metal_stage
	@echo "metal $(1): started"
	@start=$$(date +%s); \
	$(2) > $(METAL)/logs/$(1).log 2>&1 || { tail -20 $(METAL)/logs/$(1).log; echo "metal $(1): failed"; exit 1; }; \
	echo "metal $(1): $$(( $$(date +%s) - start )) s" | tee -a $(METAL)/logs/run_times.txt
endef

# Copy the frozen sources and apply ECO 1's patches, then this ECO's; the copy's design.json names its own files
$(METAL_SOURCE)/design.json: $(METAL)/metal-source.stamp
	rm -rf $(METAL_SOURCE) $(METAL_SOURCE).new
	mkdir -p $(METAL_SOURCE).new
	cp -r $(ECO_COPIED) $(METAL_SOURCE).new/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE).new < $$patch || exit 1; done
	jq --arg prefix $(METAL_SOURCE)/ $(ECO_PREFIX_PATHS) $(METAL_SOURCE).new/design.json > $(METAL_SOURCE).new/design.json.new
	mv $(METAL_SOURCE).new/design.json.new $(METAL_SOURCE).new/design.json
	mv $(METAL_SOURCE).new $(METAL_SOURCE)
	@echo "metal-source: $(ECO_PATCHES) $(METAL_PATCHES) applied to a copy in $(METAL_SOURCE)"

# Synthesise the patched RTL, as the reference for equivalence
$(METAL)/1_synth.v: $(METAL)/metal-synth.stamp $(METAL_SOURCE)/design.json
	$(call metal_stage,1_synth,RTL_FILES="$$(jq -r '.files[]' $(METAL_SOURCE)/design.json)" BUILD=$(METAL) \
	  $(YOSYS) -c flow/synth.tcl)

# Wire the spares into release 2.1's final database, and hold the spares that the edit chose to the committed table
$(METAL)/6_1_edit.odb: $(METAL)/metal-edit.stamp $(COMPACT)/6_final.done
	$(call metal_stage,6_1_edit,METAL_START=$(COMPACT)/6_final.odb METAL=$(METAL) BUILD=$(METAL) \
	  $(OPENROAD) -exit -no_init eco/metal_edit.tcl)
	@grep "^edit: .* nets changed" $(METAL)/logs/6_1_edit.log
	@diff eco/spares_used.csv $(METAL)/reports/spares_used.csv > /dev/null || \
	  { diff eco/spares_used.csv $(METAL)/reports/spares_used.csv; echo "metal: the edit used other spares than eco/spares_used.csv"; exit 1; }

# Route the changed nets in a scratch session from the DEF and splice their wires into the edited database, then
# check the rules around them and route again, with keep-outs, the nets that the markers name, at most five times
$(METAL)/6_final.done: $(METAL)/metal-route.stamp $(METAL)/6_1_edit.odb
	rm -f $@ $(METAL)/reports/metal_check_*.nets $(METAL)/reports/metal_check_*.boxes
	$(call metal_stage,6_2_route,METAL=$(METAL) BUILD=$(METAL) $(OPENROAD) -exit -no_init eco/metal_route.tcl)
	@grep "^route: " $(METAL)/logs/6_2_route.log
	$(call metal_stage,6_3_splice,METAL=$(METAL) BUILD=$(METAL) $(OPENROAD) -exit -no_init eco/metal_splice.tcl)
	@grep "^splice: .* copied" $(METAL)/logs/6_3_splice.log
	@for pass in 1 2 3 4 5 6; do \
	  $(MAKE) --no-print-directory metal-check-session METAL_PASS=metal_check_$$pass || exit 1; \
	  [ -s $(METAL)/reports/metal_check_$$pass.nets ] || exit 0; \
	  [ $$pass -lt 6 ] || { echo "metal: markers left on changed nets after five routes again"; exit 1; }; \
	  $(MAKE) --no-print-directory metal-fix-session METAL_PASS=metal_check_$$pass || exit 1; \
	done
	$(call metal_stage,6_extract_final,STAGE=6_final BUILD=$(METAL) $(OPENROAD) -exit -no_init flow/extract.tcl)
	touch $@

# One rule check, and one route again of the nets that its markers name
.PHONY: metal-check-session metal-fix-session
metal-check-session:
	$(call metal_stage,6_4_$(METAL_PASS),METAL=$(METAL) BUILD=$(METAL) PASS=$(METAL_PASS) \
	  $(OPENROAD) -exit -no_init eco/metal_check.tcl)
	@grep "^check: " $(METAL)/logs/6_4_$(METAL_PASS).log

metal-fix-session:
	$(call metal_stage,6_5_route_$(METAL_PASS),METAL=$(METAL) BUILD=$(METAL) FIX=$(METAL)/reports/$(METAL_PASS) \
	  $(OPENROAD) -exit -no_init eco/metal_route.tcl)
	@grep "^route: " $(METAL)/logs/6_5_route_$(METAL_PASS).log
	$(call metal_stage,6_6_splice_$(METAL_PASS),METAL=$(METAL) BUILD=$(METAL) FIX=$(METAL)/reports/$(METAL_PASS) \
	  $(OPENROAD) -exit -no_init eco/metal_splice.tcl)
	@grep "^splice: .* copied" $(METAL)/logs/6_6_splice_$(METAL_PASS).log

$(METAL)/6_final.odb $(METAL)/6_final.v $(METAL)/6_final.def $(METAL)/6_final.spef: $(METAL)/6_final.done ;

# Timing of both modes at SS, TT and FF, one session apiece, side by side, with the clock trees and the picture
$(METAL)/reports/routed.png: $(METAL)/metal-final.stamp $(METAL)/6_final.done
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    ( BUILD=$(METAL) STAGE=6_final MODE=$$mode CORNER=$$corner SPEF=$(METAL)/6_final.spef THREADS=1 \
	      $(OPENROAD) -exit -no_init flow/compact/timing.tcl > $(METAL)/logs/6_final_timing_$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(METAL)/logs/6_final_timing_$${mode}_$$corner.status ) & \
	  done; \
	done; \
	wait; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    [ "$$(cat $(METAL)/logs/6_final_timing_$${mode}_$$corner.status)" = 0 ] || \
	      { echo "metal: timing in $$mode at $$corner failed"; exit 1; }; \
	    tail -n +2 $(METAL)/reports/timing_6_final_$${mode}_$$corner.txt; \
	  done; \
	done
	@for corner in SS FF; do \
	  DATABASE=$(METAL)/6_final.odb SPEF=$(METAL)/6_final.spef MODE=func CORNER=$$corner $(OPENROAD) -exit -no_init \
	    scripts/clock_tree.tcl > $(METAL)/logs/6_final_clock_tree_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
	  grep -E "insertion|skew" $(METAL)/logs/6_final_clock_tree_$$corner.log | sed "s/^/$$corner /"; \
	done
	$(MAKE) --no-print-directory metal-paths
	$(call metal_stage,6_image,BUILD=$(METAL) $(OPENROAD) -no_splash -gui flow/image_routed.tcl)
	$(call metal_stage,6_image_eco,DATABASE=$(METAL)/6_final.odb NETS=$(METAL)/reports/changed_nets.txt \
	  OUTPUT=$(METAL)/reports/metal_eco.png $(OPENROAD) -no_splash -gui eco/metal_image.tcl)

# Slack of the changed paths on release 2.1's layout and on the ECO's, both modes at SS, TT and FF
.PHONY: metal-paths
metal-paths: $(METAL)/6_1_edit.odb $(METAL)/6_final.done
	@for stage in before after; do \
	  for mode in func shift; do \
	    for corner in SS TT FF; do \
	      if [ $$stage = before ]; then layout=$(COMPACT)/6_final; else layout=$(METAL)/6_final; fi; \
	      ( BUILD=$(METAL) THREADS=1 MODE=$$mode CORNER=$$corner DATABASE=$$layout.odb SPEF=$$layout.spef \
	        NETS=$(METAL)/reports/changed_nets.txt REPORT=$(METAL)/reports/paths_$${stage}_$${mode}_$$corner.csv \
	        $(OPENROAD) -exit -no_init eco/metal_paths.tcl > $(METAL)/logs/paths_$${stage}_$${mode}_$$corner.log 2>&1; \
	        echo $$? > $(METAL)/logs/paths_$${stage}_$${mode}_$$corner.status ) & \
	    done; \
	  done; \
	  wait; \
	done; \
	for stage in before after; do \
	  for mode in func shift; do \
	    for corner in SS TT FF; do \
	      [ "$$(cat $(METAL)/logs/paths_$${stage}_$${mode}_$$corner.status)" = 0 ] || \
	        { echo "metal: paths $$stage in $$mode at $$corner failed"; exit 1; }; \
	      grep "^paths: $$mode" $(METAL)/logs/paths_$${stage}_$${mode}_$$corner.log | sed "s/^paths:/paths $$stage:/"; \
	    done; \
	  done; \
	done

$(METAL)/6_final.gds: $(METAL)/metal-gds.stamp $(METAL)/6_final.done
	$(call metal_stage,6_gds,$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(METAL)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7)
	@grep "^gds:" $(METAL)/logs/6_gds.log

# Sign-off of the ECO, then the own checks, the spare check and the mask change list on its layout
METAL_CHECKS := $(BUILD_ROOT)/metal_checks
SPARES_USED := eco/spares_used.csv
.PHONY: metal-signoff metal-own-checks metal-views metal-check-views
metal-signoff: $(METAL)/6_final.gds $(METAL)/reports/routed.png $(METAL)/1_synth.v $(COMPACT)/6_final.gds
	signoff run signoff/deframer_metal.toml -D compact=$(COMPACT) -D metal=$(METAL) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory metal-own-checks

# -o keeps that make from the stages behind the ECO's files, whose stamps would hash the release's RTL list.
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL) -o $(METAL)/6_final.odb -o $(METAL)/6_final.def \
  -o $(METAL)/6_final.spef -o $(METAL)/6_final.v -o $(METAL)/6_final.gds SPARES_USED=$(SPARES_USED)

metal-own-checks: $(METAL)/6_final.done $(METAL_SOURCE)/design.json
	$(METAL_MAKE) own-checks CHECKS_DIR=$(METAL_CHECKS) RTL_FILES="$$(jq -r '.files[]' $(METAL_SOURCE)/design.json)" \
	  XCHECK_NETLIST=$(METAL)/6_final.v CELL_MIX_DATABASE=$(METAL)/6_final.odb \
	  CLOCK_TREE_DATABASE=$(METAL)/6_final.odb CLOCK_TREE_SPEF=$(METAL)/6_final.spef \
	  SCAN_NETLIST=$(METAL)/6_final.v SCAN_CHAINS=$(COMPACT)/reports/scan_chains.txt SPARES_USED=$(SPARES_USED)
	$(MAKE) --no-print-directory metal-spares metal-test-spares metal-mask-changes metal-test-mask-changes

# The hand-off views from the ECO's database, with the spare report and the mask change list
metal-views: $(METAL)/6_final.gds $(METAL)/views/spares.csv $(METAL)/views/mask_changes.csv
	$(METAL_MAKE) views

metal-check-views: metal-views
	$(METAL_MAKE) check-views test-check-views

# Spare rules on the ECO's database, with the spares in use held to the committed table
METAL_SPARE_CHECK = DATABASE=$(METAL)/6_final.odb RULES=$(COMPACT_RULES) CHAINS=$(COMPACT)/reports/scan_chains.txt \
  SPARES_USED=$(SPARES_USED) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash scripts/check_spares.tcl
.PHONY: metal-spares metal-test-spares
metal-spares: $(METAL)/6_final.done $(SPARES_USED) | $(METAL_CHECKS)
	$(METAL_SPARE_CHECK) > $(METAL_CHECKS)/spares.log 2>&1 || { grep "^FAIL\|^spares:" $(METAL_CHECKS)/spares.log; exit 1; }
	@grep "^spares:" $(METAL_CHECKS)/spares.log

# Each bad case refused by its rule on the ECO's database
# The compact cases stay on release 2.1's database, since some edit by name spares that the ECO uses.
metal-test-spares: $(METAL)/6_final.done $(SPARES_USED) | $(METAL_CHECKS)
	@for case in tests/cases/metal_spare_*.tcl; do \
	  log=$(METAL_CHECKS)/$$(basename $$case .tcl).log; \
	  rule=$$(sed -n 's/^# Refused by: //p' $$case); \
	  [ -n "$$rule" ] || { echo "$$case: names no rule that must refuse it"; exit 1; }; \
	  if CASE=$$case $(METAL_SPARE_CHECK) > $$log 2>&1; then echo "$$case: accepted, but should be refused"; exit 1; fi; \
	  grep -q "^FAIL $$rule" $$log || { echo "$$case: refused, but not by its rule ($$rule), log in $$log"; exit 1; }; \
	  echo "$$case: refused, $$(grep -m1 "^FAIL $$rule" $$log)"; \
	done

$(METAL_CHECKS):
	mkdir -p $@

# The spare report with the views, each spare marked used or not with its function
$(METAL)/views/spares.csv: $(METAL)/6_final.done $(SPARES_USED) flow/compact/floorplan_rules.tcl \
    scripts/check_spares.tcl scripts/spare_rules.tcl
	mkdir -p $(METAL)/views
	REPORT=$@ $(METAL_SPARE_CHECK) > $(METAL)/logs/views_spares.log 2>&1 || { rm -f $@; tail -5 $(METAL)/logs/views_spares.log; exit 1; }
	@grep "^spares:" $(METAL)/logs/views_spares.log

# Mask change list: an XOR of release 2.1's GDS and the ECO's, layer by layer, for the hand-off views
# The list reads both files flat in one KLayout session on four threads, about two minutes on release 2.1's GDS.
# KLayout finishes its XOR before it acts on the TERM signal of timeout, so a KILL follows a minute later.
MASK_CHANGES = timeout -k 60 $(CHECK_TIMEOUT) $(KLAYOUT) -b -r scripts/mask_changes.py \
  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd threads=4 -rd old=$(COMPACT)/6_final.gds

.PHONY: metal-mask-changes metal-test-mask-changes
metal-mask-changes: $(METAL)/views/mask_changes.csv

$(METAL)/views/mask_changes.csv: $(COMPACT)/6_final.gds $(METAL)/6_final.gds scripts/mask_changes.py | $(METAL)/.folders
	mkdir -p $(METAL)/views
	@log=$(METAL)/logs/mask_changes.log; \
	$(MASK_CHANGES) -rd new=$(METAL)/6_final.gds -rd table=$@ > $$log 2>&1 || { status=$$?; rm -f $@; tail -5 $$log; \
	  echo "mask_changes: FAIL stopped with status $$status$$([ $$status = 124 -o $$status = 137 ] && \
	    echo ', a time-out'), log in $$log"; exit 1; }; \
	sed -n '/^mask_changes: wrote/,$$p' $$log

# A copy of release 2.1's GDS with one shape added must be listed with exactly the case's layers changed
metal-test-mask-changes: $(COMPACT)/6_final.gds | $(METAL_CHECKS)
	@case=tests/cases/mask_changes_added_shape.py; \
	work=$(METAL_CHECKS)/mask_changes_added_shape; \
	expected=$$(sed -n 's/^# Changed layers: //p' $$case); \
	[ -n "$$expected" ] || { echo "$$case: names no changed layer"; exit 1; }; \
	timeout -k 60 $(CHECK_TIMEOUT) $(KLAYOUT) -b -r $$case -rd gds=$(COMPACT)/6_final.gds -rd copy=$$work.gds \
	  > $${work}_copy.log 2>&1 || { tail -5 $${work}_copy.log; echo "$$case: FAIL no copy written"; exit 1; }; \
	grep "^added_shape: box" $${work}_copy.log; \
	$(MASK_CHANGES) -rd new=$$work.gds -rd table=$$work.csv > $$work.log 2>&1 || { status=$$?; tail -5 $$work.log; \
	  echo "$$case: FAIL the list stopped with status $$status$$([ $$status = 124 -o $$status = 137 ] && \
	    echo ', a time-out')"; exit 1; }; \
	sed -n '/^mask_changes: wrote/,$$p' $$work.log; \
	listed=$$(sed -n 's/^mask_changes: [0-9]* layers\{0,1\} differs\{0,1\}: //p' $$work.log); \
	[ "$$listed" = "$$expected" ] || { echo "$$case: FAIL listed '$$listed', expected '$$expected'"; exit 1; }; \
	rm -f $$work.gds; \
	echo "$$case: listed exactly $$listed, as expected"

# The ECO's function checks on the patched copy, for CI
metal-ci: $(METAL_SOURCE)/design.json
	signoff run signoff/deframer_metal.toml -D compact=$(COMPACT) -D metal=$(METAL) \
	  --only design,bench,coverage,mutants --out $(CI_OUT)/ci_metal -j 6

endif

.DEFAULT_GOAL := $(metal_default_goal)
