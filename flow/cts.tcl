# ==========================================================================
# cts.tcl
# Clock trees, table memory clocks and timing repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_place
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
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
# the process's memory layout (run r18), and these registers set the lead
# of the memory's clock below.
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

# The memory clock pins are taken off the port net here and join the top
# tree beside the clock gates, then get their own lead further below.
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
# Clock cells
# ==========================================================================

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
# cells with no output net and the antenna diodes of later stages.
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
            error "clock trees: [$inst getName] ([$master getName]) on clock net [$net getName]"
        }
    }
    return [list $cells $flops]
}

# ==========================================================================
# Clock groups
# ==========================================================================

# The trees are built here rather than by clock_tree_synthesis, whose
# H-trees put a buffer at every branch point over 10 um (2,103 buffers and
# a mean clk arrival of 3.1 ns at the slow corner in release 1.0.1). Every
# register sits at the same depth: port, trunk, top tree, clock gate,
# gate driver, leaf buffer, register. A gate with more registers than its
# driver's leaves can take is cloned by region, and the ungated registers
# get a buffer in place of a gate, so that every branch has the same cells
# in the same order and the trees need no balance buffers.
set leaf_size       [setting FLOW_CTS_LEAF_SIZE 8]
set tree_fanout     [setting FLOW_CTS_TREE_FANOUT 8]
set trunk_step      [ord::microns_to_dbu [setting FLOW_CTS_TRUNK_STEP 450]]
set leaf_cell       [setting FLOW_CTS_LEAF_CELL sg13g2_buf_4]
set leaf_span       [ord::microns_to_dbu [setting FLOW_CTS_LEAF_SPAN 300]]
set group_span      [ord::microns_to_dbu [setting FLOW_CTS_GROUP_SPAN 400]]
set driver_cell     [setting FLOW_CTS_DRIVER_CELL sg13g2_buf_16]
set node_cell       [setting FLOW_CTS_NODE_CELL sg13g2_buf_16]
set trunk_cell      [setting FLOW_CTS_TRUNK_CELL sg13g2_buf_16]
set ungated_cell    [setting FLOW_CTS_UNGATED_CELL sg13g2_buf_1]

