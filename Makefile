# ============================================================================
# Makefile
# Build targets of Tirano-TKR
# ============================================================================

PROJECT_DIR := $(CURDIR)
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all ci ci-model ci-function clean-part
all: part-place

include flow/common/orfs.mk
include flow/tkr_part/part.mk
-include flow/tkr_top/top.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The README's test command. Every step fails the run on its own failure.
CI_OUT = $(PROJECT_DIR)/build/ci

ci: ci-model ci-function ci-part part-early ci-top

ci-model:
	python3 -m pytest -q tests/test_model.py

# Bench, coverage of the specification's runs, and mutants at both levels
ci-function:
	signoff run signoff/tkr_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/tkr_top_function
	signoff run signoff/tkr_part.toml --only lock,design,bench,mutants --out $(CI_OUT)/tkr_part_function

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-part:
	rm -rf $(PART_WORK)
