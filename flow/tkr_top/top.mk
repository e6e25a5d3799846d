# ============================================================================
# top.mk
# Make targets of the top level tkr_top
# ============================================================================

TOP_CONFIG   = $(PROJECT_DIR)/flow/tkr_top/config.mk
TOP_WORK     = $(PROJECT_DIR)/build/top
TOP_VARIANT  = base
TOP_RESULTS  = $(TOP_WORK)/results/asap7/tkr_top/$(TOP_VARIANT)
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/tkr_top/$(TOP_VARIANT)
TOP_STAMPS   = $(TOP_WORK)/stamps/$(TOP_VARIANT)
TOP_FLOW     = flow/tkr_top
# Threads of every top stage. The router's result depends on it, so the
# recorded runs give theirs; r20 ran on 12, CPUs 0 to 11.
TOP_CORES   ?= 12
TOP_CPUS    ?=
ASAP7_LIBS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The partition flow publishes its abstract and timing views in PART_VIEWS.
# Until it has, a stand-in at the planned outline is written under build/top.
PART_VIEWS  ?= $(PROJECT_DIR)/build/part/views
TOP_STANDIN  = $(TOP_WORK)/standin
TOP_VIEWS    = $(if $(wildcard $(PART_VIEWS)/tkr_part.lef),$(PART_VIEWS),$(TOP_STANDIN))
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,tkr_part.lef tkr_part_slow.lib tkr_part_typ.lib tkr_part_fast.lib)

TOP_RTL      = $(shell $(PYTHON) $(PROJECT_DIR)/$(TOP_FLOW)/top_files.py $(PROJECT_DIR)/rtl)
TOP_ORFS     = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
               $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_VARIANT)) \
               NUM_CORES=$(TOP_CORES) PART_VIEWS_USED=$(TOP_VIEWS)
TOP_STAGE    = $(call stage,$(TOP_STAMPS),$(1),$(2))

.PHONY: top-standin top-synth top-floorplan top-gpl top-place top-report \
        top-cts top-grt top-route top-final top-final-views top-eco top-buffer-eco top-stage-report \
        top-congestion-map top-pictures \
        top-check top-check-bad top-channels top-pin-order top-bumps \
        top-early ci-top clean-top

# ----------------------------------------------------------------------------
# Stand-in partition views
# ----------------------------------------------------------------------------
top-standin:
	$(call TOP_STAGE,standin) \
	    --input $(PROJECT_DIR)/rtl/tkr_part.sv $(TOP_FLOW)/standin_part.py \
	    --output $(TOP_STANDIN)/tkr_part.lef -- \
	    $(PYTHON) $(TOP_FLOW)/standin_part.py --rtl $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
	        --kit-libs $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	                   $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_128x64.lib \
	        --out $(TOP_STANDIN)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
top-synth: $(if $(wildcard $(PART_VIEWS)/tkr_part.lef),,top-standin)
	$(call TOP_STAGE,synth) \
	    --input $(TOP_RTL) constraints/tkr_top.sdc $(TOP_FLOW)/config.mk \
	            $(TOP_FLOW)/top_files.py $(TOP_VIEW_FILES) \
	    --setting "$(ASAP7_DONT_USE)" "$(TOP_VIEWS)" \
	    --output $(TOP_RESULTS)/1_synth.odb -- \
	    $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/common/report_synth.py $(TOP_REPORTS)/synth_stat.txt $(TOP_REPORTS)/synth_cells.txt
	@cat $(TOP_REPORTS)/synth_cells.txt

top-floorplan: top-synth
	$(call TOP_STAGE,floorplan,synth) \
	    --input $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
	            $(TOP_FLOW)/east_pins.csv $(TOP_FLOW)/place_partitions.tcl $(TOP_FLOW)/pdn.tcl \
	            $(COMMON_FLOW_SCRIPTS) \
	    --output $(TOP_RESULTS)/2_floorplan.odb -- \
	    $(TOP_ORFS) do-floorplan

