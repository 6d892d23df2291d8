# ==========================================================================
# check_floorplan.tcl
# Placed layout against the floorplan and scan targets
# ==========================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl
# CHECK_PLACED (default build/flow/4_place.odb) is judged. CHECK_FLOORPLAN
# (default build/flow/2_floorplan.odb) holds the scan netlist that the
# utilization counts.

set project_root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set placed_file    [setting CHECK_PLACED $project_root/build/flow/4_place.odb]
set floorplan_file [setting CHECK_FLOORPLAN $project_root/build/flow/2_floorplan.odb]

# ==========================================================================
# Targets
# ==========================================================================

set utilization_band {51.0 57.0}
set sram_gap_band    {10.0 40.0}
set west_strip_band  {150.0 250.0}
set keep_out         10.0
set top_signal_layer Metal5

# ==========================================================================
# Reporting
# ==========================================================================

set failures 0

proc verdict {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc within {value band} {
    return [expr {$value >= [lindex $band 0] && $value <= [lindex $band 1]}]
}

proc overlaps {box lx ly ux uy} {
    return [expr {[um [$box xMin]] < $ux && [um [$box xMax]] > $lx && [um [$box yMin]] < $uy && [um [$box yMax]] > $ly}]
}

foreach file [list $placed_file $floorplan_file] {
    if {![file exists $file]} {
        verdict database 0 "$file is missing"
        exit 1
    }
}

read_db $placed_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

# ==========================================================================
# Utilization
# ==========================================================================

# The scan netlist's standard-cell area, ties included, over the core less
# the table memories
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set cell_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $srams {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict utilization [within $utilization $utilization_band] \
    [format "%.2f %% (A %.0f um2 over %.0f um2), band %.1f to %.1f %%" $utilization $cell_area $free_area {*}$utilization_band]

# ==========================================================================
# Table memories
# ==========================================================================

verdict sram_count [expr {[llength $srams] == 6}] "[llength $srams] placed, 6 planned"

set north {}
set south {}
set inside 1
set flush 1
set oriented 1
set inside_detail {}
set flush_detail {}
set orientation_detail {}
set core_middle [expr {($core_ly + $core_uy) / 2}]
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[um [$box xMin]] < $core_lx || [um [$box yMin]] < $core_ly || [um [$box xMax]] > $core_ux || [um [$box yMax]] > $core_uy} {
        set inside 0
        lappend inside_detail "$name outside the core"
    }
    if {([um [$box yMin]] + [um [$box yMax]]) / 2 > $core_middle} {
        lappend north $inst
        set edge_distance [expr {$core_uy - [um [$box yMax]]}]
        set wanted R0
    } else {
        lappend south $inst
        set edge_distance [expr {[um [$box yMin]] - $core_ly}]
        set wanted MX
    }
    if {abs($edge_distance) > 0.01} {
        set flush 0
        lappend flush_detail [format "%s %.2f um from its core edge" $name $edge_distance]
    }
    if {[$inst getOrient] ne $wanted} {
        set oriented 0
        lappend orientation_detail "$name in [$inst getOrient], $wanted wanted"
    }
}
if {[llength $north] != 3 || [llength $south] != 3} {
    set flush 0
    lappend flush_detail "[llength $north] in the north row, [llength $south] in the south row"
}
verdict sram_inside $inside [expr {$inside ? "all within the core" : [join $inside_detail "; "]}]
verdict sram_flush $flush [expr {$flush ? "3 flush north, 3 flush south" : [join $flush_detail "; "]}]
verdict sram_orientation $oriented [expr {$oriented ? "north R0, south MX" : [join $orientation_detail "; "]}]

# Rows west to east: gaps, the west strip and the east end
proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set gaps_ok 1
set gap_list {}
set channels {}
set west_strip $core_ux
foreach row [list $north $south] {
    if {![llength $row]} continue
    set row [lsort -command by_x $row]
    set west_strip [expr {min($west_strip, [um [[[lindex $row 0] getBBox] xMin]] - $core_lx)}]
    for {set i 1} {$i < [llength $row]} {incr i} {
        set left  [[lindex $row [expr {$i - 1}]] getBBox]
        set right [[lindex $row $i] getBBox]
        set gap [expr {[um [$right xMin]] - [um [$left xMax]]}]
        lappend gap_list [format %.2f $gap]
        if {![within $gap $sram_gap_band]} {
            set gaps_ok 0
        }
        lappend channels [list [um [$left xMax]] [um [$left yMin]] [um [$right xMin]] [um [$left yMax]]]
    }
    set last [[lindex $row end] getBBox]
    lappend channels [list [um [$last xMax]] [um [$last yMin]] $core_ux [um [$last yMax]]]
}
verdict sram_gaps $gaps_ok "gaps $gap_list um, band [join $sram_gap_band { to }] um"
verdict west_strip [within $west_strip $west_strip_band] \
    [format "%.2f um west of the rows, band %s um" $west_strip [join $west_strip_band { to }]]

