# ==========================================================================
# eco.tcl
# Repair of the routed database on its extracted parasitics
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] detail_route.tcl]

set ::clock_tree_built 1
read_views
read_db $flow_dir/6_route.odb
set block [ord::get_db_block]

# The routed wires' parasitics, extracted by flow/extract.tcl in a session
# of their own and scaled for each corner as sign-off scales them. Nets
# that the repair adds or changes have no wire (EST-0027) until the
# repaired database is extracted again below.
proc read_stage_parasitics {stage} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/${stage}_$corner.spef
    }
}

# The parasitics are read ahead of the constraints, because every port
# delay counts from the register that at_mean_arrival finds nearest the
# mean clock arrival. Chosen without wires, that register sat 18 ps (slow)
# and 7 ps (fast) late on the extracted tree in run r19, and each port
# path read that much more hold slack than sign-off.
read_stage_parasitics 6_route
read_constraints
set_layers
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

report_stage 6_eco_before

# ==========================================================================
# Snapshot
# ==========================================================================

# Every cell's master and place, and every net's pins, so that the nets
# whose wires no longer fit can be found after the repair.
proc cell_key {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc take_snapshot {} {
    set ::cells_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::cells_before [$inst getName] [cell_key $inst]
    }
    set ::nets_before [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set ::nets_before [$net getName] [net_key $net]
    }
}

take_snapshot
global_route -start_incremental

# ==========================================================================
# Slew and load limits on the extracted wires
# ==========================================================================

# repair_design sizes new wires from the placement estimate, and on a
# routed net it sees no wire at all (EST-0027), so it misses a long routed
# net. Each pin over its slew or load limit on the extracted wires is
# mended here: a standard-cell driver takes the next larger drive of its
# own function, and a memory output, which cannot be sized, hands its
# loads to a buffer beside the pin.
proc electrical_violators {} {
    set file $::report_dir/6_eco_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
    set stream [open $file]
    set pins {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            close $stream
            error "eco: report line not understood: $line"
        }
    }
    close $stream
    return [lsort -unique $pins]
}

proc larger_drive {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
        return ""
    }
    foreach bigger {2 4 8 16} {
        if {$bigger > $size && [llength [get_lib_cells -quiet */$stem$bigger]]} {
            return $stem$bigger
        }
    }
    return ""
}

# Sign-off's slow corner takes 1.12 times the extracted capacitance (the
# maximum RC), and read the memory input slews up to 11% above this
# session (run r10: 0.737 ns where this read 0.665 ns). The memory inputs
# are therefore held to 85% of their limit, the 0.5952 ns of the memory's
# slow Liberty.
set table_slew_limit [expr {[setting FLOW_ECO_TABLE_SLEW_FRACTION 0.85] * 0.5952}]

proc table_slew_violators {} {
    set pins {}
    foreach table [get_cells * -filter "ref_name == $::sram_name"] {
        foreach pin [get_pins -of_objects $table -filter "direction == input && lib_pin_name != A_CLK"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $::table_slew_limit} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}

# For the same reason the memory output loads read about 11% below
# sign-off's, so those are held to 85% of the memory's 64 fF.
set table_load_limit [expr {[setting FLOW_ECO_TABLE_LOAD_FRACTION 0.85] * 0.064e-12}]

proc table_load_violators {} {
    set pins {}
    foreach table [get_cells * -filter "ref_name == $::sram_name"] {
        foreach pin [get_pins -of_objects $table -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            if {[$net capacitance [sta::cmd_scene] max] > $::table_load_limit} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}

# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner. The routed wire to a far leaf sink reads more than the tree
# stage's estimate: one buffer in run r18 drove a flop 670 um away at 158
# ps (typical) and 238 ps (slow, in this session's parasitics), about 1.5
# times as much. Standard-cell clock pins over 0.20 ns at the slow corner,
# about 130 ps at the typical one, get a larger drive on their buffer.
set clock_slew_limit [setting FLOW_ECO_CLOCK_SLEW 0.20]

proc clock_slew_violators {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $::clock_slew_limit} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# A place beside a memory pin, outside the memory's halo, on the side that
# faces the core's middle
proc beside_pin {iterm} {
    set box [$iterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set y [expr {[ord::dbu_to_microns [$box yMin]] - 14.0}]
    } else {
        set y [expr {[ord::dbu_to_microns [$box yMax]] + 14.0}]
    }
    return [list $x $y]
}

proc db_iterm {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [$inst findITerm [get_property $pin lib_pin_name]]
}

# The loads of a driver, without the antenna diodes on its net
proc signal_loads {driver} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
            lappend loads $pin
        }
    }
    return $loads
}