set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A sink is {x y instance pin}. Sinks are sorted by name before any cut,
# so that the trees do not follow the order of object handles.
proc sink_of {inst pin} {
    return [concat [center $inst] [list [$inst getName] $pin]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Splits sinks into parts of nearly equal count, cutting across the wider
# side of their box each time
proc split_sinks {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    lassign [span $sinks] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -index 2 [lsort -index 3 $sinks]]]
    set low [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $low / $parts))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low] \
        [split_sinks [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

proc add_cell {master name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lassign $location x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Moves the sinks' pins onto a new net driven by the given pin
proc drive_sinks {driver net_name sinks} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    $driver connect $net
    foreach sink $sinks {
        set pin [[$::block findInst [lindex $sink 2]] findITerm [lindex $sink 3]]
        $pin disconnect
        $pin connect $net
    }
    return $net
}

proc ceil_div {a b} {
    return [expr {($a + $b - 1) / $b}]
}

# ==========================================================================
# Leaf clusters and gate groups
# ==========================================================================

# Registers are cut into clusters of at most leaf_size, the kit's fanout
# limit, and no wider than leaf_span (width plus height), each under a
# leaf buffer at its centroid. The cuts halve the set along its wider side
# in the ratio of the parts on either side.
proc split_sinks_once {sinks parts} {
    lassign [span $sinks] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -index 2 [lsort -index 3 $sinks]]]
    set cut [expr {int(round(double([llength $sorted]) * ($parts / 2) / $parts))}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc cluster_sinks {sinks size width} {
    set parts [ceil_div [llength $sinks] $size]
    if {$parts == 1} {
        if {[tcl::mathop::+ {*}[span $sinks]] <= $width || [llength $sinks] == 1} {
            return [list $sinks]
        }
        set parts 2
    }
    set clusters {}
    foreach part [split_sinks_once $sinks $parts] {
        set clusters [concat $clusters [cluster_sinks $part $size $width]]
    }
    return $clusters
}

# Clusters in groups of at most tree_fanout and no wider than group_span,
# cut by their centroids
proc cluster_groups {clusters} {
    set index 0
    set points {}
    foreach cluster $clusters {
        lappend points [concat [centroid $cluster] [list [format %06d $index] $index]]
        incr index
    }
    set groups {}
    foreach part [cluster_sinks $points $::tree_fanout $::group_span] {
        lappend groups [lmap point $part {lindex $clusters [lindex $point 3]}]
    }
    return $groups
}

# A gate drives one driver, which takes at most tree_fanout leaves. A gate
# with more leaves is cloned, the clones named after it with a number, and
# each takes the leaves of one region. The ungated registers of a port are
# grouped the same way under a buffer in place of a gate.
set groups {}
set clone_count 0
set ungated_count 0
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set gate_names {}
    set ungated {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend ungated [sink_of $inst CLK]
        } elseif {[is_clock_gate $inst]} {
            lappend gate_names [$inst getName]
        } elseif {![[$inst getMaster] isBlock]} {
            error "clock trees: [$inst getName] on $port is neither a register nor a clock gate"
        }
    }

    foreach name [lsort $gate_names] {
        set gate [$block findInst $name]
        set gate_net [[$gate findITerm GCLK] getNet]
        set registers {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend registers [sink_of [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        set parts [cluster_groups [cluster_sinks $registers $leaf_size $leaf_span]]
        lappend groups [list $port $name [lindex $parts 0]]
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone$index]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            drive_sinks [$clone findITerm GCLK] [$gate_net getName]_clone$index [concat {*}$part]
            lappend groups [list $port [$clone getName] $part]
            incr clone_count
        }
    }

    set index 0
    foreach part [cluster_groups [cluster_sinks $ungated $leaf_size $leaf_span]] {
        set registers [concat {*}$part]
        set cell [add_cell $ungated_cell clock_${port}_ungated_$index [centroid $registers]]
        [$cell findITerm A] connect $net
        drive_sinks [$cell findITerm X] clock_${port}_ungated_net_$index $registers
        lappend groups [list $port [$cell getName] $part]
        incr index
        incr ungated_count
    }
}
puts "clock groups: [llength $groups], $clone_count clock gate clones, $ungated_count ungated groups"

# ==========================================================================
# Gate drivers and leaf buffers
# ==========================================================================

# Each gate sits at the centroid of its registers, with its driver beside
# it, and each cluster under a leaf buffer at its centroid.
set leaf_count 0
set group_index 0
set top_sinks [dict create clk {} ring_clk {}]
set port_drivers [dict create clk {} ring_clk {}]
set register_group [dict create]
foreach group $groups {
    lassign $group port name clusters
    set gate [$block findInst $name]
    set location [centroid [concat {*}$clusters]]
    $gate setLocation {*}[lmap value $location {expr {$value - 2000}}]
    $gate setPlacementStatus PLACED

    set leaves {}
    foreach sink [concat {*}$clusters] {
        dict set register_group [lindex $sink 2] $group_index
    }
    foreach cluster $clusters {
        set leaf [add_cell $leaf_cell clock_leaf_$leaf_count [centroid $cluster]]
        drive_sinks [$leaf findITerm X] clock_leaf_net_$leaf_count $cluster
        lappend leaves [sink_of $leaf A]
        incr leaf_count
    }

    set driver [add_cell $driver_cell clock_driver_$group_index $location]
    set gate_net [[clock_output $gate] getNet]
    drive_sinks [$driver findITerm X] clock_driver_net_$group_index $leaves
    [$driver findITerm A] connect $gate_net
    dict lappend top_sinks $port [sink_of $gate [[[clock_input $gate] getMTerm] getName]]
    dict lappend port_drivers $port [$driver getName]
    incr group_index
}
puts "clock leaves: $leaf_count leaf buffers, $group_index gate drivers"

# ==========================================================================
# Scan chains by clock group
# ==========================================================================

# The chains were stitched at placement with each gate's registers
# together, in strips from west to east. The clones split a gate's
# registers by region, so the clones' registers alternated along a chain
# (646 shift hops across groups in run r19, against 198 in run r15). The
# chains of each clock are therefore stitched again from the same sequence
# with the registers of one group together, the groups in the order in
# which the chains first reached them and each group's registers in their
# old order, and cut again into chains of equal length. A cut never falls
# between a synchronizer's two stages. Repair buffers left on old links
# are removed.
proc scan_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            error "scan chains: [$inst getName] on the shift path of [[$iterm getInst] getName]"
        }
        dict set ::scan_buffers [$inst getName] 1
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc keep_synchronizers {chain} {
    foreach inst $chain {
        if {[regsub {/stage1([^/]*)$} [$inst getName] {/stage2\1} partner_name]} {
            set partner [$::block findInst $partner_name]
            if {$partner eq "NULL" || [lsearch -exact $chain $partner] < 0} continue
            set chain [lsearch -all -inline -not -exact $chain $partner]
            set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $partner]
        }
    }
    return $chain
}

