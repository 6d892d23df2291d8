# ==========================================================================
# metal_route.tcl
# Routing of a metal-only change with every other wire held
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The change stage writes its edited layout as DEF, with the changed nets
# unrouted, and their names in a list. This session reads them, turns the
# wiring of every other net into special wiring, which neither router
# touches, and routes the changed nets on Metal1 to Metal4 only. No other
# net's wire moves and no new wire reaches Metal5, so the masks from
# Metal5 up change only where a changed net loses its old Metal5 wiring.
# The new wiring goes back to the stage as wire operations, net by net.
set stage     [setting FLOW_METAL_ROUTE_STAGE 6_metal]
set def_file  $flow_dir/${stage}_patched.def
set net_file  $flow_dir/${stage}_nets.txt
set wire_file $flow_dir/${stage}_wires.tcl
set top_layer Metal4

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

set stream [open $net_file]
set changed [dict create]
foreach name [split [string trim [read $stream]] \n] {
    dict set changed $name 1
}
close $stream

# ==========================================================================
# Held wiring
# ==========================================================================

# Each shape of a held wire becomes a special box of its own net: a
# segment keeps its rectangle, extensions included, and a via keeps its
# origin, checked against its box. The path iterator passes over the
# router's patches, so they are read from the wire's operations: a patch
# follows a point of its path, and its four offsets from that point are
# the operation's data.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set x [$point getX]
                    set y [$point getY]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set via_box [$via getBBox]
                    if {[$via_box xMin] + $x != [$box xMin] || [$via_box yMin] + $y != [$box yMin] ||
                        [$via_box xMax] + $x != [$box xMax] || [$via_box yMax] + $y != [$box yMax]} {
                        error "metal route: via [$via getName] of [$net getName] at $x $y does not match its box"
                    }
                    lappend shapes [list via $via $x $y]
                } else {
                    if {[[$shape getTechLayer] getName] in {Metal5 TopMetal1 TopMetal2}} {
                        dict set ::held_top [$net getName] 1
                    }
                    lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
                set layer [$decoder getLayer]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                if {$last eq ""} {
                    error "metal route: a patch of [$net getName] follows no point"
                }
                lassign $last x y
                lassign [patch_offsets $wire [$decoder getJunctionId]] x1 y1 x2 y2
                lappend shapes [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            set last [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : ""}]
        }
    }
    return $shapes
}

proc add_boxes {net shapes} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    }
}

proc hold_net {net} {
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
        odb::dbWire_destroy [$net getWire]
        add_boxes $net $shapes
    }
    $net setSpecial
}

proc patch_offsets {wire index} {
    return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

set held_top [dict create]
set held 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "metal route: changed net [$net getName] still has a wire"
        }
        incr routed
        continue
    }
    hold_net $net
    incr held
}
if {$routed != [dict size $changed]} {
    error "metal route: $routed of [dict size $changed] changed nets found in the layout"
}
puts "metal route: $held nets held as special wiring, $routed nets to route"

# ==========================================================================
# Routing
# ==========================================================================

# A violation that the router leaves against held wiring can only be
# mended by routing that net too. The held signal and clock nets in
# violations whose wiring stays below Metal5 are named to the stage, which
# may route them with the change in a new session; a clock net is routed
# again as the clock tree stage routed it.
set_routing_layers -signal $signal_bottom_layer-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
global_route -allow_congestion \
    -congestion_report_file $report_dir/${stage}_congestion.rpt \
    -verbose
detailed_route -droute_end_iter 24 -verbose 1 \
    -output_drc $report_dir/${stage}_drc.rpt \
    -output_maze $report_dir/${stage}_maze.log

set violations 0
set release {}
set stream [open $report_dir/${stage}_drc.rpt]
foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    incr violations
    foreach source [split [string trim $sources]] {
        set name [regsub {^net:} $source {}]
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} &&
            ![dict exists $changed $name] && ![dict exists $held_top $name] && $name ni $release} {
            lappend release $name
        }
    }
}
close $stream
puts "metal route: $violations violations left, held nets in them that may be routed: $release"

# ==========================================================================
# Wire operations of the routed nets
# ==========================================================================

# One list a net, in the order of the wire's own encoding, with layers,
# vias and pins by name and junctions by the source wire's point ids.
set out [open $wire_file w]
puts $out "# generated by flow/metal_route.tcl: wiring of the changed nets of stage $stage"
puts $out [list set ::route_violations $violations]
puts $out [list set ::route_release $release]
set decoder [odb::dbWireDecoder]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "metal route: changed net $name has no wire after routing"
        }
        puts $out [list dict set ::routed_wires $name {}]
        continue
    }
    set ops {}
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_VIA {
                lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_RECT {
                lappend ops [list rect {*}[patch_offsets $wire [$decoder getJunctionId]]]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            } $odb::dbWireDecoder_END_DECODE {
                break
            } default {
                error "metal route: wire of $name has operation $op, which the stage does not carry"
            }
    }
    puts $out [list dict set ::routed_wires $name $ops]
}
close $out
puts "metal route: wiring of [dict size $changed] nets in $wire_file"