# ==========================================================================
# Keep-out
# ==========================================================================

set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set halo [$sram getBBox]
        if {[overlaps $box [expr {[um [$halo xMin]] - $keep_out}] [expr {[um [$halo yMin]] - $keep_out}] \
                           [expr {[um [$halo xMax]] + $keep_out}] [expr {[um [$halo yMax]] + $keep_out}]]} {
            lappend intruders [$inst getName]
            break
        }
    }
    foreach channel $channels {
        if {[overlaps $box {*}$channel]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $keep_out um of a table, between tables or east of a row [lrange $intruders 0 4]"

# ==========================================================================
# Pins
# ==========================================================================

set west_end [expr {$core_lx + $west_strip}]
set band_south $core_ly
set band_north $core_uy
if {[llength $south]} {
    set band_south [um [[[lindex $south 0] getBBox] yMax]]
}
if {[llength $north]} {
    set band_north [um [[[lindex $north 0] getBBox] yMin]]
}
set band_middle [expr {($band_south + $band_north) / 2}]

set misplaced {}
set pin_count 0
set high_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr pin_count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        lappend high_layers "$name on [$layer getName]"
    }
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set on_west  [expr {[$box xMin] == [$die xMin]}]
    set on_east  [expr {[$box xMax] == [$die xMax]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set on_north [expr {[$box yMax] == [$die yMax]}]
    if {[string match strip_* $name]} {
        set good $on_west
    } elseif {[string match seg_* $name]} {
        set good [expr {$on_north && $x < $west_end}]
    } elseif {[string match match_* $name]} {
        set good [expr {$on_east && $y > $band_south && $y < $band_north}]
        if {[regexp {^match_word\[(\d+)\]$} $name -> bit]} {
            set good [expr {$good && (($bit < 96) == ($y > $band_middle))}]
        }
    } elseif {[string match ring_* $name] || [string match scan_* $name] || $name in {clk rst_n}} {
        set good [expr {$on_south && $x < $west_end}]
    } else {
        set good 0
    }
    if {!$good} {
        lappend misplaced [format "%s at (%.2f, %.2f)" $name $x $y]
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[expr {$pin_count - [llength $misplaced]}] of $pin_count on their edge [lrange $misplaced 0 4]"

# ==========================================================================
# Routing layers
# ==========================================================================

set settings_file $project_root/flow/settings.tcl
set layer_problems $high_layers
set found_top ""
if {[file exists $settings_file]} {
    set text [read [open $settings_file]]
    regexp {set\s+signal_top_layer\s+(\S+)} $text -> found_top
}
if {$found_top eq ""} {
    lappend layer_problems "no signal_top_layer in flow/settings.tcl"
} elseif {[$tech findLayer $found_top] eq "NULL" || [[$tech findLayer $found_top] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    lappend layer_problems "flow/settings.tcl routes signals up to $found_top"
}
set config_file $project_root/flow/config.mk
if {[file exists $config_file]} {
    set text [read [open $config_file]]
    if {[regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> found]} {
        if {[[$tech findLayer $found] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
            lappend layer_problems "flow/config.mk sets MAX_ROUTING_LAYER $found"
        }
    }
}
verdict routing_layers [expr {[llength $layer_problems] == 0}] \
    [expr {[llength $layer_problems] ? [join $layer_problems "; "] : "signals and pins up to $found_top, limit $top_signal_layer"}]

# ==========================================================================
# Scan flops
# ==========================================================================

set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} continue
    incr flops
    if {![string match sg13g2_sdf* $master]} {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
    "[expr {$flops - [llength $plain]}] of $flops flops are scan flops [lrange $plain 0 4]"

# Pins and ports that a net reaches, through any buffers that repair added
proc reached {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} continue
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

set enabled 0
set enable_bterm [$block findBTerm scan_en]
if {$enable_bterm ne "NULL"} {
    foreach iterm [lindex [reached [$enable_bterm getNet]] 0] {
        if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr enabled
        }
    }
}

set chain_lengths {}
set chain_problems {}
set chained 0
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        lappend chain_problems "no scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        lassign [reached $net] pins ports
        if {"scan_out\[$index\]" in $ports} {
            break
        }
        set next {}
        foreach iterm $pins {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1 || $length > $flops} {
            lappend chain_problems "chain $index breaks after $length flops"
            break
        }
        incr length
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
    lappend chain_lengths $length
    incr chained $length
}
verdict scan_chains [expr {![llength $chain_problems] && $chained == $flops && $enabled == $flops}] \
    "lengths $chain_lengths, $chained of $flops flops chained, $enabled on scan_en [join $chain_problems {; }]"

# ==========================================================================
# Verdict
# ==========================================================================

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
