# ============================================================================
# clock.tcl
# SRAM clock pins off the tree builder's macro tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off here and hung on
# the register tree after it is built (clock_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $::env(SRAM_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock.tcl: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
if {![llength $::sram_clock_pins]} {
    error "clock.tcl: no SRAM clock pins found"
}

# Clock gates whose registers spread over the block are split by location
# (gate_clone.tcl), so that each gate is clocked close to its registers.
source $::env(COMMON_DIR)/gate_clone.tcl
set made [gate_clone_all $::env(CLOCK_GATE_MAX_SINKS)]
puts "clock.tcl: $made clock gate copies added"
global_connect

# The copies share their enable and test-enable nets, which now fan out to
# many more pins: buffer them before the tree and its timing repair.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
