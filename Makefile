# ============================================================================
# Makefile
# Build targets of Tirano-TKR
# ============================================================================

PROJECT_DIR := $(CURDIR)
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all ci clean-part
all: part-place

include flow/common/orfs.mk
include flow/tkr_part/part.mk
-include flow/tkr_top/top.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-part

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-part:
	rm -rf $(PART_WORK)