# The stand-in's timing views are rough, and timing-driven placement on
# them diverged (GPL-0305) once the west station came in, so a top on the
# stand-in is placed by wire length only.
TOP_GPL_ARGS = $(if $(filter $(TOP_STANDIN),$(TOP_VIEWS)),GPL_TIMING_DRIVEN=0)

top-gpl: top-floorplan
	$(call TOP_STAGE,gpl,floorplan) \
	    --input $(TOP_FLOW)/channels.tcl $(TOP_FLOW)/groups.tcl \
	    --output $(TOP_RESULTS)/3_3_place_gp.odb -- \
	    $(TOP_ORFS) $(TOP_GPL_ARGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-gpl
	$(call TOP_STAGE,place,gpl) \
	    --input $(TOP_FLOW)/regions.tcl \
	    --output $(TOP_RESULTS)/3_place.odb -- \
	    $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory top-report

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------
# Each stage keeps its database, so a change restarts the flow from the
# first stage whose inputs changed.

top-cts: top-place
	$(call TOP_STAGE,cts,place) \
	    --input $(TOP_FLOW)/cts.mk $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/clock_repair.tcl \
	            $(TOP_FLOW)/clock_figures.tcl flow/common/gate_clone.tcl \
	            $(TOP_VIEWS)/tkr_part_slow.clock $(TOP_VIEWS)/tkr_part_fast.clock \
	    --output $(TOP_RESULTS)/4_cts.odb -- \
	    $(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory top-stage-report TOP_REPORT_STAGE=4_cts TOP_REPORT_AFTER=cts

# Global routing fails on any overflow that its congestion iterations leave
top-grt: top-cts
	$(call TOP_STAGE,grt,cts) \
	    --input $(TOP_FLOW)/route.mk $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/grt_repair.tcl \
	    --output $(TOP_RESULTS)/5_1_grt.odb -- \
	    $(TOP_ORFS) do-5_1_grt
	$(MAKE) --no-print-directory top-stage-report TOP_REPORT_STAGE=5_1_grt TOP_REPORT_AFTER=grt

# Nets that detailed routing leaves with markers are routed again on the
# routed database (flow/common/route_fix.tcl), and the gate reads that run.
top-route: top-grt
	$(call TOP_STAGE,route,grt) \
	    --output $(TOP_RESULTS)/5_route.odb -- \
	    $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call TOP_STAGE,route_fix,route) \
	    --input flow/common/route_fix.tcl flow/common/held_route.tcl flow/common/split_ends.tcl \
	    --setting "$(ROUTE_FIX_SETTINGS)" \
	    --output $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_VARIANT)/5_4_route_fix.log -- \
	    $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_fix.tcl \
	        $(ROUTE_FIX_SETTINGS) RUN_LOG_NAME_STEM=5_4_route_fix
	$(PYTHON) flow/common/check_route.py route $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_VARIANT)/5_4_route_fix.log

top-final: top-route
	$(call TOP_STAGE,final,route_fix) \
	    --input $(TOP_FLOW)/final_rc.tcl $(TOP_FLOW)/final_views.tcl $(TOP_VIEWS)/tkr_part.gds \
	    --output $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v -- \
	    $(TOP_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory top-stage-report TOP_REPORT_STAGE=6_final TOP_REPORT_AFTER=final

# The last setup, hold and slew misses of the extracted top are repaired on
# the routed database by threshold-voltage swaps (flow/common/vt_eco.tcl),
# which move no cell and no wire, in a flow variant of its own whose final
# report extracts the result afresh. The earlier ECO (eco.tcl, removed)
# routed the whole level again from its guides, about three hours at the
# top, and r14's made setup worse.
TOP_ECO_VARIANT  = $(TOP_VARIANT)_eco
TOP_ECO_RESULTS  = $(TOP_WORK)/results/asap7/tkr_top/$(TOP_ECO_VARIANT)
# The top can be placed, clocked and routed on the partition's views from
# its clock tree (part-views-early) while the partition routes. The ECO,
# its final report and the GDS then take the finished views named in
# TOP_ECO_VIEWS, whose lef must match the first in outline, pins and
# obstructions.
TOP_ECO_VIEWS   ?= $(TOP_VIEWS)
TOP_ECO_VIEW_FILES = $(addprefix $(TOP_ECO_VIEWS)/,tkr_part.lef tkr_part_slow.lib tkr_part_typ.lib \
                     tkr_part_fast.lib tkr_part.gds)
TOP_ECO_BASE     = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
                   $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_VARIANT)) \
                   NUM_CORES=$(TOP_CORES) PART_VIEWS_USED=$(TOP_ECO_VIEWS)