proc by_group {registers} {
    set order {}
    set members [dict create]
    foreach inst $registers {
        set group [dict get $::register_group [$inst getName]]
        if {![dict exists $members $group]} {
            lappend order $group
        }
        dict lappend members $group $inst
    }
    return [keep_synchronizers [concat {*}[lmap group $order {dict get $members $group}]]]
}

set scan_buffers [dict create]
set chain_heads {}
set chain_tails {}
set sequences [dict create clk {} ring_clk {}]
set chain_ports {}
for {set index 0} {[set tail [$block findInst scan_out_${index}_buffer]] ne "NULL"} {incr index} {
    set chain [list [scan_driver [$tail findITerm A]]]
    while {[set previous [scan_driver [[lindex $chain 0] findITerm SCD]]] ne ""} {
        set chain [linsert $chain 0 $previous]
    }
    lappend chain_heads [[[lindex $chain 0] findITerm SCD] getNet]
    lappend chain_tails $tail
    set port [lindex $groups [dict get $register_group [[lindex $chain 0] getName]] 0]
    lappend chain_ports $port
    dict set sequences $port [concat [dict get $sequences $port] $chain]
}

# New chains of each port, in the order of the old ones
set new_chains [dict create]
foreach port {clk ring_clk} {
    set sequence [by_group [dict get $sequences $port]]
    set count [llength [lsearch -all -exact $chain_ports $port]]
    set length [ceil_div [llength $sequence] $count]
    set start 0
    for {set chain 1} {$chain <= $count} {incr chain} {
        set end [expr {min($chain * $length, [llength $sequence])}]
        while {$end < [llength $sequence] && [regexp {/stage1[^/]*$} [[lindex $sequence [expr {$end - 1}]] getName]]} {
            incr end
        }
        dict lappend new_chains $port [lrange $sequence $start [expr {$end - 1}]]
        set start $end
    }
}

set scan_hops 0
for {set index 0} {$index < [llength $chain_ports]} {incr index} {
    set port [lindex $chain_ports $index]
    set rank [llength [lsearch -all -exact [lrange $chain_ports 0 [expr {$index - 1}]] $port]]
    set stitched [lindex [dict get $new_chains $port] $rank]
    set previous_net [lindex $chain_heads $index]
    foreach inst $stitched {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne $previous_net} {
            $pin disconnect
            $pin connect $previous_net
        }
        set previous_net [[$inst findITerm Q] getNet]
    }
    set tail [lindex $chain_tails $index]
    [$tail findITerm A] disconnect
    [$tail findITerm A] connect $previous_net
    set chain_groups [llength [lsort -unique [lmap inst $stitched {dict get $register_group [$inst getName]}]]]
    incr scan_hops [expr {$chain_groups - 1}]
    puts [format "scan chain %d: %d registers in %d clock groups" $index [llength $stitched] $chain_groups]
}
if {[tcl::mathop::+ {*}[lmap chain [concat {*}[dict values $new_chains]] {llength $chain}]] != [dict size $register_group]} {
    error "scan chains: [dict size $register_group] registers in groups, not all chained"
}

set removed 1
while {$removed} {
    set removed 0
    foreach name [dict keys $scan_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [load_count $net] > 0} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        dict unset scan_buffers $name
        set removed 1
    }
}
puts "scan chains: restitched, $scan_hops hops between clock groups"

# ==========================================================================
# Top trees and trunks
# ==========================================================================

# The memory clock pins join the top tree beside the gates. Buffers in
# series bring each to its read-data registers further below.
foreach table $tables {
    set box [[$table findITerm A_CLK] getBBox]
    dict lappend top_sinks clk [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$table getName] A_CLK]
}

# A top tree has the same number of levels on every branch. Its last
# nodes take up to tree_fanout sinks each, the level above them a power of
# two of nodes, and from there up each node drives two, placed midway
# between them, so that the long upper wires come in equal pairs as in an
# H-tree. Its root is fed from the port by a trunk of buffers every
# trunk_step.
proc power_of_two {count} {
    set parts 1
    while {$parts < $count} {
        set parts [expr {$parts * 2}]
    }
    return $parts
}

