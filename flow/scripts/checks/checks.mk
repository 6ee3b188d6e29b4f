# ----------------------------------------------------------------------------
# checks.mk  Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, whose ORFS call, results and set-up it uses.
# Databases are read where the flow leaves them and never written.

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
CHECKS_DIR      = $(CHECKS_ROOT)/flow/scripts/checks
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(FLOW_RESULTS)
CHECKS_SDC     ?= $(CHECKS_ROOT)/flow/constraints/ulmac_func.sdc
CHECKS_CELLS    = $(FLOW_SETUP)/cells.tcl
CHECKS_RC       = $(FLOW_SETUP)/layer_rc.tcl
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

CHECKS_STAGES      ?= 2_floorplan 3_place 4_cts 5_route 6_final
CHECKS_CLOCK_ODB   ?= $(CHECKS_RESULTS)/4_cts.odb
CHECKS_CLOCK_SPEF  ?=
CHECKS_GRT_ODB     ?= $(CHECKS_RESULTS)/5_1_grt.odb
CHECKS_FINAL_ODB   ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_FINAL_SPEF  ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_ROUTE_ODB   ?= $(CHECKS_RESULTS)/5_route.odb
CHECKS_ROUTE_SPEF  ?= $(FLOW_BUILD)/eco/eco_swap_input.spef
CHECKS_SELFTEST_ODB ?= $(CHECKS_RESULTS)/2_floorplan.odb

checks_libs = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
CHECKS_LIBS_slow    = $(call checks_libs,SLOW_LIB_FILES)
CHECKS_LIBS_fast    = $(call checks_libs,FAST_LIB_FILES)
CHECKS_LIBS_typical = $(call checks_libs,TC_NLDM_LIB_FILES) $(call checks_libs,ADDITIONAL_LIBS)

# Runs one check with its log; passes only on exit 0 and the script's PASS line
#   $(1) log  $(2) summary word  $(3) command
checks_run = \
    mkdir -p $(dir $(1)); \
    $(3) > $(1) 2>&1; status=$$?; \
    grep -E "^(PASS|FAIL|N/A) " $(1); \
    if [ $$status -ne 0 ] || ! grep -q "^$(2): PASS" $(1); then \
        grep -E "^$(2): |rror" $(1) | tail -3; echo "$(2): FAIL (log $(1))"; failed=1; \
    fi

.PHONY: checks check-reset check-cells check-utilization check-clocks check-correlation ir-diagnostic grid-trial checks-selftest

checks: check-reset check-cells check-utilization check-clocks check-correlation

# ============================================================================
# Reset
# ============================================================================

check-reset:
	bash $(CHECKS_DIR)/reset_sim.sh $(CHECKS_ROOT)/rtl $(CHECKS_BUILD)/reset

# ============================================================================
# Cell lists, every stage that exists
# ============================================================================

check-cells:
	@failed=0; checked=0; \
	for stage in $(CHECKS_STAGES); do \
	    odb=$(CHECKS_RESULTS)/$$stage.odb; \
	    [ -f $$odb ] || { echo "cell_lists: $$stage.odb not built yet, not checked"; continue; }; \
	    checked=$$((checked + 1)); echo "== $$stage"; \
	    $(call checks_run,$(CHECKS_BUILD)/cells/$$stage.log,cell_lists, \
	        CHECK_ODB=$$odb CHECK_CELLS_TCL=$(CHECKS_CELLS) $(CHECKS_OPENROAD) $(CHECKS_DIR)/cell_lists.tcl); \
	done; \
	[ $$checked -gt 0 ] || { echo "cell_lists: FAIL (no stage database in $(CHECKS_RESULTS))"; failed=1; }; \
	exit $$failed

# ============================================================================
# Utilization and outline of the floorplan
# ============================================================================

check-utilization:
	@failed=0; \
	$(call checks_run,$(CHECKS_BUILD)/utilization.log,utilization, \
	    CHECK_ODB=$(CHECKS_RESULTS)/2_floorplan.odb $(CHECKS_OPENROAD) $(CHECKS_DIR)/utilization.tcl); \
	exit $$failed

# ============================================================================
# Clock tree, one session per corner
# ============================================================================

# At CTS the parasitics are estimated; give CHECKS_CLOCK_ODB and
# CHECKS_CLOCK_SPEF for the final layout, or CHECKS_CLOCK_ESTIMATE =
# global_routing for a global-route database.
CHECKS_CLOCK_ESTIMATE ?=
check-clocks:
	@failed=0; \
	for corner in slow fast typical; do \
	    echo "== $$corner"; \
	    libs="$(CHECKS_LIBS_slow)"; \
	    [ $$corner = fast ] && libs="$(CHECKS_LIBS_fast)"; \
	    [ $$corner = typical ] && libs="$(CHECKS_LIBS_typical)"; \
	    $(call checks_run,$(CHECKS_BUILD)/clocks/$$corner.log,clock_tree, \
	        CHECK_ODB=$(CHECKS_CLOCK_ODB) CHECK_SDC=$(CHECKS_SDC) CHECK_LIBS="$$libs" CHECK_CORNER=$$corner \
	        CHECK_LAYER_RC=$(CHECKS_RC) CHECK_SPEF=$(CHECKS_CLOCK_SPEF) CHECK_ESTIMATE=$(CHECKS_CLOCK_ESTIMATE) \
	        $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock_tree.tcl); \
	done; \
	exit $$failed

