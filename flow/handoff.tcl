# ==========================================================================
# handoff.tcl
# Hand-off views of the routed level for one corner and mode
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too. A mode's constraints also need a
# session of their own, as a second SDC read adds to the first. The func
# session of a corner extracts its parasitics and writes its timing model;
# the slow one also writes the layout, the abstract and the netlist.
set corner      [setting FLOW_HANDOFF_CORNER slow]
set mode        [setting FLOW_HANDOFF_MODE func]
set handoff_dir [file normalize [setting FLOW_HANDOFF_DIR $flow_dir/handoff]]
file mkdir $handoff_dir

if {![info exists lib_files($corner)] || $mode ni {func scan_shift}} {
    error "no hand-off views for corner $corner and mode $mode"
}
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# ==========================================================================
# Layout, abstract and netlist
# ==========================================================================

if {$corner eq "slow" && $mode eq "func"} {
    file copy -force $flow_dir/final.gds $handoff_dir/bagan_rcm.gds
    write_abstract_lef -bloat_occupied_layers $handoff_dir/bagan_rcm.lef
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $handoff_dir/bagan_rcm.v
    puts "layout, abstract and netlist in $handoff_dir"
}

# ==========================================================================
# Parasitics
# ==========================================================================

# The capacitance is scaled by 1.12 at the slow corner and by 0.88 at the
# fast one, the maximum and minimum RC that sign-off times, and is left
# nominal at the typical corner. Extraction drops the router's patches
# from the database in memory, so it follows every view of the layout.
set spef_file $handoff_dir/bagan_rcm_$corner.spef
if {$mode eq "func"} {
    set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $rc_scale -gndc_factor $rc_scale
    write_spef $spef_file
    puts "parasitics $spef_file"
}
read_spef $spef_file

# ==========================================================================
# Timing model of the functional mode
# ==========================================================================

# The port drivers stay out of the model, since write_timing_model would
# fold the driving cell's delay into every arc from an input. The parent
# level gives its own drivers.
set ::clock_tree_built 1
if {$mode eq "func"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $project_root/constraints/func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    write_timing_model -library_name bagan_rcm_$corner -cell_name bagan_rcm $handoff_dir/bagan_rcm_$corner.lib
    puts "timing model $handoff_dir/bagan_rcm_$corner.lib"
}

# ==========================================================================
# Evaluated constraints
# ==========================================================================

# The mode constraints with every value evaluated, so that they stand
# without the helper scripts that they source. The port budgets count from
# this layout's clock arrival at the corner.
read_sdc $project_root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff_dir/bagan_rcm_${mode}_$corner.sdc
puts "constraints $handoff_dir/bagan_rcm_${mode}_$corner.sdc"