TOP_ECO_ORFS     = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
                   $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_ECO_VARIANT)) \
                   NUM_CORES=$(TOP_CORES) PART_VIEWS_USED=$(TOP_ECO_VIEWS)
# Hold across a partition pin reads several ps worse flat than at the top,
# where the partition is its view (r22: -8.6 against +2.6 ps), so the top
# keeps 10 ps.
TOP_ECO_SETTINGS = VT_ECO_SETUP_TARGET=5 VT_ECO_HOLD_TARGET=10 VT_ECO_HOLD_GUARD=15

top-eco: top-final
	$(call TOP_STAGE,eco,final) \
	    --input flow/common/vt_eco.tcl flow/common/eco_checks.tcl $(TOP_ECO_VIEW_FILES) \
	    --setting "$(TOP_ECO_SETTINGS)" \
	    --output $(TOP_ECO_RESULTS)/6_1_fill.odb -- \
	    $(TOP_ECO_BASE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	        VT_ECO_SOURCE=$(TOP_RESULTS)/6_final.odb VT_ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	        ECO_RESULTS=$(TOP_ECO_RESULTS) ECO_SDC=$(PROJECT_DIR)/constraints/tkr_top.sdc $(TOP_ECO_SETTINGS)
	@mkdir -p $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_ECO_VARIANT) $(TOP_WORK)/reports/asap7/tkr_top/$(TOP_ECO_VARIANT)
	$(call TOP_STAGE,eco_final,eco) \
	    --output $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds -- \
	    $(TOP_ECO_ORFS) do-6_report do-gds
	@# The stage report reads 6_final.sdc, which the flow copies from
	@# 5_route.sdc; the ECO variant has the ECO's own 6_1_fill.sdc instead.
	cp -f $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory top-stage-report TOP_VARIANT=$(TOP_ECO_VARIANT) PART_VIEWS=$(TOP_ECO_VIEWS) \
	    TOP_STAMPS=$(TOP_STAMPS) TOP_REPORT_STAGE=6_final TOP_REPORT_AFTER=eco_final TOP_REPORT_NAME=report_eco

# Hold misses and slew misses on long wires, left behind the threshold ECO,
# get new buffers on the routed database (flow/common/route_eco.tcl): delay
# buffers beside each endpoint under the hold target at FF, and a repeater
# halfway along each slow wire. Only the nets on the new buffers' pins are
# routed again, in a flow variant of its own. The hold target of 6 ps covers
# the flat check's 4 to 6 ps at the partition pins.
TOP_BUFFER_VARIANT  = $(TOP_VARIANT)_buffers
TOP_BUFFER_RESULTS  = $(TOP_WORK)/results/asap7/tkr_top/$(TOP_BUFFER_VARIANT)
TOP_BUFFER_ORFS     = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
                      $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_BUFFER_VARIANT)) \
                      NUM_CORES=$(TOP_CORES) PART_VIEWS_USED=$(TOP_ECO_VIEWS)
TOP_BUFFER_SETTINGS = ROUTE_ECO_BUFFER=BUFx4_ASAP7_75t_L ROUTE_ECO_MAX_MOVE=10 ROUTE_ECO_END_ITERATION=10 \
                      ROUTE_ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ROUTE_ECO_HOLD_TARGET=6 ROUTE_ECO_SETUP_GUARD=15 \
                      ROUTE_ECO_HOLD_BUFFERS=4 ROUTE_ECO_NEIGHBOUR_RADIUS=2 ROUTE_ECO_SETUP_WIRE=60

