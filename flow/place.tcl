# ==========================================================================
# place.tcl
# Global and detailed placement with timing repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_grid
set block [ord::get_db_block]

# The platform's list of cells that synthesis may not use holds for repair too.
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# ==========================================================================
# Global placement
# ==========================================================================

set place_density [setting FLOW_PLACE_DENSITY 0.60]
set timing_driven [setting FLOW_TIMING_DRIVEN 1]

set placement_options [list -density $place_density -routability_driven]
if {$timing_driven} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# The production revision carries spare cells, which join the scan chains
if {[setting FLOW_SPARES 0]} {
    source $project_root/flow/spares.tcl
}

source $project_root/flow/scan_chains.tcl
save_stage 4_1_global

# ==========================================================================
# Electrical repair
# ==========================================================================

# Every port that switches meets a buffer of its own before any logic.
# The clocks get the root buffers of their trees instead.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -verbose
detailed_placement
check_placement -verbose
save_stage 4_2_resized

# ==========================================================================
# Timing repair
# ==========================================================================

# Both corners are loaded, and setup is repaired where it binds, at the
# slow one. The margin covers what routing adds over the placement's
# estimate.
set setup_margin [setting FLOW_SETUP_MARGIN 0.3]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# ==========================================================================
# Supplies of the new cells
# ==========================================================================

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_def $flow_dir/4_place.def
