# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the ulmac block
# ----------------------------------------------------------------------------

SIGNOFF     ?= signoff
CONFIG      := signoff/ulmac.toml
JOBS        ?= 8
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/scripts/checks/checks.mk
include flow/scripts/scan/scan.mk

.PHONY: all test function bench mutants coverage formal model early signoff own-checks

all: views

# ============================================================================
# Function
# ============================================================================

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out $(SIGNOFF_OUT)/coverage

# No layout here, so the die-area goal is left to the whole run
function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants,goals \
	    -D die_goal=signoff/ulmac.nolayout.toml --out $(SIGNOFF_OUT)/function

# SBY proofs that mutants 97 and 99 change no output, and the bad input
# that must fail
formal:
	bash formal/run.sh

# Murphi models of the AXI return ordering, outside CI
model:
	bash model/murphi/run.sh

# ============================================================================
# Continuous integration
# ============================================================================

# The README's test command: function checks, the mutant proofs, the flow through global
# placement with its own checks and the early sign-off, the floorplan and
# scan rules, the reset simulation, and every check's bad inputs
test: function
	$(MAKE) formal
	$(MAKE) flow-ci
	$(MAKE) check-floorplan
	$(MAKE) check-selftest
	$(MAKE) check-reset
	$(MAKE) check-cells CHECKS_STAGES="2_floorplan 3_3_place_gp"
	$(MAKE) check-utilization
	$(MAKE) checks-selftest

# ============================================================================
# Sign-off
# ============================================================================

# Each own check runs whatever the others give; the target fails if any does
OWN_CHECKS = check-reset check-cells check-utilization check-clocks-cts check-clocks-final \
    check-correlation scan-check-final

own-checks: final
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check FAIL"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && echo "own-checks: PASS" || echo "own-checks: FAIL"; \
	exit $$failed

# The clock check at the tree (placement parasitics) and on the final
# layout (extracted parasitics), each into its own folder
.PHONY: check-clocks-cts check-clocks-grt check-clocks-final scan-check-final
check-clocks-cts:
	$(MAKE) --no-print-directory check-clocks CHECKS_BUILD=$(CURDIR)/build/checks/cts \
	    CHECKS_CLOCK_ODB=$(FLOW_RESULTS)/4_cts.odb CHECKS_CLOCK_SPEF=

# Trials judged at global route, on the stored route's estimate; not an own check
check-clocks-grt:
	$(MAKE) --no-print-directory check-clocks CHECKS_BUILD=$(CURDIR)/build/checks/grt \
	    CHECKS_CLOCK_ODB=$(FLOW_RESULTS)/5_1_grt.odb CHECKS_CLOCK_SPEF= CHECKS_CLOCK_ESTIMATE=global_routing

check-clocks-final:
	$(MAKE) --no-print-directory check-clocks CHECKS_BUILD=$(CURDIR)/build/checks/final \
	    CHECKS_CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb CHECKS_CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef

scan-check-final:
	$(MAKE) --no-print-directory scan-check SCAN_STAGE=final SCAN_ODB=$(FLOW_RESULTS)/6_final.odb

# The own checks run beside the sign-off run, their output in
# build/checks/own-checks.log; a failed own check leaves the sign-off
# verdict as it is and is listed at the end
signoff: final
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory own-checks > build/checks/own-checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/ulmac; status=$$?; \
	wait $$own; \
	grep -E "^(====|own-checks|PASS |FAIL |N/A )|: (PASS|FAIL)" build/checks/own-checks.log; \
	exit $$status

# IR feed points of the sign-off configuration, from the floorplan's grid;
# the output is committed
.PHONY: power-sources
power-sources: floorplan
	POWER_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_TOML=$(CURDIR)/signoff/ulmac.power.toml \
	    $(OPENROAD_RUN) flow/scripts/power/sources.tcl

# ============================================================================
# Layout pictures
# ============================================================================

# Macros, placed cells and clock tree, 0.5 um a pixel. The README's picture
# is a copy of build/images/ulmac_final.png.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.5 $(OPENROAD_RUN) flow/scripts/layout_image.tcl

image-placed: place
	@mkdir -p build/images
	IMAGE_ODB=$(PLACED_ODB) IMAGE_PNG=$(CURDIR)/build/images/ulmac_placed.png $(IMAGE_RUN)

image-final: final
	@mkdir -p build/images
	IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/build/images/ulmac_final.png $(IMAGE_RUN)
