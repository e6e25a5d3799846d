# ============================================================================
# checks.mk
# Targets of the project's own sign-off checks
# ============================================================================

CHECK_OUT     ?= $(PROJECT_DIR)/build/checks
CHECK_THREADS ?= 2
CHECK_CPUS    ?=
CHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_TASKSET  = $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))

.PHONY: check-flat-timing check-skew check-flat-budgets check-slvt check-ir check-clock-pins check-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final outputs of both levels. Any of them can be set on the command line.
CHECK_TOP_RESULTS  ?= $(PROJECT_DIR)/build/top/results/asap7/tkr_top/base_eco
CHECK_PART_VIEWS   ?= $(PROJECT_DIR)/build/part/views

CHECK_TOP_NETLIST  ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF_SS  ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_SPEF_FF  ?= $(CHECK_TOP_SPEF_SS)
CHECK_PART_NETLIST ?= $(CHECK_PART_VIEWS)/tkr_part.v
CHECK_PART_SPEF_SS ?= $(CHECK_PART_VIEWS)/tkr_part_slow.spef
CHECK_PART_SPEF_FF ?= $(CHECK_PART_VIEWS)/tkr_part_fast.spef
CHECK_SDC          ?= $(PROJECT_DIR)/constraints/tkr_top.sdc
CHECK_BUDGETS      ?= $(HANDOFF_DIR)/tkr_part/tkr_part_budgets.csv

CHECK_PART_REPORT  ?= $(PROJECT_DIR)/build/signoff/tkr_part
CHECK_TOP_REPORT   ?= $(PROJECT_DIR)/build/signoff/tkr_top

# ----------------------------------------------------------------------------
# Flat timing, clock skew and port budgets
# ----------------------------------------------------------------------------
# $(call flat_session,CHECK,MODE,CORNER[,SINKS]) runs one sta session on the
# flat design; SINKS = gates counts clock gate enables in the skew search
flat_session = mkdir -p $(CHECK_OUT)/$(1)/$(2)_$(3)$(if $(4),_$(4)) && \
    FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SKEW_SINKS=$(or $(4),registers) \
    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) \
    FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(3)) FLAT_PART_SPEF=$(CHECK_PART_SPEF_$(3)) \
    FLAT_SDC=$(CHECK_SDC) FLAT_BUDGETS=$(CHECK_BUDGETS) FLAT_LIB_DIR=$(CHECK_LIB_DIR) \
    FLAT_OUT=$(CHECK_OUT)/$(1)/$(2)_$(3)$(if $(4),_$(4)) \
    $(CHECK_TASKSET) sta -no_splash -no_init -threads $(CHECK_THREADS) \
        -exit $(PROJECT_DIR)/scripts/flat_timing.tcl 2>&1 | tee $(CHECK_OUT)/$(1)/$(2)_$(3)$(if $(4),_$(4))/sta.log

# Every session runs, and the target fails afterwards if any of them failed
check-flat-timing:
	@rm -rf $(CHECK_OUT)/timing
	@set -o pipefail; status=0; \
	$(call flat_session,timing,func,SS) || status=1; \
	$(call flat_session,timing,func,FF) || status=1; \
	$(call flat_session,timing,shift,SS) || status=1; \
	$(call flat_session,timing,shift,FF) || status=1; \
	echo "---- flat timing"; cat $(CHECK_OUT)/timing/*/summary.txt 2>/dev/null; \
	exit $$status

check-skew:
	@rm -rf $(CHECK_OUT)/skew
	@set -o pipefail; status=0; \
	$(call flat_session,skew,func,SS) || status=1; \
	$(call flat_session,skew,func,FF) || status=1; \
	$(call flat_session,skew,func,SS,gates) || status=1; \
	$(call flat_session,skew,func,FF,gates) || status=1; \
	echo "---- clock skew"; cat $(CHECK_OUT)/skew/*/summary.txt 2>/dev/null; \
	exit $$status

# Mode func, the latest arrivals at SS and the earliest at SS and FF. The scan
# ports carry the same budgets in shift, but in func scan_en is held and the
# scan inputs from the top's ports are false, so those are listed as untimed.
check-flat-budgets:
	@rm -rf $(CHECK_OUT)/budgets
	@set -o pipefail; status=0; \
	$(call flat_session,budgets,func,SS) || status=1; \
	$(call flat_session,budgets,func,FF) || status=1; \
	echo "---- port budgets"; cat $(CHECK_OUT)/budgets/*/summary.txt 2>/dev/null; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share and summed IR drop
# ----------------------------------------------------------------------------
check-slvt:
	$(PYTHON) scripts/slvt_share.py $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

check-ir:
	$(PYTHON) scripts/ir_sum.py --partition $(CHECK_PART_REPORT) --top $(CHECK_TOP_REPORT)

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Typical-corner Liberty of every master in the final netlists, read for the
# clock pins, clock gates and pin directions
CHECK_CLOCK_LIBS ?= $(wildcard $(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_*_,LVT_TT_*.lib* RVT_TT_*.lib* SLVT_TT_*.lib*)) \
                    $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeregfile_128x64.lib \
                    $(CHECK_PART_VIEWS)/tkr_part_typ.lib

check-clock-pins:
	$(CHECK_TASKSET) $(PYTHON) scripts/check_clock_pins.py $(addprefix --liberty ,$(CHECK_CLOCK_LIBS)) \
	    $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each script must pass its reference case and fail every bad one
check-bad:
	@status=0; \
	FLAT_LIB_DIR=$(CHECK_LIB_DIR) CHECK_OUT=$(CHECK_OUT)/bad CHECK_TASKSET="$(CHECK_TASKSET)" \
	    bash tests/cases/flat_timing_bad/run.sh || status=1; \
	bash tests/cases/slvt_share_bad/run.sh || status=1; \
	bash tests/cases/ir_sum_bad/run.sh || status=1; \
	CHECK_LIB_DIR=$(CHECK_LIB_DIR) $(CHECK_TASKSET) bash tests/cases/clock_pins_bad/run.sh || status=1; \
	exit $$status