# ============================================================================
# Correlation of estimates with extraction
# ============================================================================

checks_correlation = CHECK_SDC=$(CHECKS_SDC) CHECK_LIBS="$(CHECKS_LIBS_slow)" CHECK_LAYER_RC=$(CHECKS_RC)

# The routed slack is read before the repair stage, from the routed
# database and the extraction that the repair stage takes as its input,
# since the stage's swaps drive the final slack to just above 0 ps
check-correlation:
	@failed=0; \
	$(call checks_run,$(CHECKS_BUILD)/correlation/wire_cap.log,correlation, \
	    $(checks_correlation) CHECK_MEASURE=wire_cap CHECK_ODB=$(CHECKS_GRT_ODB) CHECK_SPEF=$(CHECKS_FINAL_SPEF) \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/correlation.tcl); \
	$(call checks_run,$(CHECKS_BUILD)/correlation/slack_cts.log,correlation, \
	    $(checks_correlation) CHECK_MEASURE=setup_slack CHECK_ODB=$(CHECKS_RESULTS)/4_cts.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/correlation.tcl); \
	$(call checks_run,$(CHECKS_BUILD)/correlation/slack_route.log,correlation, \
	    $(checks_correlation) CHECK_MEASURE=setup_slack CHECK_ODB=$(CHECKS_ROUTE_ODB) CHECK_SPEF=$(CHECKS_ROUTE_SPEF) \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/correlation.tcl); \
	$(call checks_run,$(CHECKS_BUILD)/correlation/slack.log,correlation, \
	    python3 $(CHECKS_DIR)/correlation.py --cts $(CHECKS_BUILD)/correlation/slack_cts.log \
	        --route $(CHECKS_BUILD)/correlation/slack_route.log); \
	exit $$failed

# ============================================================================
# Static IR drop: grid-trial report
# ============================================================================

# Sign-off's ir group judges the layout. ir-diagnostic prints each rail's
# worst drop without a verdict, for grid trials on any database that
# carries the grid: the 256x128 SRAM at 4 mW, the 256x64 and 32x46 at the
# 3.09 mW of their Liberty, every cell at OpenSTA's default activity, and
# the supply of the typical corner.
CHECKS_IR_SOURCES ?= $(CHECKS_ROOT)/signoff/ulmac.power.toml
CHECKS_IR_ODB     ?= $(CHECKS_FINAL_ODB)
CHECKS_IR_SPEF    ?= $(CHECKS_FINAL_SPEF)
CHECKS_MACRO_MW    = fakeram_256x128=4.0 fakeram_256x64=3.09 fakeram_32x46=3.09
CHECKS_SUPPLY_V    = 0.7
CHECKS_IR_SCRIPT   = $(CHECKS_ROOT)/flow/scripts/power/ir_diagnostic.tcl

checks_ir = CHECK_SDC=$(CHECKS_SDC) CHECK_LIBS="$(CHECKS_LIBS_typical)" \
    CHECK_MACRO_MW="$(CHECKS_MACRO_MW)" CHECK_SUPPLY_V=$(CHECKS_SUPPLY_V)

ir-diagnostic:
	@mkdir -p $(CHECKS_BUILD)/ir
	$(checks_ir) CHECK_ODB=$(CHECKS_IR_ODB) CHECK_SPEF=$(CHECKS_IR_SPEF) CHECK_SOURCES=$(CHECKS_IR_SOURCES) \
	CHECK_WORK=$(CHECKS_BUILD)/ir $(CHECKS_OPENROAD) $(CHECKS_IR_SCRIPT) \
	    > $(CHECKS_BUILD)/ir/ir_diagnostic.log 2>&1 || { tail -20 $(CHECKS_BUILD)/ir/ir_diagnostic.log; exit 1; }
	@grep "^ir_diagnostic: " $(CHECKS_BUILD)/ir/ir_diagnostic.log

# The grid of a layout rebuilt from a grid script (GRID_TRIAL_PDN), then
# the IR report on the copy. Signal wires and parasitics stay as they are,
# and the unchanged grid script must give the layout's own figures.
GRID_TRIAL_PDN ?= $(CHECKS_ROOT)/flow/scripts/floorplan/pdn.tcl
GRID_TRIAL_IN  ?= $(CHECKS_FINAL_ODB)
GRID_TRIAL_DIR ?= $(CHECKS_BUILD)/grid_trial

