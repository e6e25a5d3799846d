# ============================================================================
# place_partitions.tcl
# Eight tkr_part copies, all R0
# ============================================================================
# Every copy is placed R0 with its origin on the 192 nm grid. A mirrored copy
# cannot keep both its M4 and its M6 edge pins on the top's tracks.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tkr_part"} {
        lappend copies [$inst getName]
    }
}
if {[lsort $copies] ne {u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7}} {
    error "place_partitions.tcl: expected tkr_part copies u_part_0 to u_part_7, found: $copies"
}

for {set index 0} {$index < 8} {incr index} {
    place_inst -name u_part_$index \
        -origin [list [ord::dbu_to_microns $part_x($index)] [ord::dbu_to_microns $part_y($index)]] \
        -orientation R0 -status FIRM
}
