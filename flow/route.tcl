# ==========================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] detail_route.tcl]

set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# ==========================================================================
# Antenna diodes at the memories
# ==========================================================================

source $project_root/flow/block_diodes.tcl
save_stage 5_1_diodes

# ==========================================================================
# Global route
# ==========================================================================

pin_access
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $report_dir/6_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_stage 6_1_global_unrepaired

# Repair here works on the global route's parasitics and legalizes after
# every few cells it adds, so it is kept for setup that the tree stage left
# short. Hold is left to the repair stage on the routed database's
# extraction: the global route read 225 hold misses in the final revision
# and 23 in the base (run r16), and the extraction far fewer (7 cells in
# the base). The cells are legalized once more and the block is routed
# again, which takes seconds. After the antenna diodes the timer refused
# further repair (EST-0104), so it comes first, and it leaves room for the
# diodes: in the final revision of run r18 the repair reached +0.077 ns
# and the diodes on the long fanout nets of its CONTROL register then took
# the path to -0.124 ns. Setup under 0.25 ns is therefore repaired to
# 0.25 ns.
set setup_margin [setting FLOW_ROUTE_SETUP_MARGIN 0.25]
if {[sta::worst_slack_cmd max] * 1e9 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
    detailed_placement
    check_placement -verbose
    global_route \
        -congestion_iterations 100 \
        -congestion_report_file $report_dir/6_congestion_repair.rpt \
        -verbose
    estimate_parasitics -global_routing
}

# ==========================================================================
# Antennas
# ==========================================================================

# The margin leaves room for the detailed route's longer wires.
set antenna_margin [setting FLOW_ANTENNA_MARGIN 30]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/6_1_antennas.rpt

global_connect
estimate_parasitics -global_routing
report_stage 6_1_global
save_stage 6_1_global

# ==========================================================================
# Gate to detailed routing
# ==========================================================================

# Detailed routing takes most of the flow's time, so it starts only from a
# global route without overflow (global_route stops on any) and with
# timing close to met at the estimate. The hold floor lies below 0,
# because hold is repaired on the routed database's extraction, and the
# global route read up to 0.144 ns of hold misses there (run r16).
set setup_floor [setting FLOW_ROUTE_SETUP_FLOOR -0.10]
set hold_floor  [setting FLOW_ROUTE_HOLD_FLOOR -0.20]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
    error [format "global route ends with setup %.3f ns and hold %.3f ns, floors %.3f and %.3f: detailed routing not started" \
        $setup_slack $hold_slack $setup_floor $hold_floor]
}

# ==========================================================================
# Detailed route
# ==========================================================================

route_in_detail 6_route

# ==========================================================================
# Routed database
# ==========================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written first and this stage extracts nothing.
global_connect
save_stage 6_route
write_def $flow_dir/6_route.def
