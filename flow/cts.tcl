# ==========================================================================
# cts.tcl
# Clock trees, table memory clocks and timing repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_place
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# Flops that take a memory's read data, through repair buffers if any
proc read_registers {table} {
    set found {}
    set nets {}
    foreach iterm [$table getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# The cell above the tree's buffers on a flop's clock path: a clock gate
# for every read-data register.
proc clock_source {flop} {
    set inst [[driver_of [[$flop findITerm CLK] getNet]] getInst]
    while {[is_buffer $inst]} {
        set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
    }
    return $inst
}

proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {flops} {
    set total 0.0
    foreach flop $flops {
        set total [expr {$total + [pin_arrival [$flop getName]/CLK]}]
    }
    return [expr {$total / [llength $flops]}]
}

# ==========================================================================
# Table memory clock pins
# ==========================================================================

# The tree builder puts macros on a tree of their own, which arrives far
# from the registers that take the read data. The memory clock pins are
# therefore left out of the tree and joined to the read-data registers'
# branch afterwards.
set table_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend table_names [$inst getName]
    }
}
set tables [lmap name [lsort -dictionary $table_names] {$block findInst $name}]

foreach table $tables {
    [$table findITerm A_CLK] disconnect
}

# ==========================================================================
# Clock trees
# ==========================================================================

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks and the trunk is buffered every 100 um. On a small gated net
# the branches are too short for a buffer, and the root then drove all 16
# leaf buffers, so every branch point of 10 um or more gets one.
set cluster_size     [setting FLOW_CTS_CLUSTER_SIZE 8]
set cluster_diameter [setting FLOW_CTS_CLUSTER_DIAMETER 60]
set buffer_distance  [setting FLOW_CTS_BUFFER_DISTANCE 100]
set branch_distance  [setting FLOW_CTS_BRANCH_DISTANCE 10]

# The tree builder gave different trees from one placement on 8 threads
# (run r11 and its rebuild from a clean checkout), so it runs on one
# thread. It still followed the process's memory layout (run r13), so make
# runs every stage without address-space randomization.
set_thread_count 1
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -branching_point_buffers_distance $branch_distance \
    -repair_clock_nets
set_thread_count $threads

# ==========================================================================
# Table memory clocks on the register tree
# ==========================================================================

estimate_parasitics -placement
set_propagated_clock [all_clocks]

set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set buffer_offset [ord::microns_to_dbu 14.0]
set skew_target [setting FLOW_TABLE_SKEW_TARGET 0.08]
set table_buffer_cell sg13g2_buf_2

set table_record [open $report_dir/5_table_clocks.rpt w]
foreach table $tables {
    set name [$table getName]
    set registers [read_registers $table]

    # The read-data gates, the one with most registers first
    set gate_counts {}
    foreach flop $registers {
        dict incr gate_counts [[clock_source $flop] getName]
    }
    set gates {}
    foreach {gate_name count} [lsort -stride 2 -index 1 -integer -decreasing $gate_counts] {
        lappend gates [$block findInst $gate_name]
    }

    # The tree builder leaves the three gates of one memory up to 0.3 ns
    # apart. They and A_CLK are put on one net, the first gate's or the
    # first one up the tree with room for them under the fanout limit.
    set net [[[lindex $gates 0] findITerm CLK] getNet]
    while {1} {
        set added 1
        foreach gate [lrange $gates 1 end] {
            if {[[$gate findITerm CLK] getNet] ne $net} {
                incr added
            }
        }
        if {[load_count $net] + $added <= 8} break
        set driver [[driver_of $net] getInst]
        if {![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    foreach gate $gates {
        set pin [$gate findITerm CLK]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
        }
    }
    [$table findITerm A_CLK] connect $net

    # The gates and the leaf buffers below them make the registers later
    # than the memory. Buffers in series in front of A_CLK take up the
    # difference, placed outside the halo on the pin side.
    set box [[$table findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] > $core_middle} {
        set y [expr {[$box yMin] - $buffer_offset}]
    } else {
        set y [expr {[$box yMax] + $buffer_offset}]
    }
    set pin_name "$name/A_CLK"
    set layer [regsub -all {[^0-9]} [lindex [split $name /] 0] {}]
    set buffers 0
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [pin_arrival $pin_name]}]
    while {$lead > $skew_target && $buffers < 12} {
        set suffix "${layer}_$buffers"
        insert_buffer -buffer_cell $table_buffer_cell -load_pins [get_pins $pin_name] \
            -buffer_name table_clock_buffer_$suffix -net_name table_clock_$suffix \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr buffers
        estimate_parasitics -placement
        set lead [expr {[mean_arrival $registers] - [pin_arrival $pin_name]}]
    }
    set line [format "%-42s %3d read registers, %d gates on %-36s %d buffers, registers later by %6.3f ns" \
        $name [llength $registers] [llength $gates] [$net getName] $buffers $lead]
    puts $line
    puts $table_record $line
}
close $table_record

# ==========================================================================
# Timing repair
# ==========================================================================

# The port budgets count from the built tree, so the constraints are read
# again once it exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
report_stage 5_cts_unrepaired

# Sign-off, with its maximum RC, read slews at memory address pins and
# loads on memory outputs and port buffers up to 24% over the limits that
# this estimate met, so the tree's electrical repair keeps a margin.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Setup is repaired where it binds, at the slow corner, and hold at every
# loaded corner. Sign-off read builder A's stage 1 0.28 ns slower than
# this estimate, hence the setup margin. The table memories' input pins
# take the largest hold repair, and with scan_en free the shift links are
# repaired as well. The global route's parasitics took up to 0.16 ns of
# hold slack from these estimates, and hold repair there legalizes after
# every few cells (over 30 minutes for 180 endpoints), so the hold margin
# here is the larger.
set setup_margin [setting FLOW_SETUP_MARGIN 0.35]
set hold_margin  [setting FLOW_CTS_HOLD_MARGIN 0.15]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement

# Legalizing the hold cells moves their neighbours, and some memory input
# paths lost up to 0.09 ns in it, so a second round follows.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
