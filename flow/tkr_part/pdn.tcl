# ============================================================================
# pdn.tcl
# Partition power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top joins from
# its M7 straps.
lassign $::env(PART_M5_STRAP) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(PART_M6_STRAP) m6_width m6_spacing m6_pitch m6_offset

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Each SRAM gets its own M5 straps over its M4 supply rails, at half the
# core pitch, and joins the core's M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch [expr {$m5_pitch / 2}] -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