grid-trial:
	@mkdir -p $(GRID_TRIAL_DIR)
	GRID_TRIAL_IN=$(GRID_TRIAL_IN) GRID_TRIAL_PDN=$(GRID_TRIAL_PDN) GRID_TRIAL_ODB=$(GRID_TRIAL_DIR)/grid_trial.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/flow/scripts/power/grid_trial.tcl \
	    > $(GRID_TRIAL_DIR)/grid_trial.log 2>&1 || { tail -20 $(GRID_TRIAL_DIR)/grid_trial.log; exit 1; }
	@grep "^grid_trial: " $(GRID_TRIAL_DIR)/grid_trial.log
	@$(MAKE) --no-print-directory ir-diagnostic CHECKS_BUILD=$(GRID_TRIAL_DIR) CHECKS_IR_ODB=$(GRID_TRIAL_DIR)/grid_trial.odb

# ============================================================================
# Self-test: every bad input must fail its check on the item it names
# ============================================================================

# $(1) case  $(2) log  $(3) command; the case's 'expect:' line names the item
checks_expect = \
    expect=$$(sed -n 's/^\(\# \)\?expect: //p' $(1) | head -1); \
    mkdir -p $(dir $(2)); \
    $(3) > $(2) 2>&1; status=$$?; \
    if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -q "^$$expect" $(2); then \
        echo "selftest $$(basename $(1)): failed as expected: $$(grep -m1 "^$$expect" $(2) | cut -c1-150)"; \
    else \
        echo "selftest $$(basename $(1)): NOT caught, expected '$$expect' and a failing exit (log $(2))"; failed=1; \
    fi

CHECKS_SELFTEST = $(CHECKS_BUILD)/selftest

checks-selftest:
	@failed=0; \
	input=$(CHECKS_ROOT)/tests/cases/checks_reset_unreset_valid.patch; \
	rm -rf $(CHECKS_SELFTEST)/reset && mkdir -p $(CHECKS_SELFTEST)/reset && cp -r $(CHECKS_ROOT)/rtl $(CHECKS_SELFTEST)/reset/; \
	if (cd $(CHECKS_SELFTEST)/reset && patch -s -p1 < $$input); then \
	    $(call checks_expect,$$input,$(CHECKS_SELFTEST)/reset.log, \
	        bash $(CHECKS_DIR)/reset_sim.sh $(CHECKS_SELFTEST)/reset/rtl $(CHECKS_SELFTEST)/reset/sim); \
	else \
	    echo "selftest $$(basename $$input): NOT run, the patch no longer applies to rtl/"; failed=1; \
	fi; \
	for input in $(CHECKS_ROOT)/tests/cases/checks_cells_*.tcl $(CHECKS_ROOT)/tests/cases/checks_utilization_*.tcl; do \
	    name=$$(basename $$input .tcl); bad=$(CHECKS_SELFTEST)/$$name.odb; \
	    if ! CASE_IN=$(CHECKS_SELFTEST_ODB) CASE_OUT=$$bad $(CHECKS_OPENROAD) $$input > $(CHECKS_SELFTEST)/$$name.build.log 2>&1; then \
	        echo "selftest $$name: NOT run, the bad database was not built (log $(CHECKS_SELFTEST)/$$name.build.log)"; failed=1; continue; \
	    fi; \
	    script=cell_lists; [ "$${name#checks_utilization_}" = "$$name" ] || script=utilization; \
	    $(call checks_expect,$$input,$(CHECKS_SELFTEST)/$$name.log, \
	        CHECK_ODB=$$bad CHECK_CELLS_TCL=$(CHECKS_CELLS) $(CHECKS_OPENROAD) $(CHECKS_DIR)/$$script.tcl); \
	    rm -f $$bad; \
	done; \
	input=$(CHECKS_ROOT)/tests/cases/checks_clock_slew_limit.sdc; \
	odb=$(CHECKS_CLOCK_ODB); [ -f $$odb ] || odb=$(CHECKS_RESULTS)/3_place.odb; \
	[ -f $$odb ] || odb=$(CHECKS_RESULTS)/3_3_place_gp.odb; \
	$(call checks_expect,$$input,$(CHECKS_SELFTEST)/checks_clock_slew_limit.log, \
	    CHECK_ODB=$$odb CHECK_SDC=$$input CHECK_LIBS="$(CHECKS_LIBS_slow)" CHECK_CORNER=slow \
	    CHECK_LAYER_RC=$(CHECKS_RC) $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock_tree.tcl); \
	input=$(CHECKS_ROOT)/tests/cases/checks_correlation_cts.log; \
	$(call checks_expect,$$input,$(CHECKS_SELFTEST)/checks_correlation.log, \
	    python3 $(CHECKS_DIR)/correlation.py --cts $$input --route $(CHECKS_ROOT)/tests/cases/checks_correlation_route.log); \
	input=$(CHECKS_ROOT)/tests/cases/checks_correlation_repaired.log; \
	$(call checks_expect,$$input,$(CHECKS_SELFTEST)/checks_correlation_repaired.log, \
	    python3 $(CHECKS_DIR)/correlation.py --cts 10.0 --route $$input); \
	$(MAKE) --no-print-directory setup-selftest || failed=1; \
	exit $$failed