# A new buffer that takes the given loads over from their driver
proc buffer_loads {loads location} {
    set name eco_buffer_$::eco_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -buffer_name $name -net_name eco_net_$::eco_buffers -location $location
    incr ::eco_buffers
    return $name
}

set ::eco_buffers 0
set ::buffered_outputs [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set clock_violators [lsort -unique [clock_slew_violators]]
    set violators [lsort -unique [concat [electrical_violators] [table_slew_violators] [table_load_violators]]]
    puts "eco: round $round, [llength $violators] pins over a slew or load limit, [llength $clock_violators] clock pins over [format %.2f $::clock_slew_limit] ns"
    if {![llength $violators] && ![llength $clock_violators]} break

    # A clock pin's buffer takes the next larger drive. A clock gate or the
    # largest buffer is left as it is and named here.
    set clock_drivers [dict create]
    foreach pin_name $clock_violators {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco: $pin_name has [llength $driver] drivers"
        }
        dict set clock_drivers [get_full_name $driver] $pin_name
    }
    dict for {driver_name pin_name} $clock_drivers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
        set master [[$inst getMaster] getName]
        set target [larger_drive $master]
        if {[string match sg13g2_buf_* $master] && $target ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $target]
            puts "eco: clock buffer [$inst getName] $master to $target, for $pin_name"
        } else {
            puts "eco: clock pin $pin_name over the limit, its driver [$inst getName] ($master) left as it is"
        }
    }

    # One repair for each driver, whichever of its pins is over; the memory
    # inputs among them are kept for a driver that cannot be sized up.
    set drivers [dict create]
    set table_loads [dict create]
    foreach pin_name $violators {
        set pin [get_pins $pin_name]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $driver] != 1} {
            error "eco: $pin_name has [llength $driver] drivers"
        }
        set driver_name [get_full_name $driver]
        dict set drivers $driver_name $driver
        if {[get_property $pin direction] eq "input" && [[[[db_iterm $pin] getInst] getMaster] isBlock]} {
            dict lappend table_loads $driver_name $pin
        }
    }

    dict for {driver_name driver} $drivers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            # A memory output cannot be sized: a buffer beside the pin takes
            # its loads. The net keeps its old routed parasitics until it is
            # routed again below, so a later round must not read it as still
            # over its limit and buffer it once more.
            if {[dict exists $::buffered_outputs $driver_name]} continue
            dict set ::buffered_outputs $driver_name 1
            set loads [signal_loads $driver]
            set buffer [buffer_loads $loads [beside_pin [db_iterm $driver]]]
            puts "eco: $driver_name drives its [llength $loads] loads through $buffer"
            continue
        }
        set target [larger_drive $master]
        if {$target ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $target]
            puts "eco: [$inst getName] $master to $target"
            continue
        }
        # No larger drive, as for the hold delay cells: each memory input
        # over its limit gets a buffer beside it, and otherwise a buffer
        # beside the driver takes all its loads.
        if {[dict exists $table_loads $driver_name]} {
            foreach pin [dict get $table_loads $driver_name] {
                set buffer [buffer_loads [list $pin] [beside_pin [db_iterm $pin]]]
                puts "eco: [get_full_name $pin] is driven through $buffer, since $master has no larger drive"
            }
        } else {
            set loads [signal_loads $driver]
            set box [$inst getBBox]
            set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
            set buffer [buffer_loads $loads $location]
            puts "eco: $driver_name drives its [llength $loads] loads through $buffer, since $master has no larger drive"
        }
    }
}

