# ==========================================================================
# spares.tcl
# Spare cell groups and metal revision ties of the production revision
# ==========================================================================

# Sourced by place.tcl after global placement, ahead of the scan chains,
# when FLOW_SPARES is 1 (the final revision). A later change that only
# metal can carry takes its cells from these groups.

set block [ord::get_db_block]

# ==========================================================================
# Plan
# ==========================================================================

# Cells of one group. The flops are scan flops with a reset, like every
# register of the block, and their scan multiplexer is on the chain, so a
# flop put to use takes its load path from a spare multiplexer. The
# antenna diodes mend a long new wire without new cells (run r21).
set spare_cells {
    sg13g2_sdfrbpq_1     2
    sg13g2_mux2_1        2
    sg13g2_nand2_1       2
    sg13g2_nand3_1       1
    sg13g2_nor2_1        2
    sg13g2_a21oi_1       2
    sg13g2_o21ai_1       1
    sg13g2_inv_1         2
    sg13g2_buf_1         1
    sg13g2_buf_4         1
    sg13g2_dlygate4sd3_1 1
    sg13g2_antennanp     2
}

# Groups by unit: the unit's name, its cells, cells left out, the clock of
# its spare flops and its number of groups. A unit given by a clock gate's
# instance takes that gate's registers (the claim units' order stage).
# The register file's groups sit at the registers that software reaches,
# where a new field lands: the reply register, which every read passes,
# and the control register with the previous-crossing select that it
# drives (run r21).
set spare_units {
    config_reply   {u_config/ack_data*}                {}                            clk      3
    config_control {u_config/control*}                 {}                            clk      2
    config         {u_config/*}                        {}                            clk      1
    ring_node      {u_ring_node/*}                     {}                            ring_clk 2
    strip_select   {u_strip_capture/previous_select*}  {}                            clk      1
    strip_capture  {u_strip_capture/*}                 {u_strip_capture/u_builder_*} clk      3
    builder_a      {u_strip_capture/u_builder_a/*}     {}                            clk      3
    builder_b      {u_strip_capture/u_builder_b/*}     {}                            clk      3
    claim_0        {g_match\[0\].u_claim/u_order_gate} {}                            clk      1
    claim_1        {g_match\[1\].u_claim/u_order_gate} {}                            clk      1
    claim_2        {g_match\[2\].u_claim/u_order_gate} {}                            clk      1
    claim_3        {g_match\[3\].u_claim/u_order_gate} {}                            clk      1
    claim_4        {g_match\[4\].u_claim/u_order_gate} {}                            clk      1
    claim_5        {g_match\[5\].u_claim/u_order_gate} {}                            clk      1
    formatter      {u_output_formatter/*}              {}                            clk      2
}

# Liberty's fanout limit, which a tie cell keeps too
set tie_fanout 8

# ==========================================================================
# Groups and their places
# ==========================================================================

proc spare_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A unit's cells, or the registers of one clock gate
proc spare_members {pattern excluded} {
    set block [ord::get_db_block]
    set members {}
    set gate NULL
    foreach inst [$block getInsts] {
        if {[string equal -length [string length $pattern/] $pattern/ [$inst getName]] &&
            [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set gate $inst
        }
    }
    if {$gate ne "NULL"} {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend members [$iterm getInst]
            }
        }
        return $members
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        if {$excluded ne "" && [string match $excluded $name]} continue
        lappend members $inst
    }
    return $members
}

# Cut a set of points into parts of equal count, each cut across the
# longer side of the set's bounding box.
proc spare_split {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -index 2 $points]]
    set first [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first / $parts}]
    return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [spare_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# The member nearest a part's centroid gives the group its place, so that
# a group never starts inside a memory or a blockage.
proc spare_anchor {points} {
    set count [llength $points]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set best ""
    set best_distance 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return [lrange $best 0 1]
}

proc spare_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Input pins on tie nets of at most tie_fanout pins each. The pins go to
# the nets in turn, so no cell has two pins on one net: the extraction
# found no path to a second pin of a cell that the router had joined to
# the first inside the cell (run r21).
proc spare_tie {prefix kind location pins} {
    set master [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set port   [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]
    set count [expr {([llength $pins] + $::tie_fanout - 1) / $::tie_fanout}]
    set ties {}
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
        set tie [spare_cell $master ${prefix}_tie${kind}_$index $location]
        set net [odb::dbNet_create [ord::get_db_block] ${prefix}_tie${kind}_net_$index]
        [$tie findITerm $port] connect $net
        lappend ::fixed_cells $tie
        lappend ::fixed_nets $net
        lappend ties $tie
        lappend nets $net
    }
    set index 0
    foreach pin $pins {
        $pin connect [lindex $nets [expr {$index % $count}]]
        incr index
    }
    return $ties
}

set report [open $report_dir/spares.rpt w]
puts $report [format "%-24s %5s %10s %10s %8s %9s" group cells x_um y_um clock area_um2]

set fixed_cells {}
set fixed_nets {}
set spare_area 0.0
set spare_count 0
set group_count 0
foreach {unit pattern excluded clock parts} $spare_units {
    set points {}
    foreach inst [spare_members $pattern $excluded] {
        lappend points [concat [spare_center $inst] [list [$inst getName]]]
    }
    if {[llength $points] < $parts} {
        error "spares: unit $unit has [llength $points] cells for $parts groups"
    }
    set clock_net [[$block findBTerm $clock] getNet]

    set index 0
    foreach part [spare_split $points $parts] {
        set prefix spare_${unit}_$index
        set location [spare_anchor $part]
        set low_pins {}
        set high_pins {}
        set area 0.0
        set cells 0
        set fixed {}
        foreach {master count} $spare_cells {
            for {set copy 0} {$copy < $count} {incr copy} {
                set short [string map {sg13g2_ {}} $master]
                set inst [spare_cell $master ${prefix}_${short}_$copy $location]
                set mterm_master [$inst getMaster]
                set area [expr {$area + [ord::dbu_to_microns [$mterm_master getWidth]] * [ord::dbu_to_microns [$mterm_master getHeight]]}]
                incr cells
                if {[string match sg13g2_sdf* $master]} {
                    # Clocked on the planned tree, reset held off so the
                    # flop shifts on its chain, data tied low
                    [$inst findITerm CLK] connect $clock_net
                    lappend high_pins [$inst findITerm RESET_B]
                    lappend low_pins [$inst findITerm D]
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                        lappend low_pins $iterm
                    }
                }
                lappend fixed $inst
            }
        }
        set ties [concat [spare_tie $prefix lo $location $low_pins] [spare_tie $prefix hi $location $high_pins]]

        set fixed_cells [concat $fixed_cells $fixed]
        foreach tie $ties {
            set master [$tie getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            incr cells
        }
        puts $report [format "%-24s %5d %10.2f %10.2f %8s %9.1f" $prefix $cells \
            [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] $clock $area]
        set spare_area [expr {$spare_area + $area}]
        incr spare_count $cells
        incr group_count
        incr index
    }
}

# ==========================================================================
# Metal revision ties
# ==========================================================================

# floorplan.tcl named the tie cell of each ID revision bit. A tie cell of
# the other value goes beside it, with its output open, so that the bit's
# net can move from one to the other on Metal1 and Via1.
set revision_ties 0
for {set bit 0} {$bit < 4} {incr bit} {
    set tie [$block findInst metal_revision_tie_$bit]
    if {$tie eq "NULL"} {
        error "spares: no tie cell for metal revision bit $bit"
    }
    set other [expr {[[$tie getMaster] getName] eq "sg13g2_tielo" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set spare [spare_cell $other metal_revision_spare_$bit [$tie getLocation]]
    lappend fixed_cells $tie $spare
    lappend fixed_nets [[$tie findITerm [expr {$other eq "sg13g2_tiehi" ? "L_LO" : "L_HI"}]] getNet]
    incr revision_ties 2
}

# ==========================================================================
# Supplies and dont_touch
# ==========================================================================

# Repair leaves the spare logic, the tie cells and their nets alone. The
# flops stay free, since they join the scan chains and the clock tree. The
# supplies are joined first, since global_connect skips a dont_touch cell.
global_connect
foreach inst $fixed_cells {
    $inst setDoNotTouch 1
}
foreach net $fixed_nets {
    $net setDoNotTouch 1
}

puts $report ""
puts $report [format "%-28s %8d" "spare groups" $group_count]
puts $report [format "%-28s %8d" "spare cells" $spare_count]
puts $report [format "%-28s %10.1f um2" "spare area" $spare_area]
puts $report [format "%-28s %8d" "metal revision tie cells" $revision_ties]
close $report
puts [exec cat $report_dir/spares.rpt]
