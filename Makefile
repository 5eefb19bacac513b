# Deframer implementation flow

DESIGN := deframer
BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/$(DESIGN)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys

# RTL from design.json, else the package first and the rest of rtl/
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
else
RTL_FILES ?= rtl/deframer_pkg.sv $(filter-out rtl/deframer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export FLOW_HOME BUILD THREADS RTL_FILES
export CORE_PERIOD_PS := 888.889
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export QT_QPA_PLATFORM := offscreen

# Inputs of each stage, whose content decides whether it runs again
SETUP := flow/setup.tcl
INPUTS_SYNTH := $(RTL_FILES) flow/synth.tcl
INPUTS_FLOORPLAN := $(SETUP) flow/scan.tcl flow/floorplan.tcl
INPUTS_PDN := $(SETUP) flow/power_grid.tcl
INPUTS_GPLACE := $(SETUP) flow/global_place.tcl $(SDC_FUNC)
INPUTS_PLACE := $(SETUP) flow/place.tcl $(SDC_FUNC)
INPUTS_REPORTS := $(SETUP) flow/report.tcl flow/image.tcl $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: all synth floorplan pdn gplace place ci ci-flow check-floorplan test-checks clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_gplace.odb
place: $(BUILD)/5_place.odb $(BUILD)/reports/placed.png

# A plain folder unless it was linked to a cache by hand
$(BUILD_ROOT):
	mkdir -p $(BUILD_ROOT)

$(BUILD)/.dir: | $(BUILD_ROOT)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	touch $@

# Rewrite a stamp only when the hash of its inputs changes, so that stages follow content, not dates
$(BUILD)/%.stamp: FORCE | $(BUILD)/.dir
	@{ cat $(INPUTS_$(shell echo $* | tr a-z A-Z)); echo "CORRELATOR_LENGTH=$(CORRELATOR_LENGTH)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Run one stage, keeping its log and run time
define run_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/run_times.txt
endef

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	@awk '/design hierarchy/{found=1} found && /deframer$$/{print "1_synth: " $$1 " cells, " $$2 " um2 with SRAMs"; exit}' \
	  $(BUILD)/reports/synth_area.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) -exit -no_init flow/floorplan.tcl)
	@grep "^floorplan:\|^scan:" $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp $(BUILD)/2_floorplan.odb
	$(call run_stage,3_pdn,$(OPENROAD) -exit -no_init flow/power_grid.tcl)

$(BUILD)/4_gplace.odb: $(BUILD)/gplace.stamp $(BUILD)/3_pdn.odb
	$(call run_stage,4_gplace,$(OPENROAD) -exit -no_init flow/global_place.tcl)

$(BUILD)/5_place.odb: $(BUILD)/place.stamp $(BUILD)/4_gplace.odb
	$(call run_stage,5_place,$(OPENROAD) -exit -no_init flow/place.tcl)

$(BUILD)/reports/placed.png: $(BUILD)/reports.stamp $(BUILD)/5_place.odb
	$(call run_stage,5_report_shift,MODE=shift $(OPENROAD) -exit -no_init flow/report.tcl)
	$(call run_stage,5_report_func,MODE=func $(OPENROAD) -exit -no_init flow/report.tcl)
	$(call run_stage,5_image,$(OPENROAD) -no_splash -gui flow/image.tcl)
	@cat $(BUILD)/reports/timing_func.txt $(BUILD)/reports/timing_shift.txt $(BUILD)/reports/utilisation.txt

# Through global placement, then hold the database and both modes' constraints to the flow's rules, and the
# placement to the floorplan and scan targets
ci-flow: $(BUILD)/4_gplace.odb
	$(call run_stage,ci_func,MODE=func $(OPENROAD) -exit -no_init flow/ci_checks.tcl)
	$(call run_stage,ci_shift,MODE=shift $(OPENROAD) -exit -no_init flow/ci_checks.tcl)
	$(call run_stage,ci_floorplan,DATABASE=$(BUILD)/4_gplace.odb LEGALISE=1 $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl)

# Hold the placed design to the floorplan and scan targets
CHECK_DATABASE ?= $(BUILD)/5_place.odb
check-floorplan: $(CHECK_DATABASE)
	DATABASE=$(CHECK_DATABASE) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Each bad case must be refused
test-checks: $(BUILD)/4_gplace.odb
	@for case in tests/cases/floorplan_*.tcl tests/cases/scan_*.tcl; do \
	  log=$(BUILD)/logs/$$(basename $$case .tcl).log; \
	  rule=$$(sed -n 's/^# Refused by: //p' $$case); \
	  [ -n "$$rule" ] || { echo "$$case: names no rule that must refuse it"; exit 1; }; \
	  if DATABASE=$(BUILD)/4_gplace.odb LEGALISE=1 CASE=$$case $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	      > $$log 2>&1; then \
	    echo "$$case: accepted, but should be refused"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$rule" $$log || { echo "$$case: refused, but not by its rule ($$rule), log in $$log"; exit 1; }; \
	  echo "$$case: refused, $$(grep -m1 "^FAIL .*$$rule" $$log)"; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration of release 2.2: the lock, the function checks of its patched copy, and its flow through
