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
PART_LOGS    = $(PART_WORK)/logs/asap7/tkr_part/$(PART_VARIANT)
PART_STAMPS  = $(PART_WORK)/stamps/$(PART_VARIANT)
PART_PACKAGE = $(PART_WORK)/rtl/$(PART_VARIANT)/tkr_pkg.sv

# Every file below tkr_part, the package aside
PART_RTL    := $(filter-out rtl/tkr_pkg.sv,$(shell $(PYTHON) flow/common/rtl_files.py tkr_part rtl))

PART_VERILOG = $(PART_PACKAGE) $(addprefix $(PROJECT_DIR)/,$(PART_RTL))
PART_ORFS    = $(call orfs,$(PART_CONFIG),$(PART_WORK),$(PART_VARIANT)) \
               PART_VERILOG='$(PART_VERILOG)'
PART_STAGE   = $(call stage,$(PART_STAMPS),$(1),$(2))
PART_FLOW    = flow/tkr_part

.PHONY: part-package part-pictures part-synth part-floorplan part-gpl part-place part-cts \
        part-grt part-route part-final part-eco part-slew part-views part-views-early \
        part-views-floorplan part-report part-sweep part-early part-check part-check-bad ci-part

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
	            flow/common/gate_clone.tcl flow/common/clock_groups.tcl \
	    --output $(PART_RESULTS)/4_cts.odb -- \
	    $(PART_ORFS) do-cts
	$(MAKE) --no-print-directory part-report PART_REPORT_STAGE=4_cts PART_REPORT_AFTER=cts

part-grt: part-cts
	$(call PART_STAGE,grt,cts) \
	    --input $(PART_FLOW)/route.mk $(PART_FLOW)/fastroute.tcl \
	    --output $(PART_RESULTS)/5_1_grt.odb -- \
	    $(PART_ORFS) do-5_1_grt
	$(PYTHON) flow/common/check_route.py grt $(PART_LOGS)/5_1_grt.log
	$(MAKE) --no-print-directory part-report PART_REPORT_STAGE=5_1_grt PART_REPORT_AFTER=grt

# Nets that detailed routing leaves with markers are routed again on the
# routed database (flow/common/route_fix.tcl), and the gate reads that run.
part-route: part-grt
	$(call PART_STAGE,route,grt) \
	    --output $(PART_RESULTS)/5_route.odb -- \
	    $(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call PART_STAGE,route_fix,route) \
	    --input flow/common/route_fix.tcl flow/common/held_route.tcl flow/common/split_ends.tcl \
	    --setting "$(ROUTE_FIX_SETTINGS)" \
	    --output $(PART_LOGS)/5_4_route_fix.log -- \
	    $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_fix.tcl \
	        $(ROUTE_FIX_SETTINGS) RUN_LOG_NAME_STEM=5_4_route_fix
	$(PYTHON) flow/common/check_route.py route $(PART_LOGS)/5_4_route_fix.log

