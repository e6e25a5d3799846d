# ============================================================================
# part.mk
# Make targets of the partition tkr_part
# ============================================================================

PART_CONFIG  = $(PROJECT_DIR)/flow/tkr_part/config.mk
PART_WORK    = $(PROJECT_DIR)/build/part

# SURVIVORS overrides the package constant in a run-time copy of the
# package, and gets a flow variant of its own.
SURVIVORS   ?=
PART_VARIANT = $(if $(SURVIVORS),survivors_$(SURVIVORS),base)
PART_RESULTS = $(PART_WORK)/results/asap7/tkr_part/$(PART_VARIANT)
PART_REPORTS = $(PART_WORK)/reports/asap7/tkr_part/$(PART_VARIANT)
PART_STAMPS  = $(PART_WORK)/stamps/$(PART_VARIANT)
PART_PACKAGE = $(PART_WORK)/rtl/$(PART_VARIANT)/tkr_pkg.sv

# Every file below tkr_part, the package aside
PART_RTL    := $(filter-out rtl/tkr_pkg.sv,$(shell $(PYTHON) flow/common/rtl_files.py tkr_part rtl))

PART_VERILOG = $(PART_PACKAGE) $(addprefix $(PROJECT_DIR)/,$(PART_RTL))
PART_ORFS    = $(call orfs,$(PART_CONFIG),$(PART_WORK),$(PART_VARIANT)) \
               PART_VERILOG='$(PART_VERILOG)'
PART_STAGE   = $(call stage,$(PART_STAMPS),$(1),$(2))
PART_FLOW    = flow/tkr_part

.PHONY: part-package part-synth part-floorplan part-gpl part-place part-cts \
        part-report part-sweep part-early ci-part

# ----------------------------------------------------------------------------
# Run-time package
# ----------------------------------------------------------------------------
part-package:
	@mkdir -p $(dir $(PART_PACKAGE))
	$(PYTHON) flow/common/package_copy.py rtl/tkr_pkg.sv $(PART_PACKAGE) \
	    $(if $(SURVIVORS),SURVIVORS=$(SURVIVORS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
part-synth: part-package
	$(call PART_STAGE,synth) \
	    --input $(PART_VERILOG) constraints/tkr_part.sdc flow/common/rtl_files.py \
	            $(PART_FLOW)/config.mk $(PART_FLOW)/synth.mk \
	    --setting "$(ASAP7_DONT_USE)" \
	    --output $(PART_RESULTS)/1_synth.odb -- \
	    $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call PART_STAGE,synth_report,synth) \
	    --input flow/common/report_synth.py \
	    --output $(PART_REPORTS)/synth_cells.txt -- \
	    $(PYTHON) flow/common/report_synth.py $(PART_REPORTS)/synth_stat.txt \
	        $(PART_REPORTS)/synth_cells.txt
	@cat $(PART_REPORTS)/synth_cells.txt

part-floorplan: part-synth
	$(call PART_STAGE,floorplan,synth) \
	    --input $(PART_FLOW)/floorplan.mk $(PART_FLOW)/outline.tcl \
	            $(PART_FLOW)/pins.tcl $(PART_FLOW)/macros.tcl $(PART_FLOW)/pdn.tcl \
	            flow/common/scan_swap.tcl flow/common/check_supply.tcl \
	            flow/common/setup_rc.tcl \
	    --output $(PART_RESULTS)/2_floorplan.odb -- \
	    $(PART_ORFS) do-floorplan

part-gpl: part-floorplan
	$(call PART_STAGE,gpl,floorplan) \
	    --input $(PART_FLOW)/place.mk flow/common/scan_stitch.tcl \
	    --output $(PART_RESULTS)/3_3_place_gp.odb -- \
	    $(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

part-place: part-gpl
	$(call PART_STAGE,place,gpl) \
	    --output $(PART_RESULTS)/3_place.odb -- \
	    $(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory part-report PART_REPORT_STAGE=3_place PART_REPORT_AFTER=place

part-cts: part-place
	$(call PART_STAGE,cts,place) \
	    --input $(PART_FLOW)/cts.mk $(PART_FLOW)/clock.tcl $(PART_FLOW)/clock_repair.tcl \
	    --output $(PART_RESULTS)/4_cts.odb -- \
	    $(PART_ORFS) do-cts
	$(MAKE) --no-print-directory part-report PART_REPORT_STAGE=4_cts PART_REPORT_AFTER=cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
PART_REPORT_STAGE ?= 3_place
PART_REPORT_AFTER ?= place
part-report:
	$(call PART_STAGE,report_$(PART_REPORT_STAGE),$(PART_REPORT_AFTER)) \
	    --input flow/common/report.tcl \
	    --output $(PART_REPORTS)/$(PART_REPORT_STAGE)_summary.txt -- \
	    $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report.tcl \
	        REPORT_STAGE=$(PART_REPORT_STAGE) RUN_LOG_NAME_STEM=$(PART_REPORT_STAGE)_summary
	@cat $(PART_REPORTS)/$(PART_REPORT_STAGE)_summary.txt

# Cell counts for each accepted number of survivors
part-sweep:
	$(MAKE) --no-print-directory part-synth SURVIVORS=2
	$(MAKE) --no-print-directory part-synth SURVIVORS=3
	$(MAKE) --no-print-directory part-synth SURVIVORS=4
	@grep -H "^cells" $(PART_WORK)/reports/asap7/tkr_part/survivors_*/synth_cells.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-part: part-gpl
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/ci_checks.tcl \
	    CHECK_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=ci_checks

# Sign-off's early checks of the constraints and taps on the placed block
part-early: part-gpl
	signoff run signoff/tkr_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb
