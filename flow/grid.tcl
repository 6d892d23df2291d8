# ==========================================================================
# grid.tcl
# Power grid of the core and the table memories
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_floorplan

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# Rails on Metal1 reach TopMetal1 by via stacks, so Metal2 to Metal5
# stay free for signals. The TopMetal2 straps end on the die edge as the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==========================================================================
# Table memory grid
# ==========================================================================

# Each memory brings VDD!, VDDARRAY! and VSS! up on Metal4 columns over
# its whole height. Metal5 stripes cross them, dense enough that the
# short VDD! columns by the pins get several, and join TopMetal1 above.
define_pdn_grid -macro -name tables -cells $sram_name -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

save_stage 3_grid
