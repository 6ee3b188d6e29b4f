# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation and its self-test
# ----------------------------------------------------------------------------

SCAN_SCRIPTS ?= $(FLOW_ROOT)/flow/scripts/scan
SCAN_STAGE   ?= place
SCAN_ODB     ?= $(PLACED_ODB)
# The tree stage regroups the chains by clock leaf (restitch.tcl)
SCAN_CHAINS  ?= $(if $(filter place,$(SCAN_STAGE)),$(FLOW_RESULTS)/scan_chains.txt,$(FLOW_RESULTS)/scan_chains_cts.txt)
SCAN_OUT     ?= $(FLOW_BUILD)/scan
SCAN_JOBS    ?= 4

SHIFT_SIM = python3 $(SCAN_SCRIPTS)/shift_sim/shift_sim.py \
    --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --jobs $(SCAN_JOBS) \
    --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --models $(FLOW_ROOT)/sim

.PHONY: scan-check scan-selftest

# ============================================================================
# Shift through every chain
# ============================================================================

scan-check: $(SCAN_STAGE)
	$(SHIFT_SIM) --out $(SCAN_OUT)/check

# ============================================================================
# Self-test on broken chains
# ============================================================================

# Each case breaks one chain. The simulation must fail on exactly that chain
# and pass the other fifteen.
scan-selftest: $(SCAN_STAGE)
	@failed=0; \
	for case in $(FLOW_ROOT)/tests/cases/scan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(SCAN_OUT)/selftest/$$name.log; \
	    mkdir -p $(SCAN_OUT)/selftest; \
	    $(SHIFT_SIM) --out $(SCAN_OUT)/selftest/$$name --edit $$case > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^$$expect: FAIL" $$log && grep -q "^SCAN SHIFT FAIL: 1 of 16 chains" $$log; then \
	        echo "scan-selftest $$name: failed as expected ($$(grep -m1 "^$$expect: FAIL" $$log))"; \
	    else \
	        echo "scan-selftest $$name: NOT caught, expected '$$expect: FAIL' alone, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
