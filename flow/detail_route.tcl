# ==========================================================================
# detail_route.tcl
# Detailed routing with antenna repair rounds, shared by route and ECO
# ==========================================================================

# The layers are those of set_routing_layers, Metal2 to Metal5, and the
# router reaches the cells' Metal1 pins from them. Longer wires than the
# global route foresaw can break antenna rules again: each round repairs
# them and routes again. The reports take the stage's name.
proc route_in_detail {stage} {
    set antenna_margin [setting FLOW_ANTENNA_MARGIN 30]
    set route_options [list -droute_end_iter 64 -verbose 1]

    detailed_route {*}$route_options \
        -output_drc $::report_dir/${stage}_drc.rpt \
        -output_maze $::report_dir/${stage}_maze.log

    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
        detailed_route {*}$route_options \
            -output_drc $::report_dir/${stage}_drc_$round.rpt \
            -output_maze $::report_dir/${stage}_maze.log
    }
    check_antennas -report_file $::report_dir/${stage}_antennas.rpt
}