# ==========================================================================
# Repair
# ==========================================================================

# Setup at the slow corner and hold at both. The parasitics are those
# that sign-off extracts with the same rules, but a net that the repair
# changes falls back to the placement estimate until it is routed again:
# in run r18 the final revision's repair read +0.052 ns on the paths it
# had changed, and sign-off -0.016 ns. Setup is therefore repaired to
# 0.10 ns, hold to 0.03 ns. repair_design is left out: on a routed net it
# sees no wire (EST-0027), and in run r10 it put a buffer 1 on a routed
# net of 79 fF, whose slew then broke the memory input's limit.
set setup_margin [setting FLOW_ECO_SETUP_MARGIN 0.10]
set hold_margin  [setting FLOW_ECO_HOLD_MARGIN 0.03]

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# ==========================================================================
# Diodes at the memories
# ==========================================================================

# The route stage puts a diode beside every memory input and beside every
# gate that a memory output drives (flow/block_diodes.tcl). A repair that
# buffers such a pin moves it to a new net, and its diode stays on the old
# one. Before each legalization, every memory input and every gate on a
# memory output therefore gets a diode on its own net within the reach
# again, and a diode of this kind that no longer stands within the reach
# of a pin that needs it leaves the database. The reach covers the
# memory halo and the legalizer's moves: the route stage's diodes stand
# up to 72.3 um from their pins in the final revision (run r24).
set block_diode_reach [ord::microns_to_dbu [setting FLOW_BLOCK_DIODE_REACH 100.0]]
set ::eco_block_diodes 0

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_block_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"
        && [string match *block_diode_* [$inst getName]]}]
}

# Memory inputs, and gates on memory outputs, with their nets
proc diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend pins $iterm
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || ![$load isInputSignal]} continue
                    if {[$master getName] eq "sg13g2_antennanp"} continue
                    lappend pins $load
                }
            }
        }
    }
    return $pins
}

proc within_reach {inst iterm} {
    lassign [pin_point [$inst findITerm A]] x0 y0
    lassign [pin_point $iterm] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0) <= $::block_diode_reach}]
}

proc mend_block_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set pins [diode_pins]
    set needed [dict create]
    foreach iterm $pins {
        dict lappend needed [[$iterm getNet] getName] $iterm
    }

    # Diodes that serve no pin of their net
    set removed 0
    set served [dict create]
    foreach inst [$block getInsts] {
        if {![is_block_diode $inst]} continue
        set net [[$inst findITerm A] getNet]
        set keep 0
        if {$net ne "NULL" && [dict exists $needed [$net getName]]} {
            foreach iterm [dict get $needed [$net getName]] {
                if {[within_reach $inst $iterm]} {
                    dict set served $iterm 1
                    set keep 1
                }
            }
        }
        if {!$keep} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }

    # Pins without a diode on their net
    set added 0
    foreach iterm $pins {
        if {[dict exists $served $iterm]} continue
        set inst [odb::dbInst_create $block $master eco_block_diode_$::eco_block_diodes]
        incr ::eco_block_diodes
        lassign [pin_point $iterm] x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            # Outside the halo, toward the core's middle
            set box [[$iterm getInst] getBBox]
            set core [$block getCoreArea]
            if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
                set y [expr {[$box yMin] - [ord::microns_to_dbu 14.0]}]
            } else {
                set y [expr {[$box yMax] + [ord::microns_to_dbu 14.0]}]
            }
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$iterm getNet]
        incr added
    }
    puts "eco: block diodes, $added added and $removed removed"
}

# ==========================================================================
# Gates near the antenna limit
# ==========================================================================

