# Hand-off views for chip integration

# Leave the including makefile's default goal as it was
views_default_goal := $(.DEFAULT_GOAL)

FINAL_ODB ?= $(BUILD)/6_final.odb
FINAL_GDS ?= $(BUILD)/6_final.gds
FINAL_SPEF ?= $(BUILD)/6_final.spef
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_checks
OPENROAD ?= openroad
TCLSH ?= tclsh

# Four threads a session unless THREADS is given on the command line or in the environment
VIEW_THREADS := $(if $(filter command line environment,$(origin THREADS)),$(THREADS),4)
VIEW_SESSION = THREADS=$(VIEW_THREADS) $(OPENROAD) -threads $(VIEW_THREADS) -exit -no_init -no_splash

VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/deframer_$(mode)_$(corner)))
VIEW_FILES := $(VIEWS_DIR)/deframer.gds $(VIEWS_DIR)/deframer.lef $(VIEWS_DIR)/deframer.v $(VIEWS_DIR)/deframer_pg.v \
  $(VIEWS_DIR)/deframer.spef $(VIEWS_DIR)/deframer_pins.csv $(VIEWS_DIR)/hold_buffers.txt \
  $(addsuffix .sdc,$(VIEW_TIMING)) $(addsuffix .lib,$(VIEW_TIMING))

# Mode and corner of a view named deframer_MODE_CORNER
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(word 2,$(subst _, ,$(1))))))
view_sdc = $(if $(filter shift,$(call view_mode,$(1))),$(SDC_SHIFT),$(SDC_FUNC))

.PHONY: views check-views test-check-views pin-order integration-tables
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

$(VIEWS_DIR): | $(BUILD)/.dir
	mkdir -p $@

$(VIEWS_DIR)/deframer.gds: $(FINAL_GDS) | $(VIEWS_DIR)
	cp $< $@

# One extraction serves every corner, because the kit has one set of extraction rules (rcx_patterns.rules)
$(VIEWS_DIR)/deframer.spef: $(FINAL_SPEF) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/deframer.lef $(VIEWS_DIR)/deframer.v $(VIEWS_DIR)/deframer_pg.v &: $(FINAL_ODB) flow/abstract.tcl \
    | $(VIEWS_DIR)
	$(call run_stage,views_abstract,DATABASE=$(FINAL_ODB) VIEWS=$(VIEWS_DIR) $(VIEW_SESSION) flow/abstract.tcl)

$(VIEWS_DIR)/deframer_pins.csv: $(FINAL_ODB) flow/pin_order.tcl | $(VIEWS_DIR)
	$(call run_stage,views_pins,DATABASE=$(FINAL_ODB) OUTPUT=$@ $(VIEW_SESSION) flow/pin_order.tcl)

# Hand-off constraints with the port budgets resolved, one session per mode and corner
$(VIEWS_DIR)/deframer_%.sdc: $(FINAL_ODB) $(FINAL_SPEF) flow/handoff_sdc.tcl $(SETUP) $(SDC_FUNC) $(SDC_SHIFT) \
    | $(VIEWS_DIR)
	$(call run_stage,views_sdc_$*,MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) DATABASE=$(FINAL_ODB) \
	  SPEF=$(FINAL_SPEF) SDC=$(call view_sdc,$*) OUTPUT=$@ $(VIEW_SESSION) flow/handoff_sdc.tcl)

# Timing models from the hand-off constraints, one session per mode and corner
$(VIEWS_DIR)/deframer_%.lib: $(VIEWS_DIR)/deframer_%.sdc $(FINAL_ODB) $(FINAL_SPEF) flow/timing_model.tcl $(SETUP)
	$(call run_stage,views_lib_$*,MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) DATABASE=$(FINAL_ODB) \
	  SPEF=$(FINAL_SPEF) SDC=$< OUTPUT=$@ $(VIEW_SESSION) flow/timing_model.tcl)

# Hold buffers by cause, with the cell mix
$(VIEWS_DIR)/hold_buffers.txt: $(FINAL_ODB) scripts/cell_mix.tcl | $(VIEWS_DIR)
	$(call run_stage,views_hold_buffers,DATABASE=$(FINAL_ODB) $(VIEW_SESSION) scripts/cell_mix.tcl)
	grep "^cell_mix: " $(BUILD)/logs/views_hold_buffers.log > $@

# Regenerate the committed pin-order table from the final database
pin-order: $(FINAL_ODB)
	DATABASE=$(FINAL_ODB) OUTPUT=doc/pin_order.rst $(VIEW_SESSION) flow/pin_order.tcl

# Print the insertion and port budget tables of the integration notes from the views, captioned with RUN
RUN ?= the run of $(BUILD)
integration-tables: $(VIEW_FILES)
	VIEWS=$(VIEWS_DIR) RUN="$(RUN)" $(TCLSH) scripts/integration_tables.tcl

# Hold the views to each other and to the RTL
check-views: $(VIEW_FILES)
	VIEWS=$(VIEWS_DIR) WORK=$(VIEWS_WORK) $(TCLSH) scripts/check_views.tcl

# Each bad case must be refused by the rule that it breaks
define views_refused
	log=$(VIEWS_WORK)/$$(basename $(1) .tcl).log; \
	if CASE=$(1) VIEWS=$(VIEWS_DIR) WORK=$(VIEWS_WORK) $(TCLSH) scripts/check_views.tcl > $$log 2>&1; then \
	  echo "$(1): accepted, but should be refused"; exit 1; \
	fi; \
	grep -q "$(2)" $$log || { echo "$(1): not refused by its rule, log in $$log"; exit 1; }; \
	echo "$(1): refused, $$(grep -m1 "$(2)" $$log)"
endef

test-check-views: $(VIEW_FILES)
	@mkdir -p $(VIEWS_WORK)
	@$(call views_refused,tests/cases/check_views_lef_without_pin.tcl,^check_views: LEF: fec_data lacks bits 17 .*FAIL$$)
	@$(call views_refused,tests/cases/check_views_liberty_turned_pin.tcl,^check_views: Liberty .*: port pready is input.*FAIL$$)

.DEFAULT_GOAL := $(views_default_goal)
