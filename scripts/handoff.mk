# ============================================================================
# handoff.mk
# Hand-off views written from the final databases
# ============================================================================

.PHONY: handoff handoff-bad

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The results folder that signoff/tkr_top.toml reads and the partition views
# that the top's GDS and sign-off take. Either can be set on the command line,
# with the names of the runs that made them for the manifest.
HANDOFF_DIR         ?= $(PROJECT_DIR)/build/handoff
HANDOFF_LOGS        ?= $(PROJECT_DIR)/build/handoff_logs
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_PART_VIEWS  ?= $(TOP_ECO_VIEWS)
HANDOFF_TOP_RUN     ?= unrecorded
HANDOFF_PART_RUN    ?= unrecorded
HANDOFF_LIB_DIR     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_CPUS        ?=
HANDOFF_TASKSET      = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))

HANDOFF_TOP_FILES  = $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v \
                     6_final_slow.spef 6_final_fast.spef)
HANDOFF_PART_FILES = $(addprefix $(HANDOFF_PART_VIEWS)/,tkr_part.lef tkr_part_slow.lib tkr_part_typ.lib \
                     tkr_part_fast.lib tkr_part.v tkr_part_slow.spef tkr_part_fast.spef tkr_part.gds \
                     tkr_part_slow.clock tkr_part_typ.clock tkr_part_fast.clock)
HANDOFF_REFERENCES = $(PROJECT_DIR)/constraints/tkr_top.sdc $(PROJECT_DIR)/constraints/tkr_part.sdc \
                     $(PROJECT_DIR)/flow/tkr_top/east_pins.csv $(PROJECT_DIR)/doc/interface.rst

HANDOFF_VIEWS = $(HANDOFF_TASKSET) $(PYTHON) $(PROJECT_DIR)/scripts/handoff_views.py
HANDOFF_PINS  = $(HANDOFF_TASKSET) openroad -python -exit -no_init -threads 1 $(PROJECT_DIR)/scripts/handoff_pins.py

