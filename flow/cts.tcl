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

# Flops that take a memory's read data, through repair buffers if any,
# sorted by name. A list of object handles sorts by address, which follows
# the process's memory layout, and the order decides below which gate a
# memory's clock joins.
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
    set block [ord::get_db_block]
    return [lmap name [lsort -unique [lmap inst $found {$inst getName}]] {$block findInst $name}]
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

# Left to itself the tree builder put sg13g2_buf_8 at every node of its
# H-trees, most of which drive two or four short branches: 2,110 buffers
# and 49,769 um2 in run r13. The nodes and the leaves, with up to 8 flops
# each, take sg13g2_buf_4. With sg13g2_buf_2 at the nodes the trees came
# out twice as uneven (run r15). The dummy loads are left out, since the
# balance below evens the branches.
#
# The tree builder gave different trees from one placement on 8 threads
# (run r11 and its rebuild from a clean checkout), so it runs on one
# thread. It still followed the process's memory layout (run r13), so make
# runs every stage without address-space randomization.
set_thread_count 1
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -tree_buf sg13g2_buf_4 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -branching_point_buffers_distance $branch_distance \
    -dont_use_dummy_load \
    -repair_clock_nets
set_thread_count $threads

# ==========================================================================
# Table memory clocks on the read-data branch
# ==========================================================================

estimate_parasitics -placement
set_propagated_clock [all_clocks]

set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set buffer_offset [ord::microns_to_dbu 14.0]

# The read-data gates of each memory, the one with most registers first
# and gates with as many in name order
set table_gates [dict create]
set table_registers [dict create]
foreach table $tables {
    set name [$table getName]
    set registers [read_registers $table]
    dict set table_registers $name $registers
    set gate_counts {}
    foreach flop $registers {
        dict incr gate_counts [[clock_source $flop] getName]
    }
    set gates {}
    set by_name [lsort -stride 2 -index 0 $gate_counts]
    foreach {gate_name count} [lsort -stride 2 -index 1 -integer -decreasing $by_name] {
        lappend gates [$block findInst $gate_name]
    }
    dict set table_gates $name $gates
}

# The tree builder leaves the three gates of one memory up to 0.3 ns
# apart. They and A_CLK are put on one net, the first gate's or the first
# one up the tree with room for them under the fanout limit.
foreach table $tables {
    set gates [dict get $table_gates [$table getName]]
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
}

# ==========================================================================
# Clock balance
# ==========================================================================

# The tree builder puts the clock gates on one tree and the ungated
# registers on another, and balances the gated sub-trees coarsely: run
# r13's trees spread the clk registers over 0.52 ns at the slow corner,
# the ungated ones earliest. Each early sub-tree is delayed at its top by
# buffers in series, in front of the highest cell whose whole sub-tree
# can take the delay without passing the latest register.
proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
    if {[is_clock_gate $inst]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc clock_output {inst} {
    if {[is_clock_gate $inst]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm X]
}

# Tree cells and registers on a clock net. Memories are left out, as are
# the tree builder's dummy loads (inverters with no output net) and the
# antenna diodes of later stages.
proc clock_loads {net} {
    set cells {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]]} continue
        if {[is_flop $inst]} {
            lappend flops $inst
            continue
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] eq "NULL"} continue
        if {[is_buffer $inst] || [is_clock_gate $inst]} {
            lappend cells $inst
        } else {
            error "clock balance: [$inst getName] ([$master getName]) on clock net [$net getName]"
        }
    }
    return [list $cells $flops]
}

# Arrival span of the registers below a tree cell: lowest, highest, sum, count
proc register_span {inst} {
    if {[dict exists $::spans $inst]} {
        return [dict get $::spans $inst]
    }
    lassign [clock_loads [[clock_output $inst] getNet]] cells flops
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach flop $flops {
        set arrival [pin_arrival [$flop getName]/CLK]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum [expr {$sum + $arrival}]
        incr count
    }
    foreach cell $cells {
        lassign [register_span $cell] cell_low cell_high cell_sum cell_count
        if {$cell_count == 0} continue
        set low [expr {min($low, $cell_low)}]
        set high [expr {max($high, $cell_high)}]
        set sum [expr {$sum + $cell_sum}]
        incr count $cell_count
    }
    set span [list $low $high $sum $count]
    dict set ::spans $inst $span
    return $span
}