top-buffer-eco: top-eco
	$(call TOP_STAGE,buffer_eco,report_eco) \
	    --input flow/common/route_eco.tcl flow/common/eco_checks.tcl flow/common/held_route.tcl $(TOP_FLOW)/global_route.tcl \
	    --setting "$(TOP_BUFFER_SETTINGS)" \
	    --output $(TOP_BUFFER_RESULTS)/6_1_fill.odb -- \
	    $(TOP_BUFFER_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_eco.tcl \
	        ROUTE_ECO_SOURCE=$(TOP_ECO_RESULTS)/6_final.odb ROUTE_ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	        ECO_RESULTS=$(TOP_BUFFER_RESULTS) ECO_SDC=$(PROJECT_DIR)/constraints/tkr_top.sdc \
	        $(TOP_BUFFER_SETTINGS) RUN_LOG_NAME_STEM=6_buffer_eco
	@mkdir -p $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_BUFFER_VARIANT) $(TOP_WORK)/reports/asap7/tkr_top/$(TOP_BUFFER_VARIANT)
	$(call TOP_STAGE,buffer_fix,buffer_eco) \
	    --input flow/common/route_fix.tcl flow/common/held_route.tcl flow/common/split_ends.tcl \
	    --setting "$(ROUTE_FIX_SETTINGS)" \
	    --output $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_BUFFER_VARIANT)/6_route_fix.log -- \
	    $(TOP_BUFFER_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_fix.tcl $(ROUTE_FIX_SETTINGS) \
	        ROUTE_FIX_SOURCE=$(TOP_BUFFER_RESULTS)/6_1_fill.odb ROUTE_FIX_REPORT=$(TOP_WORK)/reports/asap7/tkr_top/$(TOP_BUFFER_VARIANT)/route_eco_route_drc.rpt \
	        RUN_LOG_NAME_STEM=6_route_fix
	$(PYTHON) flow/common/check_route.py route $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_BUFFER_VARIANT)/6_route_fix.log
	$(call TOP_STAGE,buffer_final,buffer_fix) \
	    --output $(TOP_BUFFER_RESULTS)/6_final.odb $(TOP_BUFFER_RESULTS)/6_final.gds -- \
	    $(TOP_BUFFER_ORFS) do-6_report do-gds
	cp -f $(TOP_BUFFER_RESULTS)/6_1_fill.sdc $(TOP_BUFFER_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory top-stage-report TOP_VARIANT=$(TOP_BUFFER_VARIANT) PART_VIEWS=$(TOP_ECO_VIEWS) \
	    TOP_STAMPS=$(TOP_STAMPS) TOP_REPORT_STAGE=6_final TOP_REPORT_AFTER=buffer_final TOP_REPORT_NAME=report_buffers

# The routed top before its ECO, with the GDS of the finished partition
# views in TOP_ECO_VIEWS merged in, in a flow variant of its own. r14's ECO
# made setup worse (runs/r14_top_eco.rst), so this is the top that the
# sign-off run judges: make signoff-top TOP_SIGNOFF_RESULTS=...
TOP_VIEWS_VARIANT = $(TOP_VARIANT)_views
TOP_VIEWS_RESULTS = $(TOP_WORK)/results/asap7/tkr_top/$(TOP_VIEWS_VARIANT)
TOP_VIEWS_ORFS    = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
                    $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_VIEWS_VARIANT)) \
                    NUM_CORES=$(TOP_CORES) PART_VIEWS_USED=$(TOP_ECO_VIEWS)
top-final-views: top-final
	@mkdir -p $(TOP_VIEWS_RESULTS) $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_VIEWS_VARIANT) \
	    $(TOP_WORK)/reports/asap7/tkr_top/$(TOP_VIEWS_VARIANT)
	cp -f $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef \
	    6_final_slow.spef 6_final_typ.spef 6_final_fast.spef) $(TOP_VIEWS_RESULTS)/
	$(call TOP_STAGE,final_views,final) \
	    --input $(TOP_ECO_VIEW_FILES) \
	    --output $(TOP_VIEWS_RESULTS)/6_final.gds -- \
	    $(TOP_VIEWS_ORFS) do-gds