# The GDS holds a few percent more metal than the router counts: a scan
# input that the router read at 199.3 against the limit of 200 on Metal4
# read 201.8 in the base revision's GDS. After each routing of the
# changes the cumulative limits are tightened in this session by the
# routed margin, repair_antennas gives each gate over them a diode, and
# the kit's limits are restored. The diodes are then routed with the
# usual repair rounds, since routing a diode's net again can move another
# of its gates over the limit.
proc antenna_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

proc near_limit_diodes {stage} {
    set margin [setting FLOW_ROUTED_ANTENNA_MARGIN 10]
    set rules {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        set limit [$rule getCAR]
        if {$limit > 0} {
            lappend rules [list $rule $limit]
            $rule setCAR [expr {$limit * (100.0 - $margin) / 100.0}]
        }
    }
    set diodes [antenna_diode_count]
    repair_antennas sg13g2_antennanp -iterations 1 -diode_only
    foreach entry $rules {
        lassign $entry rule limit
        $rule setCAR $limit
    }
    set added [expr {[antenna_diode_count] - $diodes}]
    puts "eco: $added diodes at gates within $margin% of the antenna limit"
    if {$added == 0} return
    route_in_detail ${stage}_margin
}

# ==========================================================================
# Legalizing and routing the changes
# ==========================================================================

# Only cells that the repair added or resized move: the rest are locked
# while they are legalized. A net is routed again when it is new, when its
# pins changed, or when a cell on it was added, moved or resized.
proc route_changes {stage} {
    set block [ord::get_db_block]
    mend_block_diodes
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq [cell_key $inst]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend unchanged $inst
            }
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [cell_key $inst]} {
            dict set touched_cells $name 1
        }
    }

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        set touched [expr {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_key $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    puts "eco: [dict size $touched_cells] cells added, moved or resized, $rerouted nets to route again"

    global_route -end_incremental \
        -congestion_report_file $::report_dir/${stage}_congestion.rpt \
        -verbose

    route_in_detail $stage
    near_limit_diodes $stage
}

route_changes 6_eco

# ==========================================================================
# Repaired database
# ==========================================================================

global_connect
save_stage 6_eco

# ==========================================================================
# Timing on the repaired wires
# ==========================================================================

# The reroute moves coupling onto and off nets that the repair never
# touched. In run r19 the net from place9439 to A_DIN[9] of table 3 lost
# 25 fF of coupling when a resized buffer's net beside it was routed
# again, and sign-off read that hold at 0.002 ns where this session had
# read 0.039 ns. The saved database is therefore extracted again in a
# session of its own, and hold under its margin, or setup under the floor,
# on those wires gets another round of repair.
proc extract_stage {stage} {
    set ::env(FLOW_EXTRACT_STAGE) $stage
    exec openroad -exit -no_init [file join $::project_root flow extract.tcl] \
        >& $::flow_dir/${stage}_extract.log
}

set repair_rounds [setting FLOW_ECO_REPAIR_ROUNDS 2]
set setup_floor   [setting FLOW_ECO_SETUP_FLOOR 0.02]
for {set round 1} {1} {incr round} {
    extract_stage 6_eco
    read_stage_parasitics 6_eco
    set hold_slack [worst_slack -min]
    set setup_slack [worst_slack -max]
    puts [format "eco: setup %.3f ns, hold %.3f ns on the extracted wires after round %d" $setup_slack $hold_slack $round]
    if {$hold_slack >= $hold_margin && $setup_slack >= $setup_floor} break
    if {$round > $repair_rounds} {
        puts "eco: timing still under its margins after $repair_rounds more rounds"
        break
    }

    take_snapshot
    global_route -start_incremental
    if {$setup_slack < $setup_floor} {
        repair_timing -setup -setup_margin $setup_margin -verbose
    }
    if {$hold_slack < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -verbose
    }
    route_changes 6_eco_$round
    global_connect
    save_stage 6_eco
}

write_def $flow_dir/6_eco.def
report_stage 6_eco