# $(call handoff_sdc,DESIGN,MODE,NETLIST,SPEF,SDC,OUT,MACRO_LIBS) resolves one SDC
handoff_sdc = HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(strip $(3)) HANDOFF_SPEF=$(strip $(4)) \
    HANDOFF_SDC=$(strip $(5)) HANDOFF_OUT=$(strip $(6)) HANDOFF_MACRO_LIBS="$(strip $(7))" \
    HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) \
    $(HANDOFF_TASKSET) sta -no_splash -no_init -threads 1 -exit $(PROJECT_DIR)/scripts/handoff_sdc.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff:
	@missing=0; for file in $(HANDOFF_TOP_FILES) $(HANDOFF_PART_FILES) $(HANDOFF_REFERENCES); do \
	    test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/tkr_top $(HANDOFF_DIR)/tkr_part

	@# Assembled GDS, the file that the top's drc and lvs judge
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/tkr_top/tkr_top.gds
	$(HANDOFF_VIEWS) gds --gds $(HANDOFF_DIR)/tkr_top/tkr_top.gds \
	    --part-gds $(HANDOFF_PART_VIEWS)/tkr_part.gds --lef $(HANDOFF_PART_VIEWS)/tkr_part.lef

	@# Flat netlist, the two files that flat timing and the scan shift read
	$(HANDOFF_VIEWS) netlist --top $(HANDOFF_TOP_RESULTS)/6_final.v --part $(HANDOFF_PART_VIEWS)/tkr_part.v \
	    --lib-dir $(HANDOFF_LIB_DIR) --out $(HANDOFF_DIR)/tkr_top/tkr_top_flat.v

	@# Partition abstract and parasitics of both levels
	cp $(addprefix $(HANDOFF_PART_VIEWS)/,tkr_part.lef tkr_part_slow.lib tkr_part_typ.lib tkr_part_fast.lib \
	    tkr_part_slow.clock tkr_part_typ.clock tkr_part_fast.clock \
	    tkr_part_slow.spef tkr_part_fast.spef) $(HANDOFF_DIR)/tkr_part/
	cp $(HANDOFF_TOP_RESULTS)/6_final_slow.spef $(HANDOFF_DIR)/tkr_top/tkr_top_slow.spef
	cp $(HANDOFF_TOP_RESULTS)/6_final_fast.spef $(HANDOFF_DIR)/tkr_top/tkr_top_fast.spef

	@# Constraints of each mode, resolved at SS
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,func shift,$(call handoff_sdc,tkr_part,$(mode),$(HANDOFF_PART_VIEWS)/tkr_part.v,\
	    $(HANDOFF_PART_VIEWS)/tkr_part_slow.spef,$(PROJECT_DIR)/constraints/tkr_part.sdc,\
	    $(HANDOFF_DIR)/tkr_part/tkr_part_$(mode).sdc,) > $(HANDOFF_LOGS)/tkr_part_$(mode)_sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/tkr_part_$(mode)_sdc.log; exit 1; }; tail -1 $(HANDOFF_LOGS)/tkr_part_$(mode)_sdc.log;)
	$(foreach mode,func shift,$(call handoff_sdc,tkr_top,$(mode),$(HANDOFF_TOP_RESULTS)/6_final.v,\
	    $(HANDOFF_TOP_RESULTS)/6_final_slow.spef,$(PROJECT_DIR)/constraints/tkr_top.sdc,\
	    $(HANDOFF_DIR)/tkr_top/tkr_top_$(mode).sdc,$(HANDOFF_PART_VIEWS)/tkr_part_slow.lib) \
	    > $(HANDOFF_LOGS)/tkr_top_$(mode)_sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/tkr_top_$(mode)_sdc.log; exit 1; }; tail -1 $(HANDOFF_LOGS)/tkr_top_$(mode)_sdc.log;)

	@# Port budgets of the partition
	$(HANDOFF_VIEWS) budgets --sdc $(HANDOFF_DIR)/tkr_part/tkr_part_func.sdc --lef $(HANDOFF_PART_VIEWS)/tkr_part.lef \
	    --out-sdc $(HANDOFF_DIR)/tkr_part/tkr_part_budgets.sdc --out-csv $(HANDOFF_DIR)/tkr_part/tkr_part_budgets.csv

	@# Pins of the top, the east edge checked against its order and the interface
	$(HANDOFF_PINS) --odb $(HANDOFF_TOP_RESULTS)/6_final.odb --order $(PROJECT_DIR)/flow/tkr_top/east_pins.csv \
	    --interface $(PROJECT_DIR)/doc/interface.rst \
	    --pins-out $(HANDOFF_DIR)/tkr_top/tkr_top_pins.csv --east-out $(HANDOFF_DIR)/tkr_top/tkr_top_east_pins.csv

	@# Manifest
	$(HANDOFF_VIEWS) manifest --root $(PROJECT_DIR) --out $(HANDOFF_DIR)/manifest.csv \
	    --entry gds tkr_top/tkr_top.gds $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_RUN) \
	    --entry netlist tkr_top/tkr_top_flat.v "$(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_PART_VIEWS)/tkr_part.v" \
	        "$(HANDOFF_TOP_RUN) $(HANDOFF_PART_RUN)" \
	    --entry lef tkr_part/tkr_part.lef $(HANDOFF_PART_VIEWS)/tkr_part.lef $(HANDOFF_PART_RUN) \
	    $(foreach corner,slow typ fast,--entry liberty tkr_part/tkr_part_$(corner).lib \
	        $(HANDOFF_PART_VIEWS)/tkr_part_$(corner).lib $(HANDOFF_PART_RUN) \
	        --entry insertion tkr_part/tkr_part_$(corner).clock \
	        $(HANDOFF_PART_VIEWS)/tkr_part_$(corner).clock $(HANDOFF_PART_RUN)) \
	    $(foreach corner,slow fast,--entry spef tkr_part/tkr_part_$(corner).spef \
	        $(HANDOFF_PART_VIEWS)/tkr_part_$(corner).spef $(HANDOFF_PART_RUN) \
	        --entry spef tkr_top/tkr_top_$(corner).spef $(HANDOFF_TOP_RESULTS)/6_final_$(corner).spef $(HANDOFF_TOP_RUN)) \
	    $(foreach mode,func shift,--entry sdc tkr_part/tkr_part_$(mode).sdc \
	        "constraints/tkr_part.sdc $(HANDOFF_PART_VIEWS)/tkr_part_slow.spef" $(HANDOFF_PART_RUN) \
	        --entry sdc tkr_top/tkr_top_$(mode).sdc \
	        "constraints/tkr_top.sdc $(HANDOFF_TOP_RESULTS)/6_final_slow.spef" $(HANDOFF_TOP_RUN)) \
	    --entry budgets tkr_part/tkr_part_budgets.sdc constraints/tkr_part.sdc $(HANDOFF_PART_RUN) \
	    --entry budgets tkr_part/tkr_part_budgets.csv constraints/tkr_part.sdc $(HANDOFF_PART_RUN) \
	    --entry pins tkr_top/tkr_top_pins.csv $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RUN) \
	    --entry east_pins tkr_top/tkr_top_east_pins.csv $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RUN)
	@cat $(HANDOFF_DIR)/manifest.csv

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The pin check must fail on a pin order with two pins swapped and on an
# interface table without fp4_flush, the netlist check on a partition netlist
# that defines no tkr_part, the GDS check on a partition GDS with one shape
# fewer, the budgets on an SDC that budgets one port, and the target on a
# missing source.
handoff-bad:
	HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_PART_VIEWS=$(HANDOFF_PART_VIEWS) \
	HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) HANDOFF_WORK=$(PROJECT_DIR)/build/handoff_bad \
	HANDOFF_TASKSET="$(HANDOFF_TASKSET)" PYTHON=$(PYTHON) bash tests/cases/handoff_bad/run.sh
