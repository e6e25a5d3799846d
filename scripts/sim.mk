# ============================================================================
# sim.mk
# Four-state and scan shift simulation targets
# ============================================================================

SIM_WORK = $(PROJECT_DIR)/build/sims

.PHONY: check-four-state check-scan-shift check-scan-shift-part check-scan-shift-top check-sim-bad

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL
# ----------------------------------------------------------------------------
FOUR_STATE_RTL ?= $(PROJECT_DIR)/rtl

check-four-state:
	bash scripts/four_state.sh --rtl $(FOUR_STATE_RTL) --work $(SIM_WORK)/four_state

# ----------------------------------------------------------------------------
# Scan shift simulation of the netlists
# ----------------------------------------------------------------------------
# The final netlists by default. A database given in SCAN_PART_ODB or
# SCAN_TOP_ODB replaces the netlist with one written from it, for runs ahead
# of the final stage.
SCAN_PART_NETLIST ?= $(PROJECT_DIR)/build/part/views/tkr_part.v
SCAN_PART_ODB     ?=
SCAN_PART_CHAINS  ?= $(PROJECT_DIR)/build/part/results/asap7/tkr_part/base/scan_chains.txt
SCAN_TOP_NETLIST  ?= $(PROJECT_DIR)/build/top/results/asap7/tkr_top/base_eco/6_final.v
SCAN_TOP_ODB      ?=
SCAN_TOP_CHAINS   ?= $(PROJECT_DIR)/build/top/results/asap7/tkr_top/base/scan_chains.txt

SCAN_PART_INPUT = --part-netlist $(SCAN_PART_NETLIST) $(if $(SCAN_PART_ODB),--part-odb $(SCAN_PART_ODB)) \
                  $(if $(wildcard $(SCAN_PART_CHAINS)),--part-chains $(SCAN_PART_CHAINS))
SCAN_TOP_INPUT  = --top-netlist $(SCAN_TOP_NETLIST) $(if $(SCAN_TOP_ODB),--top-odb $(SCAN_TOP_ODB)) \
                  $(if $(wildcard $(SCAN_TOP_CHAINS)),--top-chains $(SCAN_TOP_CHAINS))

check-scan-shift: check-scan-shift-part check-scan-shift-top

check-scan-shift-part:
	python3 scripts/scan_shift.py --level part $(SCAN_PART_INPUT) --work $(SIM_WORK)/scan_part

# The top links the partition's netlist into its eight instances
check-scan-shift-top:
	python3 scripts/scan_shift.py --level top $(SCAN_PART_INPUT) $(SCAN_TOP_INPUT) --work $(SIM_WORK)/scan_top

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on each of its bad inputs, and for the fault put in:
# the RTL with the west cluster's SYNC flop left without reset, and the
# partition netlist with one flop's SI left open, its SE tied low, or its D
# driven from scan_in[0] (which mode func's exception on scan_in rests on). A bad
# input that fails for another reason, such as a patch that no longer
# applies, fails this target.
SCAN_BAD        = $(SIM_WORK)/scan_bad
SCAN_BAD_INPUT  = $(if $(SCAN_PART_ODB),--odb $(SCAN_PART_ODB),--netlist $(SCAN_PART_NETLIST))
SCAN_BAD_CHAINS = $(if $(wildcard $(SCAN_PART_CHAINS)),--part-chains $(SCAN_PART_CHAINS))

check-sim-bad:
	@mkdir -p $(SCAN_BAD)
	@if bash scripts/four_state.sh --patch tests/cases/four_state_bad/west_sync_reset.patch \
	        --work $(SIM_WORK)/four_state_bad > $(SIM_WORK)/four_state_bad.log 2>&1; then \
	    cat $(SIM_WORK)/four_state_bad.log; \
	    echo "check-sim-bad: the four-state check passed with west_sync_reset.patch"; exit 1; \
	fi; \
	cat $(SIM_WORK)/four_state_bad.log; \
	grep -q "^four_state: act_ready is x" $(SIM_WORK)/four_state_bad.log || \
	    { echo "check-sim-bad: the four-state check did not fail on act_ready"; exit 1; }
	@for case in si-open:"bits wrong at scan_out" se-low:"bits wrong at scan_out" \
	            d-scan-in:"not an SI pin"; do \
	    mode=$${case%%:*}; expected=$${case#*:}; \
	    python3 tests/cases/scan_shift_bad/break_netlist.py --mode $$mode $(SCAN_BAD_INPUT) \
	        --out $(SCAN_BAD)/$$mode.v || exit 1; \
	    if python3 scripts/scan_shift.py --level part --part-netlist $(SCAN_BAD)/$$mode.v \
	            $(SCAN_BAD_CHAINS) --work $(SCAN_BAD)/$$mode > $(SCAN_BAD)/$$mode.log 2>&1; then \
	        cat $(SCAN_BAD)/$$mode.log; \
	        echo "check-sim-bad: the scan shift check passed with $$mode"; exit 1; \
	    fi; \
	    cat $(SCAN_BAD)/$$mode.log; \
	    grep -q "$$expected" $(SCAN_BAD)/$$mode.log || \
	        { echo "check-sim-bad: the scan shift check did not fail with $$mode as expected"; exit 1; }; \
	done
	@echo "check-sim-bad: every bad input failed its check"
