# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The committed SDC is read afresh, and every "not found" from the object
# queries counts, since the flow's own reading only warns.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach item $unmatched {
    puts "ci_checks: constraint matches nothing: $item"
}
if {[llength $unmatched]} {
    lappend failures "[llength $unmatched] constraints match nothing"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
# check_setup gives 1 when it finds nothing.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup reports unconstrained or unclocked items"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
puts "ci_checks: [llength $macros] macros checked"
if {![llength $macros]} {
    lappend failures "no macros found"
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
if {[catch {source $::env(PROJECT_DIR)/flow/common/check_supply.tcl} message]} {
    lappend failures $message
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "ci_checks: FAIL $failure"
}
if {[llength $failures]} {
    error "ci_checks: [llength $failures] failures on $::env(CHECK_STAGE)"
}
puts "ci_checks: PASS on $::env(CHECK_STAGE)"