# global placement, after which the floorplan and constraint checks, stitcher guard and early sign-off run side by side
# The earlier releases keep only release 1.0's design check, since their sources reach the patched copy and they
# rebuild at their own commits.
CI_OUT := build/signoff
CI_LOGS := build/ci

# Run one step in the background, keeping its log, and its exit status and run time in seconds
define ci_step
( start=$$(date +%s); $(2) > $(CI_LOGS)/$(1).log 2>&1; echo $$? $$(( $$(date +%s) - start )) > $(CI_LOGS)/$(1).status ) &
endef

# Run the design, bench, coverage and mutants of ECO 3's mended copy
CI_FUNCTION = signoff run signoff/deframer_numbering.toml -D numbering=$(NUMBERING) \
  --only design,bench,coverage,mutants --out $(CI_OUT)/ci_function -j 6

# Run the lock with release 1.0's design check, because a run that judges nothing fails, as lock alone does in a
# clone that has no locked copy beside it
CI_LOCK := signoff run signoff/deframer.toml --only lock,design --out $(CI_OUT)/ci_lock

# The patched copies are made first, since the ECO's and the derivative's makes both read them. -o keeps each step
# after global placement from the stages behind its database, so that no two makes run one rule at once.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_OUT) $(CI_LOGS)
	@$(MAKE) --no-print-directory compact-source numbering-source
	@$(call ci_step,lock,$(CI_LOCK)) \
	$(call ci_step,function,$(CI_FUNCTION)) \
	$(call ci_step,compact_gplace,$(MAKE) --no-print-directory compact-gplace THREADS=8) \
	wait $$!; \
	if [ "$$(cut -d' ' -f1 $(CI_LOGS)/compact_gplace.status)" = 0 ]; then \
	  $(call ci_step,compact_flow,$(MAKE) --no-print-directory compact-ci-flow THREADS=2 -o $(COMPACT)/4_gplace.odb) \
	  $(call ci_step,compact_checks,$(MAKE) --no-print-directory -j 4 compact-test-checks compact-test-stitcher \
	    -o $(COMPACT)/4_gplace.odb) \
	  $(call ci_step,compact_early,$(MAKE) --no-print-directory compact-ci -o compact-ci-flow -o compact-test-checks \
	    -o compact-test-stitcher) \
	else \
	  for step in compact_flow compact_checks compact_early; do \
	    echo "not run: the compact derivative's global placement failed" > $(CI_LOGS)/$$step.log; \
	  done; \
	fi; \
	wait; \
	passed=0; failed=0; \
	for step in lock function compact_gplace compact_flow compact_checks compact_early; do \
	  echo "=== $$step"; tail -25 $(CI_LOGS)/$$step.log; \
	  status=1; seconds=0; \
	  [ -f $(CI_LOGS)/$$step.status ] && read status seconds < $(CI_LOGS)/$$step.status; \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$step passed, $$seconds s"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED, $$seconds s"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Back end: scan chains, clock trees, routing, GDS and sign-off
INPUTS_SCAN := $(SETUP) flow/scan_chains.tcl $(SDC_FUNC)
INPUTS_CTS := $(SETUP) flow/corner.tcl flow/corners.tcl flow/cts.tcl flow/cts_repair.tcl flow/shift_repair.tcl flow/timing.tcl scripts/clock_tree.tcl $(SDC_FUNC) $(SDC_SHIFT)
INPUTS_ROUTE := $(SETUP) flow/corners.tcl flow/route.tcl flow/clock_trim.tcl $(SDC_FUNC)
INPUTS_DETAIL := $(SETUP) flow/detail_route.tcl
INPUTS_ECO := $(SETUP) flow/corners.tcl flow/extract.tcl flow/eco.tcl flow/eco_round.sh flow/finish.tcl $(SDC_FUNC) $(SDC_SHIFT)
INPUTS_FINAL := $(SETUP) flow/corner.tcl flow/timing.tcl flow/image_routed.tcl scripts/clock_tree.tcl $(SDC_FUNC) $(SDC_SHIFT)
INPUTS_GDS := flow/gds.py
KLAYOUT ?= klayout

.PHONY: scan cts route final gds signoff
scan: $(BUILD)/5_scan.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/6_final.odb
final: $(BUILD)/reports/routed.png
gds: $(BUILD)/6_final.gds

