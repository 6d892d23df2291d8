# ==========================================================================
# handoff.tcl
# Hand-off views of the routed level for one corner
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too. The abstract, the netlist, the
# parasitics and the constraints are written in the slow session.
set corner      [setting FLOW_HANDOFF_CORNER slow]
set handoff_dir [file normalize [setting FLOW_HANDOFF_DIR $flow_dir/handoff]]
file mkdir $handoff_dir

foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

# ==========================================================================
# Constraints of the functional mode
# ==========================================================================

# The port drivers stay out of the model, since write_timing_model would
# fold the driving cell's delay into every arc from an input. The parent
# level gives its own drivers.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $project_root/constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ==========================================================================
# Views
# ==========================================================================

write_timing_model -library_name bagan_rcm_$corner -cell_name bagan_rcm $handoff_dir/bagan_rcm_$corner.lib
puts "timing model $handoff_dir/bagan_rcm_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/bagan_rcm.lef
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $handoff_dir/bagan_rcm.v
    file copy -force $flow_dir/final.gds $handoff_dir/bagan_rcm.gds
    file copy -force $flow_dir/final.spef $handoff_dir/bagan_rcm.spef
    puts "abstract, netlist, layout and parasitics in $handoff_dir"
}

# The mode constraints with every value evaluated, so that they stand
# without the project's helper scripts. The port budgets count from this
# layout's clock arrival at each corner.
read_sdc $project_root/constraints/func.sdc
write_sdc -digits 4 $handoff_dir/bagan_rcm_func_$corner.sdc
puts "constraints $handoff_dir/bagan_rcm_func_$corner.sdc"