set node_count 0
set port_nodes [dict create clk {} ring_clk {}]
foreach port {clk ring_clk} {
    set sinks [dict get $top_sinks $port]
    set level 1
    set parts [ceil_div [llength $sinks] $tree_fanout]
    while {[llength $sinks] > 1 && ($parts > 1 || $level == 1)} {
        set nodes {}
        set index 0
        foreach part [split_sinks $sinks $parts] {
            set node [add_cell $node_cell clock_${port}_node_${level}_$index [centroid $part]]
            drive_sinks [$node findITerm X] clock_${port}_node_net_${level}_$index $part
            if {$level == 1} {
                dict lappend port_nodes $port [$node getName]
            }
            lappend nodes [sink_of $node A]
            incr index
            incr node_count
        }
        set sinks $nodes
        if {$level == 1} {
            set parts [power_of_two [ceil_div [llength $sinks] $tree_fanout]]
        } else {
            set parts [expr {[llength $sinks] / 2}]
        }
        incr level
    }
    set levels $level
    set fanout [llength $sinks]
    set root_location [centroid $sinks]
    set root [add_cell $node_cell clock_${port}_root $root_location]
    drive_sinks [$root findITerm X] clock_${port}_root_net $sinks

    set port_net [[$block findBTerm $port] getNet]
    set pin_box [[$block findBTerm $port] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign $root_location root_x root_y
    set length [expr {abs($root_x - $x) + abs($root_y - $y)}]
    set steps [expr {max(1, [ceil_div $length $trunk_step])}]
    set sink [sink_of $root A]
    for {set step $steps} {$step > 0} {incr step -1} {
        set along [expr {double($step - 1) / $steps * $length}]
        set dy [expr {min($along, abs($root_y - $y))}]
        set dx [expr {$along - $dy}]
        set location [list [expr {int($x + ($root_x > $x ? $dx : -$dx))}] [expr {int($y + ($root_y > $y ? $dy : -$dy))}]]
        set trunk [add_cell $trunk_cell clock_${port}_trunk_$step $location]
        drive_sinks [$trunk findITerm X] clock_${port}_trunk_net_$step [list $sink]
        set sink [sink_of $trunk A]
    }
    set pin [[$block findInst [lindex $sink 2]] findITerm A]
    $pin connect $port_net
    puts "clock tree $port: $levels levels, fanout $fanout, trunk of $steps buffers"
}

# ==========================================================================
# Legalization
# ==========================================================================

# The tree's cells are locked while the timing repairs are legalized.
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

proc report_clock_spread {label {parasitics -placement}} {
    estimate_parasitics $parasitics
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
estimate_parasitics -placement
set_propagated_clock [all_clocks]
detailed_placement

# A clock gate has the kit's smallest drive, so its delay follows the wire
# to its driver, which legalizing left up to 40 um long (run r19). Each
# driver is put back beside its gate and legalized again with the gates
# and leaves held.
proc gate_of_driver {driver} {
    return [[driver_of [[$driver findITerm A] getNet]] getInst]
}

set held {}
foreach name [concat {*}[dict values $port_drivers]] {
    set driver [$block findInst $name]
    set gate [gate_of_driver $driver]
    set box [$gate getBBox]
    $driver setLocation [$box xMax] [$box yMin]
    foreach cell [concat [list $gate] [lindex [clock_loads [[$driver findITerm X] getNet]] 0]] {
        if {[$cell getPlacementStatus] eq "PLACED"} {
            $cell setPlacementStatus LOCKED
            lappend held $cell
        }
    }
}
detailed_placement
foreach cell $held {
    $cell setPlacementStatus PLACED
}
report_clock_spread built

# ==========================================================================
# Trim
# ==========================================================================

# The branches have the same cells but not the same loads. The top tree's
# last nodes, then the drivers, then the leaves are trimmed in passes:
# each cell whose registers' mean arrival lies more than trim_window from
# the median of its port's registers takes the next drive up or down, as
# long as the slew at the pins it drives stays within its bound. The trim
# reads the global route's parasitics, since the placement estimate put
# the branches in another order. They are estimated again after every
# pass, because a resized cell's net loses its parasitics.
set trim_window       [setting FLOW_CTS_TRIM_WINDOW 0.015]
set trim_ladders [dict create \
    node   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    driver {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    leaf   {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}]
set trim_slew_limits [dict create node 0.25 driver 0.25 leaf [setting FLOW_CLOCK_SLEW_LIMIT 0.20]]

proc registers_below {inst} {
    lassign [clock_loads [[clock_output $inst] getNet]] cells flops
    foreach cell $cells {
        set flops [concat $flops [registers_below $cell]]
    }
    return $flops
}

proc output_slew {inst} {
    set slew 0.0
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}

proc port_target {port} {
    set arrivals {}
    foreach name [dict get $::port_drivers $port] {
        foreach flop [registers_below [$::block findInst $name]] {
            lappend arrivals [pin_arrival [$flop getName]/CLK]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# One pass over a kind of cell: returns the number resized. A smaller
# drive is not always slower: a leaf with one or two registers is as fast
# on any buffer, and a smaller driver speeds up the gate in front of it.
# Each cell therefore tries one other cell a pass, the nearest in the
# expected direction first, and a cell that leaves its registers further
# from the median, or a pin over the slew bound, is taken back and not
# tried again.
proc trim_pass {kind names} {
    set ladder [dict get $::trim_ladders $kind]
    set limit [dict get $::trim_slew_limits $kind]
    set top [expr {[llength $ladder] - 1}]
    set moves {}
    foreach port {clk ring_clk} {
        set target [port_target $port]
        foreach name [dict get $names $port] {
            set inst [$::block findInst $name]
            set step [lsearch $ladder [[$inst getMaster] getName]]
            set error [expr {[mean_arrival [registers_below $inst]] - $target}]
            set larger {}
            for {set other [expr {$step + 1}]} {$other <= $top} {incr other} {
                lappend larger $other
            }
            set smaller {}
            for {set other [expr {$step - 1}]} {$other >= 0} {incr other -1} {
                lappend smaller $other
            }
            if {[output_slew $inst] > $limit} {
                set candidates $larger
            } elseif {$error > $::trim_window} {
                set candidates [concat $larger $smaller]
            } elseif {$error < -$::trim_window} {
                set candidates [concat $smaller $larger]
            } else {
                continue
            }
            foreach new $candidates {
                if {$new >= 0 && $new <= $top && ![dict exists $::trim_tried $name,$new]} {
                    lappend moves [list $inst $step $new $target $error]
                    break
                }
            }
        }
    }
    foreach move $moves {
        lassign $move inst step new
        $inst swapMaster [$::db findMaster [lindex $ladder $new]]
    }
    estimate_parasitics -global_routing

    set undone 0
    foreach move $moves {
        lassign $move inst step new target error
        set new_error [expr {[mean_arrival [registers_below $inst]] - $target}]
        if {[output_slew $inst] > $limit || abs($new_error) >= abs($error)} {
            $inst swapMaster [$::db findMaster [lindex $ladder $step]]
            dict set ::trim_tried [$inst getName],$new 1
            incr undone
        } else {
            dict set ::trim_tried [$inst getName],$step 1
        }
    }
    if {$undone} {
        estimate_parasitics -global_routing
    }
    return [expr {[llength $moves] - $undone}]
}

set port_leaves [dict create clk {} ring_clk {}]
foreach port {clk ring_clk} {
    foreach name [dict get $port_drivers $port] {
        foreach cell [lindex [clock_loads [[[$block findInst $name] findITerm X] getNet]] 0] {
            dict lappend port_leaves $port [$cell getName]
        }
    }
}
set trim_cells [dict create node $port_nodes driver $port_drivers leaf $port_leaves]

pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_clock_spread "built, global route" -global_routing
foreach kind [setting FLOW_CTS_TRIM_ORDER {leaf driver leaf}] {
    set trim_tried [dict create]
    for {set pass 1} {$pass <= 8} {incr pass} {
        set moved [trim_pass $kind [dict get $trim_cells $kind]]
        puts "clock trim: $kind pass $pass, $moved cells resized"
        if {!$moved} break
    }
}
report_clock_spread "trimmed, global route" -global_routing
detailed_placement
report_clock_spread trimmed

# ==========================================================================
# Table memory clocks ahead of their registers
# ==========================================================================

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

# Each A_CLK is a sink of the top tree's last level, ahead of the gates,
# drivers and leaves of its read-data registers. Buffers in series bring it
# to within the set lead of those registers, placed outside the halo on
# the pin side.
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

detailed_placement
lock_tree LOCKED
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