# Timing of one stage in each mode at each corner, one session apiece, side by side
define timing_reports
	@for mode in func shift; do \
	  for corner in $(2); do \
	    ( STAGE=$(1) MODE=$$mode CORNER=$$corner SPEF=$(3) THREADS=1 $(OPENROAD) -exit -no_init flow/timing.tcl \
	      > $(BUILD)/logs/$(1)_timing_$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(BUILD)/logs/$(1)_timing_$${mode}_$$corner.status ) & \
	  done; \
	done; \
	wait; \
	for mode in func shift; do \
	  for corner in $(2); do \
	    [ "$$(cat $(BUILD)/logs/$(1)_timing_$${mode}_$$corner.status)" = 0 ] || { echo "$(1): timing in $$mode at $$corner failed"; exit 1; }; \
	    tail -n +2 $(BUILD)/reports/timing_$(1)_$${mode}_$$corner.txt; \
	  done; \
	done
endef

# Insertion delay and skew at every sink, SRAM clock pins included, in func at SS and FF
define clock_tree_reports
	@for corner in SS FF; do \
	  DATABASE=$(BUILD)/$(1).odb SPEF=$(2) MODE=func CORNER=$$corner $(OPENROAD) -exit -no_init scripts/clock_tree.tcl \
	    > $(BUILD)/logs/$(1)_clock_tree_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
	  grep -E "insertion|skew" $(BUILD)/logs/$(1)_clock_tree_$$corner.log | sed "s/^/$$corner /"; \
	done
endef

$(BUILD)/5_scan.odb: $(BUILD)/scan.stamp $(BUILD)/5_place.odb
	$(call run_stage,5_scan,$(OPENROAD) -exit -no_init flow/scan_chains.tcl)
	@grep "^scan:" $(BUILD)/logs/5_scan.log

$(BUILD)/6_cts.odb: $(BUILD)/cts.stamp $(BUILD)/5_scan.odb
	$(call run_stage,6_1_tree,$(OPENROAD) -exit -no_init flow/cts.tcl)
	@grep "^cts:" $(BUILD)/logs/6_1_tree.log
	$(call run_stage,6_2_repair,$(OPENROAD) -exit -no_init flow/cts_repair.tcl)
	$(call run_stage,6_3_shift,$(OPENROAD) -exit -no_init flow/shift_repair.tcl)
	$(call timing_reports,6_cts,SS FF,)
	$(call clock_tree_reports,6_cts,)

$(BUILD)/6_1_global_route.odb: $(BUILD)/route.stamp $(BUILD)/6_cts.odb
	$(call run_stage,6_route,$(OPENROAD) -exit -no_init flow/route.tcl)
	@grep "^route:\|worst slack" $(BUILD)/logs/6_route.log

$(BUILD)/6_1_route.odb: $(BUILD)/detail.stamp $(BUILD)/6_1_global_route.odb
	$(call run_stage,6_detail_route,$(OPENROAD) -exit -no_init flow/detail_route.tcl)
	@grep "^route:\|Total wire length\|Total number of vias" $(BUILD)/logs/6_detail_route.log

# Each ECO round repairs one mode on the parasitics extracted from the round before, then the rows are filled
$(BUILD)/6_final.odb: $(BUILD)/eco.stamp $(BUILD)/6_1_route.odb
	$(call run_stage,6_extract_route,STAGE=6_1_route $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call run_stage,6_eco_func,sh flow/eco_round.sh func 6_1_route 6_2_eco_func)
	$(call run_stage,6_extract_func,STAGE=6_2_eco_func $(OPENROAD) -exit -no_init flow/extract.tcl)
	$(call run_stage,6_eco_shift,sh flow/eco_round.sh shift 6_2_eco_func 6_3_eco_shift)
	$(call run_stage,6_finish,FINISH_IN=6_3_eco_shift $(OPENROAD) -exit -no_init flow/finish.tcl)
	$(call run_stage,6_extract_final,STAGE=6_final $(OPENROAD) -exit -no_init flow/extract.tcl)
	@grep -h "^eco:\|worst slack" $(BUILD)/logs/6_eco_func.log $(BUILD)/logs/6_eco_shift.log

# The routed layout's netlist, DEF and parasitics come with its database
$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

$(BUILD)/reports/routed.png: $(BUILD)/final.stamp $(BUILD)/6_final.odb
	$(call timing_reports,6_final,SS TT FF,$(BUILD)/6_final.spef)
	$(call clock_tree_reports,6_final,$(BUILD)/6_final.spef)
	$(call run_stage,6_image,$(OPENROAD) -no_splash -gui flow/image_routed.tcl)

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp $(BUILD)/6_final.odb
	$(call run_stage,6_gds,$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7)
	@grep "^gds:" $(BUILD)/logs/6_gds.log

# The whole flow, then every sign-off check on its results
signoff: $(BUILD)/6_final.gds $(BUILD)/reports/routed.png
	signoff run signoff/deframer.toml -D build=$(BUILD) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks XCHECK_NETLIST=$(BUILD)/6_final.v CELL_MIX_DATABASE=$(BUILD)/6_final.odb \
	  CLOCK_TREE_DATABASE=$(BUILD)/6_final.odb CLOCK_TREE_SPEF=$(BUILD)/6_final.spef

# The project's own checks
include scripts/checks.mk
include flow/views.mk
include eco/eco.mk
include flow/compact/compact.mk
include eco/numbering.mk
