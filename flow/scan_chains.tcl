# ==========================================================================
# scan_chains.tcl
# Scan chains stitched by placement, one clock each
# ==========================================================================

set block [ord::get_db_block]

proc db_instances {sta_cells} {
    set found {}
    foreach cell $sta_cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
    return [expr {[inst_x $a] - [inst_x $b]}]
}

proc by_y {a b} {
    return [expr {[inst_y $a] - [inst_y $b]}]
}

# Flops in columns of about column_size, each column walked in turn up or down
proc walk {flops column_size} {
    set flops [lsort -command by_x $flops]
    set order {}
    set upward 1
    for {set start 0} {$start < [llength $flops]} {incr start $column_size} {
        set column [lsort -command by_y [lrange $flops $start [expr {$start + $column_size - 1}]]]
        if {!$upward} {
            set column [lreverse $column]
        }
        set order [concat $order $column]
        set upward [expr {!$upward}]
    }
    return $order
}

# A synchronizer's second stage follows its first, so that the first
# stage feeds no other flop and never ends a chain.
proc keep_synchronizers {chain} {
    foreach inst $chain {
        set name [$inst getName]
        if {[regsub {/stage1([^/]*)$} $name {/stage2\1} partner_name]} {
            set partner [[ord::get_db_block] findInst $partner_name]
            if {$partner eq "NULL" || [lsearch -exact $chain $partner] < 0} continue
            set chain [lsearch -all -inline -not -exact $chain $partner]
            set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $partner]
        }
    }
    return $chain
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# The RTL ties scan_out low. Its tie cell goes, and a buffer beside the
# last flop of the chain drives the port.
proc drive_scan_out {name inst} {
    set block [ord::get_db_block]
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    # The name carries no brackets, which the extracted parasitics would
    # read as a bus index.
    set buffer [odb::dbInst_create $block $master "[string map {\[ _ \] {}} $name]_buffer"]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [output_net $inst]
    [$buffer findITerm X] connect $net
}

# ==========================================================================
# Chains by clock
# ==========================================================================

# Chains 0 to 6 take the clk flops in strips from west to east and chain 7
# the ring_clk flops, so no chain changes clock. Within a strip the flops
# of one clock gate follow each other, so that a shift hop crosses between
# gated sub-trees only where one gate's flops end, and the gates come in
# order of their flops' mean position from west to east. Each gate's flops
# are walked up and down in columns of 40, which keeps each link short.

set ring_flops [db_instances [all_registers -clock ring_clk -cells]]
set core_flops [db_instances [all_registers -clock clk -cells]]
set ring_set [dict create]
foreach inst $ring_flops {
    dict set ring_set $inst 1
}
set core_flops [lmap inst $core_flops {expr {[dict exists $ring_set $inst] ? [continue] : $inst}}]

set core_chains 7
set core_flops [lsort -command by_x $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]

# Flops by the net on their clock pin: a clock gate's output or the clock
proc by_clock_net {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {name members} $groups {
        set total 0
        foreach inst $members {
            incr total [inst_x $inst]
        }
        lappend order [list [expr {$total / double([llength $members])}] $name]
    }
    set walked {}
    foreach entry [lsort -real -index 0 $order] {
        set walked [concat $walked [walk [dict get $groups [lindex $entry 1]] 40]]
    }
    return $walked
}

set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set strip [lrange $core_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    lappend chains [keep_synchronizers [by_clock_net $strip]]
}
lappend chains [keep_synchronizers [by_clock_net $ring_flops]]

# ==========================================================================
# Stitching
# ==========================================================================

set scan_enable [port_net scan_en]
set stitched 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set previous_net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst]
        incr stitched
    }
    drive_scan_out "scan_out\[$index\]" [lindex $chain end]
    puts [format "scan chain %d: %5d flops, %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

set all_scan 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr all_scan
    }
}
if {$stitched != $all_scan} {
    error "stitched $stitched of $all_scan scan flops"
}
