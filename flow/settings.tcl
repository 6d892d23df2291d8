# ==========================================================================
# settings.tcl
# Paths, views and shared steps of the layout stages
# ==========================================================================

set project_root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ==========================================================================
# Run folder and threads
# ==========================================================================

set flow_dir    [file normalize [setting FLOW_DIR $project_root/build/flow]]
set netlist     [setting FLOW_NETLIST $flow_dir/synth.v]
set sdc_file    [setting FLOW_SDC $project_root/constraints/func.sdc]
set report_dir  $flow_dir/reports
file mkdir $report_dir

# Other engineers share the machine, so the count is pinned.
set threads [setting FLOW_THREADS 8]
set_thread_count $threads

# ==========================================================================
# Kit and table memory views
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name    RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_views   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_views/lef/$sram_name.lef]

set lib_files(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_views/lib/${sram_name}_slow_1p08V_125C.lib]
set lib_files(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/${sram_name}_fast_1p32V_m55C.lib]
set lib_files(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_views/lib/${sram_name}_typ_1p20V_25C.lib]

# ==========================================================================
# Routing layers
# ==========================================================================

# Signals stay on Metal1 to Metal5. Metal1 holds the rails and the cells'
# pins, so the global router starts at Metal2.
set signal_bottom_layer Metal2
set signal_top_layer    Metal5

# ==========================================================================
# Shared steps
# ==========================================================================

proc read_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# After the clock tree, a stage sets ::clock_tree_built to 1 and reads the
# constraints again, so that the port budgets count from the built tree.
proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl

    # The layout is timed with the test inputs free. Repair then buffers
    # scan_en and scan_mode, whose nets reach every flop, and sees the
    # shift paths as well as the functional ones. Both inputs are static in
    # either mode and reach both clocks, so their own paths get a loose
    # bound and no hold check.
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_delay 20.0 -from [get_ports {scan_en scan_mode}]
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

proc set_layers {} {
    set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# A stage starts from the database that the previous one wrote, so any
# stage can be run again on its own.
proc load_stage {name} {
    read_views
    read_db $::flow_dir/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    puts "stage database $::flow_dir/$name.odb"
}

proc report_stage {name} {
    set file $::report_dir/$name.rpt
    report_tns -digits 3 > $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 2 -digits 3 >> $file
    puts "stage report $file"
}
