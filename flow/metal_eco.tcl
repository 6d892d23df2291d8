# ==========================================================================
# metal_eco.tcl
# Metal-only change on the production revision's routed database
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# make copies the production revision's final database and its extracted
# parasitics into this run folder, so the stage reads no other folder.
set ::clock_tree_built 1
read_views
read_db $flow_dir/production.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/production_$corner.spef
}
read_constraints
set_layers
set_propagated_clock [all_clocks]

report_stage 6_metal_before

# Liberty's fanout limit
set max_fanout 8
set change_log [open $report_dir/6_metal_changes.rpt w]

# ==========================================================================
# Snapshot
# ==========================================================================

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

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets_before [$net getName] [net_key $net]
}

# The changed nets are routed in a session of their own with every other
# wire held (see "Routing the changed nets"). In run r21 the change was
# routed here, incrementally: the detailed router then moved other nets'
# wires and took Metal5, held to Metal4 it stopped on the old nets'
# guides (DRT-0155), and with those guides cleared it left 9 violations.

# ==========================================================================
# Netlist helpers
# ==========================================================================

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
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

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The cell behind a net, past any buffers
proc logic_driver {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The one register whose name matches a pattern, with BIT replaced. The
# database keeps a bus index's brackets escaped in the name.
proc find_register {pattern bit} {
    set pattern [string map [list BIT $bit] $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal eco: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# A net that is routed again loses any wiring on Metal5, so a connection
# is made where the signal's net stays below it: on the signal's own net
# or on a copy of it behind buffers, the nearest with room for the pins.
# A full net below Metal5 comes before a net on Metal5 with room, since
# a spare buffer then takes the pins (attach, below).
proc top_wired {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {Metal5 TopMetal1 TopMetal2}} {
            return 1
        }
    }
    return 0
}

proc copies {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
            set next [[[$iterm getInst] findITerm X] getNet]
            if {$next ne "NULL" && [lsearch -exact $found $next] < 0} {
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

proc pin_distance {net location} {
    lassign $location x y
    set best -1
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc signal_net {net location count purpose} {
    set best NULL
    set best_distance 0
    foreach {full on_top} {0 0 1 0 0 1 1 1} {
        foreach copy [copies $net] {
            if {[top_wired $copy] != $on_top} continue
            if {([load_count $copy] + $count > $::max_fanout) != $full} continue
            set distance [pin_distance $copy $location]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne "NULL"} break
    }
    if {[top_wired $best]} {
        log_change "$purpose taken from [$best getName], whose wiring reaches Metal5"
    }
    if {$best ne $net} {
        log_change "$purpose taken from [$best getName], a copy of [$net getName] behind buffers"
    }
    return $best
}

proc log_change {text} {
    puts $::change_log $text
    puts "metal eco: $text"
}

# ==========================================================================
# Spare cells
# ==========================================================================

# A spare is free while every signal input sits on one of its group's tie
# nets. The nearest free spare of a master is taken, its inputs are taken
# off the ties, and it loses its dont_touch.
set used_spares [dict create]

proc is_free_spare {inst} {
    if {![string match spare_* [$inst getName]] || [dict exists $::used_spares [$inst getName]]} {
        return 0
    }
    # A spare flop's output is a scan link, which stays: it must not reach
    # Metal5 either.
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL" && [top_wired [$q getNet]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        set mterm [[$iterm getMTerm] getName]
        if {$mterm in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc take_spare {masters location purpose} {
    lassign $location x y
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters || ![is_free_spare $inst]} continue
        lassign [center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "metal eco: no free spare of $masters for $purpose"
    }
    dict set ::used_spares [$best getName] $purpose
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie* [$net getName]]} {
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
    log_change [format "%-44s %-22s %8.1f um away, for %s" [$best getName] [[$best getMaster] getName] \
        [ord::dbu_to_microns $best_distance] $purpose]
    return $best
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "metal eco: net $name exists"
    }
    return $net
}

proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Pins onto a net within the fanout limit, through a spare buffer when the
# net has no room left. On a full net the buffer takes the place of the
# load nearest the new pins, and drives that load too.
proc attach {pins net purpose} {
    if {[load_count $net] + [llength $pins] <= $::max_fanout} {
        foreach pin $pins {
            $pin connect $net
        }
        return
    }
    if {[llength $pins] > $::max_fanout - 1} {
        set half [expr {[llength $pins] / 2}]
        attach [lrange $pins 0 [expr {$half - 1}]] $net $purpose
        attach [lrange $pins $half end] $net $purpose
        return
    }
    set place [centroid [lmap pin $pins {$pin getInst}]]
    set buffer [take_spare sg13g2_buf_4 $place "$purpose fanout"]
    set branch [new_net [$buffer getName]_net]
    if {[load_count $net] >= $::max_fanout} {
        set moved NULL
        set moved_distance 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [center [$iterm getInst]] cx cy
            set distance [expr {abs($cx - [lindex $place 0]) + abs($cy - [lindex $place 1])}]
            if {$moved eq "NULL" || $distance < $moved_distance} {
                set moved $iterm
                set moved_distance $distance
            }
        }
        log_change "[[$moved getInst] getName]/[[$moved getMTerm] getName] moves under [$buffer getName], since [$net getName] is full"
        $moved disconnect
        lappend pins $moved
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach pin $pins {
        $pin connect $branch
    }
}

# ==========================================================================
# 1 ID metal revision 1
# ==========================================================================

# Bit 4 of ID (revision bit 0) moves from its tie-low cell to the tie-high
# spare beside it.
set revision_net [$block findNet metal_revision_0]
set revision_low [$block findInst metal_revision_tie_0]
set revision_high [$block findInst metal_revision_spare_0]
if {$revision_net eq "NULL" || $revision_low eq "NULL" || $revision_high eq "NULL"} {
    error "metal eco: metal revision bit 0 is not in the database"
}
$revision_net setDoNotTouch 0
$revision_low setDoNotTouch 0
$revision_high setDoNotTouch 0
[$revision_low findITerm L_LO] disconnect
[$revision_high findITerm L_HI] connect $revision_net
log_change "metal_revision_0 moved from metal_revision_tie_0/L_LO to metal_revision_spare_0/L_HI"

# ==========================================================================
# 2 CONTROL bits 13:8
# ==========================================================================

# Each new bit is a spare flop whose spare multiplexer loads the command's
# data bit when bits 5:0 load, on the same enable (load_n, low to load),
# with the reset of the bit five places down.
proc control_flop {bit} {
    return [find_register {u_config/control\\\[BIT\\\]*} $bit]
}

set control0 [control_flop 0]
set next_cell [logic_driver [[$control0 findITerm D] getNet]]
if {[[$next_cell getMaster] getName] ne "sg13g2_o21ai_1"} {
    error "metal eco: control\[0\] is loaded by [[$next_cell getMaster] getName], not the planned o21ai"
}
set load_n [[$next_cell findITerm A2] getNet]

# Read-back select: the partner of control[4] in ack_data[4]'s AND-OR term
set select NULL
set queue [list [[[control_flop 4] findITerm Q] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend queue [[$inst findITerm X] getNet]
            continue
        }
        if {![string match u_config/* [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_a22oi_1 sg13g2_a22oi_2}} continue
        set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$iterm getMTerm] getName]]
        set select [[$inst findITerm $partner] getNet]
    }
}
if {$select eq "NULL"} {
    error "metal eco: no read-back term of control\[4\] found"
}
log_change "load enable (low) net [$load_n getName], read-back select net [$select getName]"

set early_floor 0.4
set control_q [dict create]
set load_pins {}
set select_pins {}
set reset_pins {}
foreach bit {8 9 10 11 12 13} {
    set partner [control_flop [expr {$bit - 8}]]
    set data [find_register {u_config/table_write_data\\\[BIT\\\]*} $bit]

    set flop [take_spare sg13g2_sdfrbpq_1 [center $partner] "control\[$bit\]"]
    set mux [take_spare sg13g2_mux2_1 [center $flop] "control\[$bit\] load path"]
    set next [new_net eco_control_${bit}_next]
    hook $mux X $next
    hook $flop D $next
    # The command register lies about 300 um from the control register. A
    # spare buffer beside it takes the new branch, so the register's own
    # net keeps its route: the long branch on it broke the antenna rule on
    # a gate of that net in run r21.
    set source [signal_net [[$data findITerm Q] getNet] [center $flop] 1 "command data bit $bit"]
    set repeater [take_spare {sg13g2_buf_1 sg13g2_buf_4} [center [[driver_of $source] getInst]] "command data bit $bit"]
    attach [list [$repeater findITerm A]] $source "command data bit $bit"
    set data_net [new_net eco_command_data_$bit]
    hook $repeater X $data_net
    [$mux findITerm A0] connect $data_net
    [$mux findITerm A1] connect [[$flop findITerm Q] getNet]
    lappend load_pins [$mux findITerm S]
    lappend reset_pins [$flop findITerm RESET_B]
    dict set control_q $bit [[$flop findITerm Q] getNet]

    # Read-back: ack_data[bit] ORs in control[bit] AND select. The reply
    # path has little slack, so the term enters at the input of the last
    # NAND with the most slack (x), as x AND NOT(term), which leaves the
    # NAND's own arrival alone (run r21).
    set ack [find_register {u_config/ack_data\\\[BIT\\\]*} $bit]
    set last [logic_driver [[$ack findITerm D] getNet]]
    if {![string match sg13g2_nand* [[$last getMaster] getName]]} {
        error "metal eco: ack_data\[$bit\] is driven by [[$last getMaster] getName], not a NAND"
    }
    # An input whose net reaches Metal5 is taken only when no other input
    # has early_floor of slack.
    set early NULL
    set early_slack 0
    foreach below {1 0} {
        foreach iterm [$last getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            if {$below && [top_wired [$iterm getNet]]} continue
            set slack [get_property [get_pins [$last getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$early eq "NULL" || $slack > $early_slack} {
                set early $iterm
                set early_slack $slack
            }
        }
        if {$early ne "NULL" && $early_slack >= $early_floor} break
    }
    log_change [format "ack_data\[%d\]: term enters %s/%s (%s), %.3f ns of slack" $bit \
        [$last getName] [[$early getMTerm] getName] [[$last getMaster] getName] $early_slack]
    set term [take_spare sg13g2_a21oi_1 [center $last] "ack_data\[$bit\] read-back"]
    set invert [take_spare sg13g2_inv_1 [center $last] "ack_data\[$bit\] read-back"]
    set early_net [$early getNet]
    $early disconnect
    [$invert findITerm A] connect $early_net
    set invert_net [new_net eco_ack_${bit}_inverted]
    hook $invert Y $invert_net
    [$term findITerm B1] connect $invert_net
    [$term findITerm A1] connect [dict get $control_q $bit]
    lappend select_pins [$term findITerm A2]
    set term_net [new_net eco_ack_${bit}_term]
    hook $term Y $term_net
    $early connect $term_net
}
proc pins_center {pins} {
    return [centroid [lmap pin $pins {$pin getInst}]]
}
attach $load_pins [signal_net $load_n [pins_center $load_pins] 1 "CONTROL load enable"] "CONTROL load enable"
set reset_net [[$control0 findITerm RESET_B] getNet]
attach $reset_pins [signal_net $reset_net [pins_center $reset_pins] 1 "CONTROL reset"] "CONTROL reset"
attach $select_pins [signal_net $select [pins_center $select_pins] 1 "CONTROL read-back select"] "CONTROL read-back select"

# ==========================================================================
# 3 Eta enables of the previous-crossing OR
# ==========================================================================

# Each builder's enable reaches its 128 strips through a buffer tree. The
# eta strips (96 to 127, previous word bits 352 to 383 of the line) move
# to a new enable: whole branches where a buffer feeds eta strips only,
# single pins elsewhere.
proc line_bit {inst pin side} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $pin || [$iterm getNet] eq "NULL"} continue
        set source [logic_driver [$iterm getNet]]
        set pattern [string map [list SIDE $side] {^u_strip_capture/line_SIDE\\\[([0-9]+)\\\]}]
        if {$source ne "NULL" && [regexp $pattern [$source getName] -> bit]} {
            return $bit
        }
    }
    return ""
}

proc strip_classes {net side} {
    set classes {}
    set moves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lassign [strip_classes [[$inst findITerm X] getNet] $side] class below
            set moves [concat $moves $below]
        } else {
            set bit [line_bit $inst $iterm $side]
            if {$bit eq ""} {
                error "metal eco: [$inst getName] on the previous enable takes no previous-word bit"
            }
            set class [expr {$bit >= 352 ? "eta" : "phi"}]
        }
        lappend classes [list $iterm $class]
    }
    set all [lsort -unique [lmap entry $classes {lindex $entry 1}]]
    if {$all eq "eta"} {
        return [list eta {}]
    }
    foreach entry $classes {
        if {[lindex $entry 1] eq "eta"} {
            lappend moves [lindex $entry 0]
        }
    }
    return [list $all $moves]
}

foreach {side bits} {a {8 10 12} b {9 11 13}} {
    set selects {}
    for {set index 0} {$index < 3} {incr index} {
        lappend selects [find_register {u_strip_capture/previous_select\\\[BIT\\\]*} $index]
    }
    set place [centroid $selects]
    set terms {}
    foreach select_flop $selects bit $bits {
        set gate [take_spare sg13g2_nand2_1 $place "eta enable $side, control\[$bit\]"]
        attach [list [$gate findITerm A]] [signal_net [[$select_flop findITerm Q] getNet] [center $gate] 1 "previous select"] "previous select"
        [$gate findITerm B] connect [dict get $control_q $bit]
        set term_net [new_net eco_eta_${side}_term_$bit]
        hook $gate Y $term_net
        lappend terms $term_net
    }
    # The OR drives a buffer beside it, which drives the moved pins
    set gate [take_spare sg13g2_nand3_1 $place "eta enable $side"]
    set sum [new_net eco_eta_sum_$side]
    foreach pin {A B C} term $terms {
        [$gate findITerm $pin] connect $term
    }
    hook $gate Y $sum
    set root [take_spare sg13g2_buf_4 [center $gate] "eta enable $side root"]
    set enable [new_net eco_eta_enable_$side]
    hook $root A $sum
    hook $root X $enable

    set root [$block findNet u_strip_capture/previous_$side]
    lassign [strip_classes $root $side] classes moves
    log_change "previous_$side: [llength $moves] pins move to [$enable getName]"
    foreach pin $moves {
        log_change "    [[$pin getInst] getName]/[[$pin getMTerm] getName] ([[[$pin getInst] getMaster] getName]) from [[$pin getNet] getName]"
        $pin disconnect
    }
    attach $moves $enable "eta enable $side"
}

# ==========================================================================
# Routing the changed nets
# ==========================================================================

# No cell is added, moved or resized: only nets whose pins changed lose
# their wires and are routed again.
proc check_cells {} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [cell_key $inst]} {
            puts "metal eco: cell $name added, moved or resized"
            incr changed
        }
    }
    if {$changed || [dict size $::cells_before] != [llength [[ord::get_db_block] getInsts]]} {
        error "metal eco: $changed cells changed; a metal-only change keeps every cell"
    }
}

proc net_keys {} {
    set keys [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set keys [$net getName] [net_key $net]
    }
    return $keys
}

# Each round routes the nets changed since the last one, in a session of
# its own that holds every other wire (flow/metal_route.tcl), and takes
# their new wiring back.
proc route_changes {stage} {
    check_cells
    set block [ord::get_db_block]
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {[dict exists $::nets_before $name] && [dict get $::nets_before $name] eq [net_key $net]} continue
        set wire [$net getWire]
        if {[top_wired $net]} {
            log_change "$name loses its Metal5 wiring"
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    log_change "[llength $rerouted] nets routed again: [lsort $rerouted]"
    lappend ::rerouted_nets {*}$rerouted

    # A routing violation against a held net's wire takes that net into
    # the change too, unless its wire reaches Metal5, for up to two more
    # sessions.
    for {set session 1} {1} {incr session} {
        write_def $::flow_dir/${stage}_patched.def
        set stream [open $::flow_dir/${stage}_nets.txt w]
        puts $stream [join [lsort $rerouted] \n]
        close $stream
        set ::env(FLOW_METAL_ROUTE_STAGE) $stage
        exec openroad -exit -no_init [file join $::project_root flow metal_route.tcl] \
            >& $::flow_dir/${stage}_route_$session.log
        set ::route_release {}
        source $::flow_dir/${stage}_wires.tcl
        log_change "routing session $session: $::route_violations violations left"
        if {![llength $::route_release] || $session == 3} break
        foreach name $::route_release {
            log_change "$name routed again: a violation against its wire"
            odb::dbWire_destroy [[$block findNet $name] getWire]
            lappend rerouted $name
            lappend ::rerouted_nets $name
        }
    }
    load_wires $::flow_dir/${stage}_wires.tcl

    check_antennas -report_file $::report_dir/${stage}_antennas.rpt
    check_cells
    set ::nets_before [net_keys]
}

# The routing session's wire operations, encoded again on each net. A
# junction names the point id of the routing session's wire, which maps to
# the id that the encoder gives the same point here.
proc load_wires {file} {
    set ::routed_wires [dict create]
    source $file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    dict for {name ops} $::routed_wires {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
            error "metal eco: routed net $name is missing or still wired"
        }
        if {![llength $ops]} {
            log_change "$name has a single pin and no wire"
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set ids [dict create]
        foreach op $ops {
            set args [lrange $op 1 end]
            switch -- [lindex $op 0] {
                path {
                    lassign $args layer type
                    $encoder newPath [$tech findLayer $layer] $type
                }
                junction {
                    lassign $args junction layer type
                    $encoder newPath [dict get $ids $junction] $type
                }
                point {
                    lassign $args x y id
                    dict set ids $id [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $args x y ext id
                    dict set ids $id [$encoder addPoint $x $y $ext]
                }
                tech_via - via {
                    lassign $args via id
                    if {[lindex $op 0] eq "via"} {
                        set object [$block findVia $via]
                        set add addVia
                    } else {
                        set object [$tech findVia $via]
                        set add addTechVia
                    }
                    if {$object eq "NULL"} {
                        error "metal eco: no via $via for $name"
                    }
                    dict set ids $id [$encoder $add $object]
                }
                rect {
                    $encoder addRect {*}$args
                }
                iterm {
                    lassign $args inst pin
                    $encoder addITerm [[$block findInst $inst] findITerm $pin]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $args 0]]
                }
            }
        }
        $encoder end
    }
    log_change "wiring of [dict size $::routed_wires] nets taken from the routing session"
}

# Gate pins that break an antenna rule, from check_antennas' report
proc antenna_pins {file} {
    set pins {}
    set stream [open $file]
    set pin ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)\s} $line -> name]} {
            set pin $name
        } elseif {[regexp {^Net:} $line]} {
            set pin ""
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            lappend pins $pin
        }
    }
    close $stream
    return [lsort -unique $pins]
}

# A long new wire on a gate takes a spare antenna diode beside the gate,
# for up to three rounds.
set rerouted_nets {}
route_changes 6_metal
set last_stage 6_metal
for {set round 1} {$round <= 3} {incr round} {
    set victims [antenna_pins $report_dir/${last_stage}_antennas.rpt]
    if {![llength $victims]} break
    foreach name $victims {
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set inst [$block findInst $inst_name]
        set net [[$inst findITerm $pin_name] getNet]
        set diode [take_spare sg13g2_antennanp [center $inst] "antenna at $name on [$net getName]"]
        [$diode findITerm A] connect $net
    }
    set last_stage 6_metal_antenna_$round
    route_changes $last_stage
}
global_connect
save_stage 6_metal

# ==========================================================================
# Timing on the changed wires
# ==========================================================================

# The saved database is extracted in a session of its own, as the repair
# stage does. An endpoint under the hold margin takes a spare delay cell in
# front of it; nothing else may change. The margin sits above sign-off's
# bar of 0.010 ns and below the production revision's own repair margin,
# so paths that the change did not touch are left alone.
proc extract_stage {stage} {
    set ::env(FLOW_EXTRACT_STAGE) $stage
    exec openroad -exit -no_init [file join $::project_root flow extract.tcl] \
        >& $::flow_dir/${stage}_extract.log
}

set hold_margin [setting FLOW_METAL_HOLD_MARGIN 0.015]
for {set round 1} {1} {incr round} {
    extract_stage 6_metal
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/6_metal_$corner.spef
    }
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    log_change [format "round %d: setup %.3f ns, hold %.3f ns on the extracted wires" $round $setup_slack $hold_slack]
    if {$hold_slack >= $hold_margin || $round > 2} break

    set endpoints {}
    foreach pin [get_pins -hierarchical */D] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin} {
            lappend endpoints [get_full_name $pin]
        }
    }
    foreach name $endpoints {
        regexp {^(.*)/D$} $name -> inst_name
        set inst [$block findInst $inst_name]
        set pin [$inst findITerm D]
        set net [$pin getNet]
        set delay [take_spare sg13g2_dlygate4sd3_1 [center $inst] "hold at $name"]
        $pin disconnect
        [$delay findITerm A] connect $net
        set delayed [new_net [$delay getName]_net]
        [$delay findITerm X] connect $delayed
        $pin connect $delayed
    }
    if {![llength $endpoints]} break
    route_changes 6_metal_hold_$round
    global_connect
    save_stage 6_metal
}

# ==========================================================================
# Record
# ==========================================================================

log_change "[dict size $used_spares] spare cells used"
foreach {name purpose} $used_spares {
    puts $change_log [format "    %-44s %s" $name $purpose]
}
close $change_log
report_stage 6_metal