# Fill, extraction, the final netlist and the GDS. The report reads the
# extracted parasitics at each corner.
part-final: part-route
	$(call PART_STAGE,final,route_fix) \
	    --output $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef \
	             $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.gds -- \
	    $(PART_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory part-report PART_REPORT_STAGE=6_final PART_REPORT_AFTER=final \
	    PART_REPORT_SPEF=$(PART_RESULTS)/6_final.spef

# The last few setup and slew misses of the extracted partition are
# repaired on the routed database by threshold-voltage swaps
# (flow/common/vt_eco.tcl), which move no cell and no wire, in a flow
# variant of its own whose final report extracts the result afresh. The
# earlier ECO (eco.tcl, removed) resized cells and added hold buffers,
# and its detailed route rewrote every net, which broke r19's drc and lvs.
PART_ECO_VARIANT  = $(PART_VARIANT)_eco
PART_ECO_RESULTS  = $(PART_WORK)/results/asap7/tkr_part/$(PART_ECO_VARIANT)
PART_ECO_REPORTS  = $(PART_WORK)/reports/asap7/tkr_part/$(PART_ECO_VARIANT)
PART_ECO_ORFS     = $(call orfs,$(PART_CONFIG),$(PART_WORK),$(PART_ECO_VARIANT)) \
                    PART_VERILOG='$(PART_VERILOG)'
PART_ECO_SETTINGS = VT_ECO_SETUP_TARGET=5 VT_ECO_HOLD_TARGET=3 VT_ECO_HOLD_GUARD=15

part-eco: part-final
	$(call PART_STAGE,eco,final) \
	    --input flow/common/vt_eco.tcl flow/common/eco_checks.tcl --setting "$(PART_ECO_SETTINGS)" \
	    --output $(PART_ECO_RESULTS)/6_1_fill.odb -- \
	    $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/vt_eco.tcl \
	        VT_ECO_SOURCE=$(PART_RESULTS)/6_final.odb VT_ECO_SPEF=$(PART_RESULTS)/6_final.spef \
	        ECO_RESULTS=$(PART_ECO_RESULTS) ECO_SDC=$(PROJECT_DIR)/constraints/tkr_part.sdc \
	        $(PART_ECO_SETTINGS) RUN_LOG_NAME_STEM=6_eco
	@mkdir -p $(PART_WORK)/logs/asap7/tkr_part/$(PART_ECO_VARIANT) $(PART_ECO_REPORTS)
	$(call PART_STAGE,eco_final,eco) \
	    --output $(PART_ECO_RESULTS)/6_final.odb $(PART_ECO_RESULTS)/6_final.spef \
	             $(PART_ECO_RESULTS)/6_final.v $(PART_ECO_RESULTS)/6_final.gds -- \
	    $(PART_ECO_ORFS) do-6_report do-gds
	$(call PART_STAGE,report_eco,eco_final) \
	    --input flow/common/report.tcl \
	    --output $(PART_ECO_REPORTS)/6_final_summary.txt -- \
	    $(PART_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report.tcl \
	        REPORT_STAGE=6_final REPORT_SPEF=$(PART_ECO_RESULTS)/6_final.spef \
	        RUN_LOG_NAME_STEM=6_final_summary
	@cat $(PART_ECO_REPORTS)/6_final_summary.txt

# Slew misses left behind the threshold ECO come from long wires, such as
# net5990 round the north end of the weight pair. Each such net gets a
# repeater halfway along its route (flow/common/route_eco.tcl), and only the
# nets whose pins changed are routed again, in a flow variant of its own.
PART_SLEW_VARIANT  = $(PART_VARIANT)_slew
PART_SLEW_RESULTS  = $(PART_WORK)/results/asap7/tkr_part/$(PART_SLEW_VARIANT)
PART_SLEW_REPORTS  = $(PART_WORK)/reports/asap7/tkr_part/$(PART_SLEW_VARIANT)
PART_SLEW_ORFS     = $(call orfs,$(PART_CONFIG),$(PART_WORK),$(PART_SLEW_VARIANT)) \
                     PART_VERILOG='$(PART_VERILOG)'
PART_SLEW_SETTINGS = ROUTE_ECO_BUFFER=BUFx4_ASAP7_75t_L ROUTE_ECO_MAX_MOVE=5 ROUTE_ECO_END_ITERATION=20 \
                     ROUTE_ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ROUTE_ECO_HOLD_TARGET=0 ROUTE_ECO_SETUP_GUARD=15 \
                     ROUTE_ECO_HOLD_BUFFERS=4 ROUTE_ECO_NEIGHBOUR_RADIUS=0 ROUTE_ECO_SETUP_WIRE=0

part-slew: part-eco
	$(call PART_STAGE,slew,report_eco) \
	    --input flow/common/route_eco.tcl flow/common/eco_checks.tcl flow/common/held_route.tcl $(PART_FLOW)/fastroute.tcl \
	    --setting "$(PART_SLEW_SETTINGS)" \
	    --output $(PART_SLEW_RESULTS)/6_1_fill.odb -- \
	    $(PART_SLEW_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_eco.tcl \
	        ROUTE_ECO_SOURCE=$(PART_ECO_RESULTS)/6_final.odb ROUTE_ECO_SPEF=$(PART_ECO_RESULTS)/6_final.spef \
	        ECO_RESULTS=$(PART_SLEW_RESULTS) ECO_SDC=$(PROJECT_DIR)/constraints/tkr_part.sdc \
	        $(PART_SLEW_SETTINGS) RUN_LOG_NAME_STEM=6_slew_eco
	@mkdir -p $(PART_WORK)/logs/asap7/tkr_part/$(PART_SLEW_VARIANT) $(PART_SLEW_REPORTS)
	$(call PART_STAGE,slew_fix,slew) \
	    --input flow/common/route_fix.tcl flow/common/held_route.tcl flow/common/split_ends.tcl \
	    --setting "$(ROUTE_FIX_SETTINGS)" \
	    --output $(PART_WORK)/logs/asap7/tkr_part/$(PART_SLEW_VARIANT)/6_route_fix.log -- \
	    $(PART_SLEW_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_fix.tcl $(ROUTE_FIX_SETTINGS) \
	        ROUTE_FIX_SOURCE=$(PART_SLEW_RESULTS)/6_1_fill.odb ROUTE_FIX_REPORT=$(PART_SLEW_REPORTS)/route_eco_route_drc.rpt \
	        RUN_LOG_NAME_STEM=6_route_fix
	$(PYTHON) flow/common/check_route.py route $(PART_WORK)/logs/asap7/tkr_part/$(PART_SLEW_VARIANT)/6_route_fix.log
	$(call PART_STAGE,slew_final,slew_fix) \
	    --output $(PART_SLEW_RESULTS)/6_final.odb $(PART_SLEW_RESULTS)/6_final.spef \
	             $(PART_SLEW_RESULTS)/6_final.v $(PART_SLEW_RESULTS)/6_final.gds -- \
	    $(PART_SLEW_ORFS) do-6_report do-gds
	$(call PART_STAGE,report_slew,slew_final) \
	    --input flow/common/report.tcl \
	    --output $(PART_SLEW_REPORTS)/6_final_summary.txt -- \
	    $(PART_SLEW_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report.tcl \
	        REPORT_STAGE=6_final REPORT_SPEF=$(PART_SLEW_RESULTS)/6_final.spef \
	        RUN_LOG_NAME_STEM=6_final_summary
	@cat $(PART_SLEW_REPORTS)/6_final_summary.txt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each Liberty view is written in a session with only its own corner loaded.
PART_VIEWS       = $(PART_WORK)/views
PART_EARLY_VIEWS = $(PART_WORK)/views_early

# Slews of the view's inputs in ps: the data inputs' fastest for hold and
# their limit for setup, and the clock's from the top's tree
PART_VIEW_SETTINGS = VIEW_INPUT_SLEW_MIN=10 VIEW_INPUT_SLEW_MAX=100 VIEW_CLOCK_SLEW=40

# $(call part_view,SOURCE,CORNER,ABSTRACT,SPEF,RESULTS[,DIR]) writes one
# corner's view of SOURCE.odb from RESULTS in DIR.
part_view = $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/$(PART_FLOW)/views.tcl $(PART_VIEW_SETTINGS) \
            CORNERS=$(2) VIEW_SOURCE=$(1) VIEW_DIR=$(or $(6),$(PART_VIEWS)) \
            VIEW_ABSTRACT=$(3) VIEW_SPEF=$(4) VIEW_RESULTS=$(or $(5),$(PART_RESULTS)) \
            RUN_LOG_NAME_STEM=views_$(1)_$(2)

part-views-floorplan: part-floorplan
	@mkdir -p $(PART_VIEWS)
	$(call part_view,2_floorplan,slow,1,)
	$(call part_view,2_floorplan,typ,0,)
	$(call part_view,2_floorplan,fast,0,)

# The early GDS is streamed from a DEF of the placed tree in a flow variant
# of its own, whose merge step reads it under the final name.
PART_EARLY_ORFS = $(call orfs,$(PART_CONFIG),$(PART_WORK),$(PART_VARIANT)_early) \
                  PART_VERILOG='$(PART_VERILOG)'
PART_EARLY_DEF  = $(PART_WORK)/results/asap7/tkr_part/$(PART_VARIANT)_early/6_final.def

part-views-early: part-cts
	@mkdir -p $(PART_EARLY_VIEWS)
	$(call part_view,4_cts,slow,1,,,$(PART_EARLY_VIEWS)) VIEW_DEF=$(PART_EARLY_DEF)
	$(call part_view,4_cts,typ,0,,,$(PART_EARLY_VIEWS))
	$(call part_view,4_cts,fast,0,,,$(PART_EARLY_VIEWS))
	@mkdir -p $(PART_WORK)/logs/asap7/tkr_part/$(PART_VARIANT)_early
	$(PART_EARLY_ORFS) do-klayout_tech do-klayout do-gds-merged
	cp $(dir $(PART_EARLY_DEF))6_1_merged.gds $(PART_EARLY_VIEWS)/tkr_part.gds

# The final views come from the database after both ECOs, or with
# PART_ECO = 0 from the routed one before them. ASAP7 has one set of
# extraction rules, so the slow and fast parasitics of the flat timing are
# the same extraction.
PART_ECO ?= 1
PART_VIEW_RESULTS = $(if $(filter 1,$(PART_ECO)),$(PART_SLEW_RESULTS),$(PART_RESULTS))

part-views: $(if $(filter 1,$(PART_ECO)),part-slew,part-final)
	@mkdir -p $(PART_VIEWS)
	$(call part_view,6_final,slow,1,$(PART_VIEW_RESULTS)/6_final.spef,$(PART_VIEW_RESULTS))
	$(call part_view,6_final,typ,0,$(PART_VIEW_RESULTS)/6_final.spef,$(PART_VIEW_RESULTS))
	$(call part_view,6_final,fast,0,$(PART_VIEW_RESULTS)/6_final.spef,$(PART_VIEW_RESULTS))
	cp $(PART_VIEW_RESULTS)/6_final.gds  $(PART_VIEWS)/tkr_part.gds
	cp $(PART_VIEW_RESULTS)/6_final.v    $(PART_VIEWS)/tkr_part.v
	cp $(PART_VIEW_RESULTS)/6_final.spef $(PART_VIEWS)/tkr_part_slow.spef
	cp $(PART_VIEW_RESULTS)/6_final.spef $(PART_VIEWS)/tkr_part_fast.spef

# The routed partition's picture (doc/img/tkr_part_route.png)
part-pictures:
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(PART_RESULTS)/6_final.def \
	    -rd png_file=doc/img/tkr_part_route.png

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
PART_REPORT_STAGE ?= 3_place
PART_REPORT_AFTER ?= place
PART_REPORT_SPEF  ?=
part-report:
	$(call PART_STAGE,report_$(PART_REPORT_STAGE),$(PART_REPORT_AFTER)) \
	    --input flow/common/report.tcl \
	    --output $(PART_REPORTS)/$(PART_REPORT_STAGE)_summary.txt -- \
	    $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report.tcl \
	        REPORT_STAGE=$(PART_REPORT_STAGE) REPORT_SPEF=$(PART_REPORT_SPEF) \
	        RUN_LOG_NAME_STEM=$(PART_REPORT_STAGE)_summary
	@cat $(PART_REPORTS)/$(PART_REPORT_STAGE)_summary.txt

# Cell counts for each accepted number of survivors
part-sweep:
	$(MAKE) --no-print-directory part-synth SURVIVORS=2
	$(MAKE) --no-print-directory part-synth SURVIVORS=3
	$(MAKE) --no-print-directory part-synth SURVIVORS=4
	@grep -H "^cells" $(PART_WORK)/reports/asap7/tkr_part/survivors_*/synth_cells.txt

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------
PART_CHECK = openroad -python -exit -no_init scripts/check_floorplan.py --level part \
             --config $(PART_FLOW)/config.mk --odb $(PART_RESULTS)/3_3_place_gp.odb

part-check:
	$(PART_CHECK)

# Each bad floorplan must fail the check
part-check-bad:
	bash tests/cases/floorplan_part_bad/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-part: part-gpl part-check-bad
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/ci_checks.tcl \
	    CHECK_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=ci_checks
	$(PART_CHECK)

# Sign-off's early checks of the constraints and taps on the placed block
part-early: part-gpl
	signoff run signoff/tkr_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb
