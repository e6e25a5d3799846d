# ============================================================================
# Makefile
# Build targets of Tirano-TKR
# ============================================================================

PROJECT_DIR := $(CURDIR)
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all ci ci-model ci-function ci-sims clean-part
all: part-place

include flow/common/orfs.mk
include flow/tkr_part/part.mk
-include flow/tkr_top/top.mk
-include scripts/checks.mk
-include scripts/sim.mk
-include scripts/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The README's test command. Every step fails the run on its own failure.
CI_OUT = $(PROJECT_DIR)/build/ci

ci: ci-model ci-function ci-part part-early ci-top check-bad ci-sims

ci-model:
	python3 -m pytest -q tests/test_model.py

# Bench, coverage of the specification's runs, and mutants at both levels
ci-function:
	signoff run signoff/tkr_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tkr_top_function
	signoff run signoff/tkr_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tkr_part_function

# Four-state simulation, and the bad inputs of both simulations on the
# partition's globally placed database, whose chains are stitched
CI_PART_GPL = $(PART_RESULTS)/3_3_place_gp.odb

ci-sims: ci-part
	$(MAKE) --no-print-directory check-four-state
	$(MAKE) --no-print-directory check-sim-bad SCAN_PART_ODB=$(CI_PART_GPL)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-part:
	rm -rf $(PART_WORK)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, then the command and the
# project's own checks. The partition's run goes to its default folder,
# where the top's levels check reads it. A failing check does not stop the
# others; the target fails at the end if any did.
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
OWN_CHECKS  = check-flat-timing check-skew check-slvt check-ir check-clock-pins check-bad \
              check-four-state check-scan-shift check-sim-bad

.PHONY: signoff signoff-part signoff-top own-checks handoff
# The top is placed, clocked and routed on the partition's views from its
# clock tree, whose register insertion lies within 2 ps of the finished
# partition's, and takes the finished views from its ECO on. Stages up to
# global route run on 8 threads and the rest on 12, as in r23. The port
# budget check reads the table that the hand-off writes, so it runs last.
SIGNOFF_TOP_VIEWS = PART_VIEWS=$(PART_EARLY_VIEWS) TOP_ECO_VIEWS=$(PART_VIEWS)

signoff:
	$(MAKE) --no-print-directory part-views-early
	$(MAKE) --no-print-directory part-views
	$(MAKE) --no-print-directory top-grt $(SIGNOFF_TOP_VIEWS) TOP_CORES=8
	$(MAKE) --no-print-directory top-eco $(SIGNOFF_TOP_VIEWS) TOP_CORES=12
	@status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check-flat-budgets || status=1; \
	exit $$status

signoff-part:
	signoff run signoff/tkr_part.toml --out $(SIGNOFF_OUT)/tkr_part \
	    -D part_results=$(patsubst $(PROJECT_DIR)/%,%,$(PART_VIEW_RESULTS))

signoff-top:
	signoff run signoff/tkr_top.toml --out $(SIGNOFF_OUT)/tkr_top

own-checks: $(OWN_CHECKS)
