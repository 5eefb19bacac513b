# Compact derivative: release 2.2's function on a smaller outline

# Leave the including makefile's default goal as it was
compact_default_goal := $(.DEFAULT_GOAL)

COMPACT ?= $(BUILD_ROOT)/compact

# The release rules that COMPACT_MAKE runs on the derivative's folder would meet these rules for the same files
ifneq ($(abspath $(BUILD)),$(abspath $(COMPACT)))

# Release 2.2's source: the frozen RTL, bench and documents with ECO 1's, ECO 2's and the repairs' patches
COMPACT_SOURCE := $(COMPACT)/source
COMPACT_RTL_PATCHES := $(ECO_PATCHES) eco/loss_by_misses.patch eco/loss_by_misses_bench.patch eco/repairs.patch
COMPACT_PATCHES := $(COMPACT_RTL_PATCHES) eco/repairs_bench.patch eco/documents.patch
COMPACT_RTL = $$(jq -r '.files[]' $(COMPACT_SOURCE)/design.json)
COMPACT_SDC := $(SDC_FUNC) $(SDC_SHIFT)

# Inputs of each stage, whose content decides whether it runs again
# Synthesis hashes only the patches that reach the RTL, so that a change of the bench or the documents leaves the
# layout as it is.
INPUTS_COMPACT_SOURCE := $(COMPACT_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv sim/*.sv doc/*.rst) design.json
INPUTS_COMPACT_SYNTH := $(COMPACT_RTL_PATCHES) $(RTL_FILES) design.json flow/synth.tcl
INPUTS_COMPACT_FLOORPLAN := $(SETUP) flow/scan.tcl flow/compact/floorplan.tcl
INPUTS_COMPACT_PDN := $(SETUP) flow/compact/power_grid.tcl
INPUTS_COMPACT_GPLACE := $(SETUP) flow/compact/global_place.tcl flow/compact/spares.tcl $(SDC_FUNC)
INPUTS_COMPACT_PLACE := $(INPUTS_PLACE)
INPUTS_COMPACT_REPORTS := $(INPUTS_REPORTS)
INPUTS_COMPACT_SCAN := $(INPUTS_SCAN) flow/compact/scan_chains.tcl
INPUTS_COMPACT_CTS := $(SETUP) flow/corners.tcl flow/cts.tcl flow/cts_repair.tcl flow/shift_repair.tcl \
  flow/compact/corner.tcl flow/compact/timing.tcl scripts/clock_tree.tcl $(COMPACT_SDC)
INPUTS_COMPACT_ROUTE := $(INPUTS_ROUTE)
INPUTS_COMPACT_DETAIL := $(INPUTS_DETAIL)
INPUTS_COMPACT_REPAIR := $(SETUP) flow/finish.tcl flow/extract.tcl flow/compact/slew.tcl eco/repair.tcl eco/cells.tcl \
  eco/reroute.tcl flow/compact/reroute_again.tcl $(COMPACT_SDC)
INPUTS_COMPACT_FINAL := $(SETUP) flow/compact/corner.tcl flow/compact/timing.tcl flow/image_routed.tcl \
  scripts/clock_tree.tcl $(COMPACT_SDC)
INPUTS_COMPACT_GDS := flow/gds.py

.PHONY: compact-source compact-synth compact-floorplan compact-pdn compact-gplace compact-place compact-scan compact-cts \
  compact-route compact compact-final compact-gds compact-signoff compact-own-checks compact-views \
  compact-check-views compact-ci compact-ci-flow compact-check-floorplan compact-test-checks
compact-source: $(COMPACT_SOURCE)/design.json
compact-synth: $(COMPACT)/1_synth.v
compact-floorplan: $(COMPACT)/2_floorplan.odb
compact-pdn: $(COMPACT)/3_pdn.odb
compact-gplace: $(COMPACT)/4_gplace.odb
compact-place: $(COMPACT)/5_place.odb $(COMPACT)/reports/placed.png
compact-scan: $(COMPACT)/5_scan.odb
compact-cts: $(COMPACT)/6_cts.odb
compact-route: $(COMPACT)/6_1_route.odb
compact: $(COMPACT)/6_final.odb
compact-final: $(COMPACT)/reports/routed.png
compact-gds: $(COMPACT)/6_final.gds

$(COMPACT)/.folders: | $(BUILD_ROOT)
	mkdir -p $(COMPACT)/logs $(COMPACT)/reports
	touch $@

$(COMPACT)/%.stamp: FORCE | $(COMPACT)/.folders
	@{ cat $(INPUTS_$(shell echo $* | tr a-z- A-Z_)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Run one stage of the derivative, keeping its log and run time
define compact_stage
	@echo "compact $(1): started"
	@start=$$(date +%s); \
	BUILD=$(COMPACT) $(2) > $(COMPACT)/logs/$(1).log 2>&1 || { tail -20 $(COMPACT)/logs/$(1).log; \
	  echo "compact $(1): failed"; exit 1; }; \
	echo "compact $(1): $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT)/logs/run_times.txt
endef

# Timing of one stage in each mode at each corner, one session apiece, side by side
define compact_timing
	@for mode in func shift; do \
	  for corner in $(2); do \
	    ( BUILD=$(COMPACT) STAGE=$(1) MODE=$$mode CORNER=$$corner SPEF=$(3) THREADS=1 \
	      $(OPENROAD) -exit -no_init flow/compact/timing.tcl > $(COMPACT)/logs/$(1)_timing_$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(COMPACT)/logs/$(1)_timing_$${mode}_$$corner.status ) & \
	  done; \
	done; \
	wait; \
	for mode in func shift; do \
	  for corner in $(2); do \
	    [ "$$(cat $(COMPACT)/logs/$(1)_timing_$${mode}_$$corner.status)" = 0 ] || \
	      { echo "compact $(1): timing in $$mode at $$corner failed"; exit 1; }; \
	    tail -n +2 $(COMPACT)/reports/timing_$(1)_$${mode}_$$corner.txt; \
	  done; \
	done
endef

# Insertion delay and skew at every sink, SRAM clock pins included, in func at SS and FF
define compact_clock_tree
	@for corner in SS FF; do \
	  DATABASE=$(COMPACT)/$(1).odb SPEF=$(2) MODE=func CORNER=$$corner $(OPENROAD) -exit -no_init \
	    scripts/clock_tree.tcl > $(COMPACT)/logs/$(1)_clock_tree_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
	  grep -E "insertion|skew" $(COMPACT)/logs/$(1)_clock_tree_$$corner.log | sed "s/^/$$corner /"; \
	done
endef

# Copy the frozen sources and apply the patches in order; the copy's design.json names its own files
$(COMPACT_SOURCE)/design.json: $(COMPACT)/compact-source.stamp
	rm -rf $(COMPACT_SOURCE) $(COMPACT_SOURCE).new
	mkdir -p $(COMPACT_SOURCE).new
	cp -r $(ECO_COPIED) $(COMPACT_SOURCE).new/
	for patch in $(COMPACT_PATCHES); do patch -s -p1 -d $(COMPACT_SOURCE).new < $$patch || exit 1; done
	jq --arg prefix $(COMPACT_SOURCE)/ $(ECO_PREFIX_PATHS) $(COMPACT_SOURCE).new/design.json \
	  > $(COMPACT_SOURCE).new/design.json.new
	mv $(COMPACT_SOURCE).new/design.json.new $(COMPACT_SOURCE).new/design.json
	mv $(COMPACT_SOURCE).new $(COMPACT_SOURCE)
	@echo "compact-source: $(COMPACT_PATCHES) applied to a copy in $(COMPACT_SOURCE)"

# Synthesise the patched copy
# The copy is made again whenever a document changes, so it orders the stage without dating it.
$(COMPACT)/1_synth.v: $(COMPACT)/compact-synth.stamp | $(COMPACT_SOURCE)/design.json
	$(call compact_stage,1_synth,RTL_FILES="$(COMPACT_RTL)" $(YOSYS) -c flow/synth.tcl)

$(COMPACT)/2_floorplan.odb: $(COMPACT)/compact-floorplan.stamp $(COMPACT)/1_synth.v
	$(call compact_stage,2_floorplan,$(OPENROAD) -exit -no_init flow/compact/floorplan.tcl)
	@grep "^floorplan:\|^scan:" $(COMPACT)/logs/2_floorplan.log

$(COMPACT)/3_pdn.odb: $(COMPACT)/compact-pdn.stamp $(COMPACT)/2_floorplan.odb
	$(call compact_stage,3_pdn,$(OPENROAD) -exit -no_init flow/compact/power_grid.tcl)
	@grep "^power_grid:" $(COMPACT)/logs/3_pdn.log

$(COMPACT)/4_gplace.odb: $(COMPACT)/compact-gplace.stamp $(COMPACT)/3_pdn.odb
	$(call compact_stage,4_gplace,$(OPENROAD) -exit -no_init flow/compact/global_place.tcl)

$(COMPACT)/5_place.odb: $(COMPACT)/compact-place.stamp $(COMPACT)/4_gplace.odb
	$(call compact_stage,5_place,$(OPENROAD) -exit -no_init flow/place.tcl)

$(COMPACT)/reports/placed.png: $(COMPACT)/compact-reports.stamp $(COMPACT)/5_place.odb
	$(call compact_stage,5_report_shift,MODE=shift $(OPENROAD) -exit -no_init flow/report.tcl)
	$(call compact_stage,5_report_func,MODE=func $(OPENROAD) -exit -no_init flow/report.tcl)
	$(call compact_stage,5_image,$(OPENROAD) -no_splash -gui flow/image.tcl)
	@cat $(COMPACT)/reports/timing_func.txt $(COMPACT)/reports/timing_shift.txt $(COMPACT)/reports/utilisation.txt

$(COMPACT)/5_scan.odb: $(COMPACT)/compact-scan.stamp $(COMPACT)/5_place.odb
	$(call compact_stage,5_scan,$(OPENROAD) -exit -no_init flow/compact/scan_chains.tcl)
	@grep "^scan:" $(COMPACT)/logs/5_scan.log

$(COMPACT)/6_cts.odb: $(COMPACT)/compact-cts.stamp $(COMPACT)/5_scan.odb
	$(call compact_stage,6_1_tree,$(OPENROAD) -exit -no_init flow/cts.tcl)
	@grep "^cts:" $(COMPACT)/logs/6_1_tree.log
	$(call compact_stage,6_2_repair,$(OPENROAD) -exit -no_init flow/cts_repair.tcl)
	$(call compact_stage,6_3_shift,$(OPENROAD) -exit -no_init flow/shift_repair.tcl)
	$(call compact_timing,6_cts,SS FF,)
	$(call compact_clock_tree,6_cts,)

$(COMPACT)/6_1_global_route.odb: $(COMPACT)/compact-route.stamp $(COMPACT)/6_cts.odb
	$(call compact_stage,6_route,$(OPENROAD) -exit -no_init flow/route.tcl)
	@grep "^route:\|worst slack" $(COMPACT)/logs/6_route.log

$(COMPACT)/6_1_route.odb: $(COMPACT)/compact-detail.stamp $(COMPACT)/6_1_global_route.odb
	$(call compact_stage,6_detail_route,$(OPENROAD) -exit -no_init flow/detail_route.tcl)
	@grep "^route:\|Total wire length\|Total number of vias" $(COMPACT)/logs/6_detail_route.log

# Route again in up to three fresh sessions while the stage before left markers, each over a wider window
# $(1) is the stage's database and $(2) its router report without .rpt; $(2).nets lists the nets to route again.
# A session that stops without writing the database leaves the list as it was for the next one.
define compact_reroute
	@for attempt in 1 2 3; do \
	  [ -f $(2).nets ] || break; \
	  $(MAKE) --no-print-directory compact-reroute-session COMPACT_DB=$(1) COMPACT_REPORT=$(2).rpt \
	    COMPACT_ATTEMPT=$$attempt COMPACT_LOG=$$(basename $(1) .odb)_again_$$attempt || \
	    echo "compact: attempt $$attempt stopped, $(2).nets kept"; \
	done; \
	if [ -f $(2).nets ]; then echo "compact: markers left on $$(wc -l < $(2).nets) nets after three fresh sessions"; exit 1; fi
endef

.PHONY: compact-reroute-session
compact-reroute-session:
	$(call compact_stage,$(COMPACT_LOG),ECO_DB=$(COMPACT_DB) ECO_REPORT=$(COMPACT_REPORT) ATTEMPT=$(COMPACT_ATTEMPT) \
	  $(OPENROAD) -exit -no_init flow/compact/reroute_again.tcl)
	@grep "^reroute: pass\|markers name\|more nets\|no markers\|left in markers" $(COMPACT)/logs/$(COMPACT_LOG).log

# Fill the routed rows and swap slow drivers of steep inputs to SLVT, then fix the last violations as ECO 1 did on
# its routed layout: each mode is repaired on the parasitics of the step before, at SS, TT and FF read as sign-off
# reads them, with new buffers in the fill and their nets routed by an incremental global route and the detailed
# router. The detailed route runs in the fresh sessions alone: in the repair's own session on this layout the router
# grew to 47 GB in its first pass and was killed.
# The repair of shift writes 6_final, so the stage ends on a marker file that only a whole run writes.
$(COMPACT)/6_final.done: $(COMPACT)/compact-repair.stamp $(COMPACT)/6_1_route.odb
	rm -f $@ $(COMPACT)/reports/eco_route_6_3_repair_func.nets $(COMPACT)/reports/eco_route_6_final.nets
	$(call compact_stage,6_finish,FINISH_IN=6_1_route $(OPENROAD) -exit -no_init flow/finish.tcl)
	mv $(COMPACT)/6_final.odb $(COMPACT)/6_2_filled.odb
	rm -f $(COMPACT)/6_final.def $(COMPACT)/6_final.v
	$(call compact_stage,6_extract_filled,STAGE=6_2_filled $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call compact_stage,6_slew,ECO_IN=6_2_filled ECO_OUT=6_2_slew $(OPENROAD) -exit -no_init flow/compact/slew.tcl)
	@grep "^slew: " $(COMPACT)/logs/6_slew.log
	$(call compact_stage,6_extract_slew,STAGE=6_2_slew $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call compact_stage,6_repair_func,ECO_MODE=func ECO_IN=6_2_slew ECO_OUT=6_3_repair_func ECO_ROUTE_LATER=1 \
	  $(OPENROAD) -exit -no_init eco/repair.tcl)
	$(call compact_reroute,$(COMPACT)/6_3_repair_func.odb,$(COMPACT)/reports/eco_route_6_3_repair_func)
	$(call compact_stage,6_extract_func,STAGE=6_3_repair_func $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call compact_stage,6_repair_shift,ECO_MODE=shift ECO_IN=6_3_repair_func ECO_OUT=6_final ECO_ROUTE_LATER=1 \
	  $(OPENROAD) -exit -no_init eco/repair.tcl)
	$(call compact_reroute,$(COMPACT)/6_final.odb,$(COMPACT)/reports/eco_route_6_final)
	$(call compact_stage,6_extract_final,STAGE=6_final $(OPENROAD) -exit -no_init flow/extract.tcl)
	@grep -h "^repair:\|^reroute:" $(COMPACT)/logs/6_repair_func.log $(COMPACT)/logs/6_repair_shift.log
	touch $@

$(COMPACT)/6_final.odb $(COMPACT)/6_final.v $(COMPACT)/6_final.def $(COMPACT)/6_final.spef: $(COMPACT)/6_final.done ;

$(COMPACT)/reports/routed.png: $(COMPACT)/compact-final.stamp $(COMPACT)/6_final.done
	$(call compact_timing,6_final,SS TT FF,$(COMPACT)/6_final.spef)
	$(call compact_clock_tree,6_final,$(COMPACT)/6_final.spef)
	$(call compact_stage,6_image,$(OPENROAD) -no_splash -gui flow/image_routed.tcl)

$(COMPACT)/6_final.gds: $(COMPACT)/compact-gds.stamp $(COMPACT)/6_final.done
	$(call compact_stage,6_gds,$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(COMPACT)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7)
	@grep "^gds:" $(COMPACT)/logs/6_gds.log

# Sign-off of the derivative, then the own checks on its layout
COMPACT_CHECKS := $(BUILD_ROOT)/compact_checks
compact-signoff: $(COMPACT)/6_final.gds $(COMPACT)/reports/routed.png $(COMPACT)/1_synth.v
	signoff run signoff/deframer_compact.toml -D compact=$(COMPACT) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory compact-own-checks compact-pointer-delays

# Worst Gray pointer bit against its 700 ps bound, and the widest spread within a pointer, at each corner
.PHONY: compact-pointer-delays
compact-pointer-delays: $(COMPACT)/6_final.done | $(COMPACT_CHECKS)
	@for corner in SS TT FF; do \
	  BUILD=$(COMPACT) DATABASE=$(COMPACT)/6_final.odb SPEF=$(COMPACT)/6_final.spef CORNER=$$corner THREADS=1 \
	    $(OPENROAD) -exit -no_init scripts/pointer_delays.tcl > $(COMPACT_CHECKS)/pointer_delays_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS TT FF; do \
	  grep -q "^pointer_delays: $$corner largest" $(COMPACT_CHECKS)/pointer_delays_$$corner.log || \
	    { tail -5 $(COMPACT_CHECKS)/pointer_delays_$$corner.log; echo "pointer_delays: $$corner did not finish"; exit 1; }; \
	  grep "^pointer_delays:" $(COMPACT_CHECKS)/pointer_delays_$$corner.log; \
	done

# -o keeps that make from the stages behind the derivative's files, whose stamps would hash the release's RTL list.
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) -o $(COMPACT)/6_final.odb -o $(COMPACT)/6_final.def \
  -o $(COMPACT)/6_final.spef -o $(COMPACT)/6_final.v -o $(COMPACT)/6_final.gds

compact-own-checks: $(COMPACT)/6_final.done $(COMPACT_SOURCE)/design.json
	$(COMPACT_MAKE) own-checks CHECKS_DIR=$(COMPACT_CHECKS) RTL_FILES="$(COMPACT_RTL)" \
	  XCHECK_NETLIST=$(COMPACT)/6_final.v CELL_MIX_DATABASE=$(COMPACT)/6_final.odb \
	  CLOCK_TREE_DATABASE=$(COMPACT)/6_final.odb CLOCK_TREE_SPEF=$(COMPACT)/6_final.spef \
	  SCAN_NETLIST=$(COMPACT)/6_final.v SCAN_CHAINS=$(COMPACT)/reports/scan_chains.txt
	$(MAKE) --no-print-directory compact-spares compact-test-spares

# Spare rules on the final database, and each bad case refused by its rule there too
SPARE_CHECK = DATABASE=$(COMPACT)/6_final.odb RULES=$(COMPACT_RULES) CHAINS=$(COMPACT)/reports/scan_chains.txt \
  timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash scripts/check_spares.tcl
.PHONY: compact-spares compact-test-spares
compact-spares: $(COMPACT)/6_final.done | $(COMPACT_CHECKS)
	$(SPARE_CHECK) > $(COMPACT_CHECKS)/spares.log 2>&1 || { grep "^FAIL\|^spares:" $(COMPACT_CHECKS)/spares.log; exit 1; }
	@grep "^spares:" $(COMPACT_CHECKS)/spares.log

compact-test-spares: $(COMPACT)/6_final.done | $(COMPACT_CHECKS)
	@for case in tests/cases/compact_spare_*.tcl; do \
	  log=$(COMPACT_CHECKS)/$$(basename $$case .tcl).log; \
	  rule=$$(sed -n 's/^# Refused by: //p' $$case); \
	  if CASE=$$case $(SPARE_CHECK) > $$log 2>&1; then echo "$$case: accepted, but should be refused"; exit 1; fi; \
	  grep -q "^FAIL $$rule" $$log || { echo "$$case: refused, but not by its rule ($$rule), log in $$log"; exit 1; }; \
	  echo "$$case: refused, $$(grep -m1 "^FAIL $$rule" $$log)"; \
	done

$(COMPACT_CHECKS):
	mkdir -p $@

# The hand-off views, with the spare report
compact-views: $(COMPACT)/6_final.gds $(COMPACT)/views/spares.csv
	$(COMPACT_MAKE) views

$(COMPACT)/views/spares.csv: $(COMPACT)/6_final.done flow/compact/floorplan_rules.tcl scripts/check_spares.tcl \
    scripts/spare_rules.tcl
	mkdir -p $(COMPACT)/views
	REPORT=$@ $(SPARE_CHECK) > $(COMPACT)/logs/views_spares.log 2>&1 || { rm -f $@; tail -5 $(COMPACT)/logs/views_spares.log; exit 1; }
	@grep "^spares:" $(COMPACT)/logs/views_spares.log

# Print the integration notes' table of clock leaf nets near each spare cluster (RUN names the run in its caption)
.PHONY: compact-spare-clocks
compact-spare-clocks: $(COMPACT)/6_final.done
	@DATABASE=$(COMPACT)/6_final.odb RUN="$(RUN)" $(OPENROAD) -exit -no_init -no_splash scripts/spare_clocks.tcl \
	  > $(COMPACT)/logs/spare_clocks.log 2>&1 || { tail -5 $(COMPACT)/logs/spare_clocks.log; exit 1; }
	@sed -n '/^\.\. Printed by/,$$p' $(COMPACT)/logs/spare_clocks.log

compact-check-views: compact-views
	$(COMPACT_MAKE) check-views test-check-views

# Through global placement, then the flow's rules on both modes' constraints and the compact floorplan check
COMPACT_RULES := flow/compact/floorplan_rules.tcl
compact-ci-flow: $(COMPACT)/4_gplace.odb
	$(call compact_stage,ci_func,MODE=func $(OPENROAD) -exit -no_init flow/ci_checks.tcl)
	$(call compact_stage,ci_shift,MODE=shift $(OPENROAD) -exit -no_init flow/ci_checks.tcl)
	$(call compact_stage,ci_floorplan,DATABASE=$(COMPACT)/4_gplace.odb LEGALISE=1 RULES=$(COMPACT_RULES) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl)

compact-check-floorplan: $(COMPACT)/4_gplace.odb
	DATABASE=$(COMPACT)/4_gplace.odb LEGALISE=1 RULES=$(COMPACT_RULES) $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl

# Each bad compact floorplan must be refused by its rule
# Each case is a target of its own, so that make -j runs them side by side.
COMPACT_CASES := $(patsubst tests/cases/%.tcl,%,$(wildcard tests/cases/compact_*.tcl))
compact-test-checks: $(addprefix compact-case-,$(COMPACT_CASES))

.PHONY: $(addprefix compact-case-,$(COMPACT_CASES))
$(addprefix compact-case-,$(COMPACT_CASES)): compact-case-%: $(COMPACT)/4_gplace.odb
	@case=tests/cases/$*.tcl; \
	log=$(COMPACT)/logs/$*.log; \
	rule=$$(sed -n 's/^# Refused by: //p' $$case); \
	[ -n "$$rule" ] || { echo "$$case: names no rule that must refuse it"; exit 1; }; \
	if DATABASE=$(COMPACT)/4_gplace.odb LEGALISE=1 RULES=$(COMPACT_RULES) CASE=$$case $(OPENROAD) -exit -no_init \
	    scripts/check_floorplan.tcl > $$log 2>&1; then \
	  echo "$$case: accepted, but should be refused"; exit 1; \
	fi; \
	grep -q "^FAIL .*$$rule" $$log || { echo "$$case: refused, but not by its rule ($$rule), log in $$log"; exit 1; }; \
	echo "$$case: refused, $$(grep -m1 "^FAIL .*$$rule" $$log)"

# Each bad copy of the constraints must be refused by the flow checks, and for its own rule only
# A case is a sed script on constraints/MODE.sdc, where MODE is the word after constraints_ in its name. The floorplan
# cases' target takes these cases too, so that CI's make -j 4 runs them beside the others.
CONSTRAINT_CASES := $(patsubst tests/cases/%.sed,%,$(wildcard tests/cases/constraints_*.sed))
.PHONY: compact-test-constraints $(addprefix compact-constraints-case-,$(CONSTRAINT_CASES))
compact-test-checks: compact-test-constraints
compact-test-constraints: $(addprefix compact-constraints-case-,$(CONSTRAINT_CASES))

$(addprefix compact-constraints-case-,$(CONSTRAINT_CASES)): compact-constraints-case-%: $(COMPACT)/4_gplace.odb
	@case=tests/cases/$*.sed; \
	mode=$$(echo $* | cut -d_ -f2); \
	sdc=constraints/$$mode.sdc; \
	copy=$(COMPACT)/logs/$*.sdc; \
	log=$(COMPACT)/logs/$*.log; \
	rule=$$(sed -n 's/^# Refused by: //p' $$case); \
	[ -n "$$rule" ] || { echo "$$case: names no rule that must refuse it"; exit 1; }; \
	[ -f $$sdc ] || { echo "$$case: no $$sdc for mode $$mode"; exit 1; }; \
	sed -f $$case $$sdc > $$copy; \
	cmp -s $$sdc $$copy && { echo "$$case: changes nothing in $$sdc"; exit 1; }; \
	if env BUILD=$(COMPACT) MODE=$$mode SDC_$$(echo $$mode | tr a-z A-Z)=$$copy $(OPENROAD) -exit -no_init \
	    flow/ci_checks.tcl > $$log 2>&1; then \
	  echo "$$case: accepted, but should be refused"; exit 1; \
	fi; \
	grep -q "^FAIL $$rule" $$log || { echo "$$case: refused, but not by its rule ($$rule), log in $$log"; exit 1; }; \
	if grep "^FAIL" $$log | grep -qv "^FAIL $$rule"; then \
	  echo "$$case: refused by another rule as well, log in $$log"; exit 1; \
	fi; \
	echo "$$case: refused, $$(grep -m1 "^FAIL $$rule" $$log)"; \
	grep "^checks: $$mode" $$log | sed "s|^|$$case: |"

# Each bad copy of the released stitcher must stop the compact stitcher's guard, and the good copy must pass it
# The guard runs in a folder of its own that holds the copy under the released name. Past the guard, the copy finds
# no database and stops, which is expected.
STITCHER_GUARD = scan: spare flops (spare_*) left out of the chains
.PHONY: compact-test-stitcher
compact-test-stitcher: | $(COMPACT)/.folders
	@for case in released tests/cases/stitcher_*.sed; do \
	  dir=$(COMPACT)/logs/guard_$$(basename $$case .sed); \
	  rm -rf $$dir; mkdir -p $$dir/flow/compact; \
	  cp flow/compact/scan_chains.tcl $$dir/flow/compact; \
	  if [ $$case = released ]; then \
	    cp flow/scan_chains.tcl $$dir/flow; \
	  else \
	    sed -f $$case flow/scan_chains.tcl > $$dir/flow/scan_chains.tcl; \
	    cmp -s flow/scan_chains.tcl $$dir/flow/scan_chains.tcl && { echo "$$case: changes nothing"; exit 1; }; \
	  fi; \
	  ( cd $$dir && timeout 300 $(OPENROAD) -exit -no_init flow/compact/scan_chains.tcl ) > $$dir.log 2>&1; \
	  if [ $$case = released ]; then \
	    grep -qF "$(STITCHER_GUARD)" $$dir.log || { echo "$$case: guard did not pass, log in $$dir.log"; exit 1; }; \
	    echo "$$case: guard passed"; \
	    continue; \
	  fi; \
	  rule=$$(sed -n 's/^# Refused by: //p' $$case); \
	  [ -n "$$rule" ] || { echo "$$case: names no rule that must refuse it"; exit 1; }; \
	  if grep -qF "$(STITCHER_GUARD)" $$dir.log || ! grep -q "$$rule" $$dir.log; then \
	    echo "$$case: not refused by the guard ($$rule), log in $$dir.log"; exit 1; \
	  fi; \
	  echo "$$case: refused, $$(grep -m1 -o "scan: .*$$rule" $$dir.log)"; \
	done

# The derivative's flow checks, early sign-off and floorplan check, for CI
compact-ci: compact-ci-flow compact-test-checks compact-test-stitcher
	signoff run signoff/deframer_compact.toml -D compact=$(COMPACT) --early $(COMPACT)/4_gplace.odb \
	  --out $(CI_OUT)/ci_compact_early -j 4

endif

.DEFAULT_GOAL := $(compact_default_goal)