# ----------------------------------------------------------------------------
# Stage reports and pictures
# ----------------------------------------------------------------------------
TOP_REPORT_STAGE ?= 4_cts
TOP_REPORT_AFTER ?= cts
TOP_REPORT_NAME  ?= report_$(TOP_REPORT_STAGE)
top-stage-report:
	$(call TOP_STAGE,$(TOP_REPORT_NAME),$(TOP_REPORT_AFTER)) \
	    --input $(TOP_FLOW)/report_stage.tcl \
	    --output $(TOP_REPORTS)/$(TOP_REPORT_STAGE)_summary.txt -- \
	    $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/$(TOP_FLOW)/report_stage.tcl \
	        REPORT_STAGE=$(TOP_REPORT_STAGE) RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_summary
	@cat $(TOP_REPORTS)/$(TOP_REPORT_STAGE)_summary.txt

# The global route's congestion, drawn by the OpenROAD viewer
top-congestion-map:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run \
	    RUN_SCRIPT=$(PROJECT_DIR)/$(TOP_FLOW)/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	    OPENROAD_CMD="openroad -gui -exit -no_init -threads $(TOP_CORES)" \
	    CONGESTION_PNG=$(PROJECT_DIR)/doc/img/tkr_top_congestion.png

top-pictures:
	$(TOP_ORFS) 3_place.odb.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TOP_RESULTS)/3_place.odb.def \
	    -rd png_file=doc/img/tkr_top_place.png -rd lef_files="$(TOP_VIEWS)/tkr_part.lef"
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TOP_RESULTS)/6_final.def \
	    -rd png_file=doc/img/tkr_top_route.png -rd lef_files="$(TOP_VIEWS)/tkr_part.lef"

# ----------------------------------------------------------------------------
# Placed timing, cells and congestion
# ----------------------------------------------------------------------------
top-report:
	$(call TOP_STAGE,report_place,place) \
	    --input $(TOP_FLOW)/report_placed.tcl \
	    --output $(TOP_REPORTS)/3_place_summary.txt -- \
	    $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/$(TOP_FLOW)/report_placed.tcl \
	        RUN_LOG_NAME_STEM=3_place_summary
	@sed -n '/GRT-0096/,/^Total/p' $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_VARIANT)/3_place_summary.log \
	    | grep -q Total || { echo "top-report: no congestion table in the log"; exit 1; }
	@cat $(TOP_REPORTS)/3_place_summary.txt
	@sed -n '/GRT-0096/,/^Total/p' $(TOP_WORK)/logs/asap7/tkr_top/$(TOP_VARIANT)/3_place_summary.log

# ----------------------------------------------------------------------------
# Floorplan rules, channels, pins and bumps
# ----------------------------------------------------------------------------
TOP_CHECK = openroad -python -exit -no_init scripts/check_floorplan.py --level top \
            --config $(TOP_FLOW)/config.mk --setup $(TOP_FLOW)/setup.tcl

top-check:
	$(TOP_CHECK) --odb $(TOP_RESULTS)/3_place.odb

# Each bad floorplan must fail the check
top-check-bad:
	bash tests/cases/floorplan_bad/run.sh

# Channel use from the global route's guides
top-channels:
	openroad -python -exit -no_init scripts/channel_nets.py --odb $(TOP_RESULTS)/5_1_grt.odb \
	    --guides $(TOP_RESULTS)/route.guide --setup $(TOP_FLOW)/setup.tcl --out $(TOP_FLOW)/channel_nets.rst

top-pin-order:
	$(PYTHON) $(TOP_FLOW)/pin_order.py --out $(TOP_FLOW)/east_pins.csv

top-bumps:
	openroad -python -exit -no_init $(TOP_FLOW)/bumps.py --odb $(TOP_RESULTS)/2_floorplan.odb \
	    --setup $(TOP_FLOW)/setup.tcl --toml signoff/tkr_top.toml

# ----------------------------------------------------------------------------
# Early sign-off and continuous integration
# ----------------------------------------------------------------------------
top-early:
	signoff run signoff/tkr_top.toml --early $(TOP_RESULTS)/3_place.odb \
	    -D part_views=$(TOP_VIEWS)

ci-top: top-place top-check top-check-bad top-early

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS)
