# ============================================================================
# synth.mk
# Synthesis settings of tkr_part
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# The stock adder map and the built-in ABC pass give slow logic at this
# size, so both are left out and ABC maps for delay after the flops.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