# One buffer a pass in front of the highest cells whose sub-tree is early
# as a whole and stays below the latest register with the buffer's delay
proc plan_delays {inst} {
    lassign [register_span $inst] low high sum count
    if {$count == 0 || $low >= $::balance_target - $::balance_window} {
        return
    }
    set mean [expr {$sum / $count}]
    if {$mean + $::balance_step / 2 <= $::balance_target && $high + $::balance_step_high <= $::balance_target + $::balance_window} {
        lappend ::delays [list [clock_input $inst]]
        return
    }
    lassign [clock_loads [[clock_output $inst] getNet]] cells flops
    foreach cell $cells {
        plan_delays $cell
    }

    # Registers beside the sub-trees on a net share one buffer.
    set early {}
    foreach flop $flops {
        set arrival [pin_arrival [$flop getName]/CLK]
        if {$arrival + $::balance_step / 2 <= $::balance_target && $arrival + $::balance_step_high <= $::balance_target + $::balance_window} {
            lappend early [$flop findITerm CLK]
        }
    }
    if {[llength $early]} {
        lappend ::delays $early
    }
}

# The leaves take sg13g2_buf_4, but a few of them cluster flops that lie
# far apart: one drove 5 segment-word flops across 673 um and gave 221 ps
# of slew at the typical corner, over sign-off's 150 ps (run r15). A tree
# buffer whose slowest load reads more than 0.20 ns at the slow corner
# takes sg13g2_buf_8, before the balance below.
proc load_slew {inst} {
    set slew 0.0
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

proc strengthen_tree {net} {
    foreach cell [lindex [clock_loads $net] 0] {
        if {[is_buffer $cell] && [[$cell getMaster] getName] ne "sg13g2_buf_8" && [load_slew $cell] > $::clock_slew_limit} {
            $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            incr ::strengthened
        }
        strengthen_tree [[clock_output $cell] getNet]
    }
}

set clock_slew_limit [setting FLOW_CLOCK_SLEW_LIMIT 0.20]
set strengthened 0
estimate_parasitics -placement
foreach port {clk ring_clk} {
    strengthen_tree [[$block findBTerm $port] getNet]
}
puts "clock slew: $strengthened tree buffers made sg13g2_buf_8"

# The step is the median delay of the buffers inserted so far, and a
# sub-tree is delayed only where the step's 90th percentile keeps it under
# the latest register. A buffer in front of a tree cell drives one pin,
# and one in front of a leaf's flops drives up to 8 of them, which may lie
# as far apart as the leaf's, so it takes the largest drive.
set clock_root [[$block findBTerm clk] getNet]
set balance_window    [setting FLOW_CLOCK_BALANCE_WINDOW 0.065]
set balance_step      0.08
set balance_step_high 0.15
set balance_target ""
set balance_buffers 0
set buffer_delays {}

proc balance_clock {} {
    set pass_buffers {}
    for {set pass 1} {$pass <= 20} {incr pass} {
        estimate_parasitics -placement
        set ::spans [dict create]
        set low 1e9
        set high -1e9
        foreach cell [lindex [clock_loads $::clock_root] 0] {
            lassign [register_span $cell] cell_low cell_high
            set low [expr {min($low, $cell_low)}]
            set high [expr {max($high, $cell_high)}]
        }
        if {$::balance_target eq ""} {
            set ::balance_target [expr {$high - $::balance_window}]
        }
        foreach name $pass_buffers {
            lappend ::buffer_delays [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
        }
        if {[llength $::buffer_delays]} {
            set sorted [lsort -real $::buffer_delays]
            set ::balance_step [lindex $sorted [expr {[llength $sorted] / 2}]]
            set ::balance_step_high [lindex $sorted [expr {[llength $sorted] * 9 / 10}]]
        }
        puts [format "clock balance: pass %d, clk registers from %.3f to %.3f ns, target %.3f ns, step %.3f ns" \
            $pass $low $high $::balance_target $::balance_step]

        set ::delays {}
        foreach cell [lindex [clock_loads $::clock_root] 0] {
            plan_delays $cell
        }
        if {![llength $::delays]} break
        set pass_buffers {}
        foreach iterms $::delays {
            set inst [[lindex $iterms 0] getInst]
            set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
                [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
            set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            set cell [expr {[llength $pins] > 1 || [is_flop $inst] ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -buffer_name clock_delay_$::balance_buffers -net_name clock_delay_net_$::balance_buffers \
                -location $location
            lappend pass_buffers [[[driver_of [[lindex $iterms 0] getNet]] getInst] getName]
            incr ::balance_buffers
        }
        puts "clock balance: pass $pass, [llength $::delays] sub-trees delayed, $::balance_buffers buffers in all"
    }
}

# The builder's cells stay where they are while the new buffers are
# legalized. Legalizing still moves the new buffers and their neighbours,
# and with them the arrivals, so each round is followed by another.
proc tree_cells {net} {
    set found {}
    foreach cell [lindex [clock_loads $net] 0] {
        lappend found $cell
        set found [concat $found [tree_cells [[clock_output $cell] getNet]]]
    }
    return $found
}

proc lock_tree {status} {
    foreach port {clk ring_clk} {
        foreach cell [tree_cells [[[ord::get_db_block] findBTerm $port] getNet]] {
            $cell setPlacementStatus $status
        }
    }
}

detailed_placement
lock_tree LOCKED
balance_clock
detailed_placement
balance_clock
detailed_placement

proc report_clock_spread {label} {
    estimate_parasitics -placement
    set arrivals {}
    foreach cell [all_registers -clock clk -cells] {
        set flop [sta::sta_to_db_inst $cell]
        if {[is_flop $flop]} {
            lappend arrivals [pin_arrival [$flop getName]/CLK]
        }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock spread %s: %d clk registers from %.3f to %.3f ns, %.3f ns" $label \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_clock_spread balanced

# Registers still outside the window, with the cell that clocks them
foreach cell [all_registers -clock clk -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {![is_flop $flop]} continue
    set arrival [pin_arrival [$flop getName]/CLK]
    if {abs($arrival - $balance_target) > $balance_window} {
        set driver [[driver_of [[$flop findITerm CLK] getNet]] getInst]
        puts [format "clock balance: %-60s %.3f ns, under %s %s" [$flop getName] $arrival [$driver getName] [register_span $driver]]
    }
}

# ==========================================================================
# Table memory clocks ahead of their registers
# ==========================================================================

# A_CLK hangs on the net of the read-data gates, ahead of the gates and
# the sub-trees below them. Buffers in series bring it to within the set
# lead of the read-data registers, placed outside the halo on the pin side.
set table_lead [setting FLOW_TABLE_CLOCK_LEAD 0.30]
set table_buffer_cell sg13g2_buf_2

set table_record [open $report_dir/5_table_clocks.rpt w]
foreach table $tables {
    set name [$table getName]
    set registers [dict get $table_registers $name]
    set net [[$table findITerm A_CLK] getNet]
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
    while {$lead > $table_lead && $buffers < 12} {
        set suffix "${layer}_$buffers"
        insert_buffer -buffer_cell $table_buffer_cell -load_pins [get_pins $pin_name] \
            -buffer_name table_clock_buffer_$suffix -net_name table_clock_$suffix \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr buffers
        estimate_parasitics -placement
        set lead [expr {[mean_arrival $registers] - [pin_arrival $pin_name]}]
    }
    set line [format "%-42s %3d read registers, %d gates on %-36s %d buffers, memory ahead by %6.3f ns" \
        $name [llength $registers] [llength [dict get $table_gates $name]] [$net getName] $buffers $lead]
    puts $line
    puts $table_record $line
}
close $table_record

# A last round after the memory clocks' buffers are legalized. The trees'
# cells stay where they are until the repairs below are legalized.
detailed_placement
lock_tree LOCKED
balance_clock
detailed_placement
report_clock_spread "with memory clocks"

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
report_clock_spread "after electrical repair"

# Setup is repaired where it binds, at the slow corner, and hold at every
# loaded corner. Sign-off read builder A's stage 1 0.28 ns slower than
# this estimate, hence the setup margin. With scan_en free the shift links
# are repaired as well. Hold is repaired to 0.05 ns, and the repair stage
# on the routed database's extraction mends what routing takes back (7
# cells in the base, run r15). A margin of 0.15 ns had put 1,950 cells on
# links that never failed (run r15 section 2).
set setup_margin [setting FLOW_SETUP_MARGIN 0.35]
set hold_margin  [setting FLOW_CTS_HOLD_MARGIN 0.05]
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

report_clock_spread "after hold repair"
lock_tree PLACED

global_connect
estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
