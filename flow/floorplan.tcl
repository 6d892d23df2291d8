# ==========================================================================
# floorplan.tcl
# Netlist clean-up, scan flops, outline, tables and pins
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# ==========================================================================
# Netlist
# ==========================================================================

read_views
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $netlist
link_design bagan_rcm
read_constraints

set block [ord::get_db_block]

# ABC's buffers come out before the outline is sized from the netlist.
# repair_design buffers again from the placement.
remove_buffers

# scan_replace crashes on this kit once the power grid exists, so the
# flops become scan flops here. The chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $name]} {
        incr flops
    }
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    }
}
puts "flops $flops, scan flops $scan_flops"

# ==========================================================================
# Outline
# ==========================================================================

# The utilization base is the standard-cell area of the scan netlist. A
# tie cell counts once for every pin it ties, as repair_tie_fanout will
# give each pin its own.
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams [$inst getName]
        continue
    }
    set copies 1
    if {[string match sg13g2_tie* [$master getName]]} {
        set copies 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            if {![$iterm isOutputSignal]} continue
            set copies [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    set cell_area [expr {$cell_area + $copies * $area}]
}

set target_utilization 0.52
set aspect_ratio       1.4
set site_width         0.48
set row_height         3.78

set core_area   [expr {$cell_area / $target_utilization + $macro_area}]
set core_width  [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# The outline is frozen with the RTL: the formula above, on the frozen
# netlist's A of 557,891.7 um2, gave this core, and every later netlist
# keeps it and the pins. FLOW_CORE_SIZE=formula sizes the core from the
# formula again, as before the freeze.
set formula_core [list $core_width $core_height]
set frozen_core [setting FLOW_CORE_SIZE "1473.60 1050.84"]
if {$frozen_core ne "formula"} {
    lassign $frozen_core core_width core_height
}
puts [format "formula core %.2f x %.2f um, core used %.2f x %.2f um" \
    {*}$formula_core $core_width $core_height]

# The margins hold the pins and keep the core on the site and track grid.
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]

# ==========================================================================
# Tracks
# ==========================================================================

# The kit's own tracks miss the cells' grid on the lower metals.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# ==========================================================================
# Tables
# ==========================================================================

# Layers 0, 2 and 4 form the north row and layers 1, 3 and 5 the south
# row, west to east, each with its pins toward the central band.
set srams [lsort -dictionary $srams]
if {[llength $srams] != 6} {
    error "expected six table memories, found [llength $srams]"
}

set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_gap    20.0
set halo        10.0

set row_west [expr {$core_ux - $halo - 3 * $sram_width - 2 * $sram_gap}]
set row_west [expr {$core_lx + floor(($row_west - $core_lx) / $site_width) * $site_width}]
if {$row_west - $halo - $core_lx < 100.0} {
    error "the core is [expr {$core_ux - $core_lx}] um wide, too narrow for a row of tables and the west strip"
}

for {set layer 0} {$layer < 6} {incr layer} {
    set column [expr {$layer / 2}]
    set x [expr {$row_west + $column * ($sram_width + $sram_gap)}]
    if {$layer % 2 == 0} {
        set y [expr {$core_uy - $sram_height}]
        set orientation R0
    } else {
        set y $core_ly
        set orientation MX
    }
    place_inst -name [lindex $srams $layer] -location [list $x $y] -orientation $orientation -status FIRM
    puts [format "layer %d  %-40s  x %9.3f  y %9.3f  %s" $layer [lindex $srams $layer] $x $y $orientation]
}

# Rows are removed under each table and a halo around it. The gaps
# between tables and the strip at the east end are covered whole, so the
# placer leaves no logic in a channel it can't route out of.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ==========================================================================
# Pins
# ==========================================================================

source $project_root/flow/pin_order.tcl

# Pins of a list are spread evenly from one point to another along an
# edge, in list order.
proc place_pin_row {names layer x0 y0 x1 y1} {
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        set fraction [expr {($i + 0.5) / $count}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

set die_ux $die_width
set die_uy $die_height
set strip_east [expr {$row_west - $halo}]

place_pin_row $pin_order(west) Metal3 0 [expr {$core_uy - 5}] 0 [expr {$core_ly + 5}]
place_pin_row $pin_order(north) Metal2 [expr {$core_lx + 5}] $die_uy [expr {$strip_east - 5}] $die_uy

set band_south [expr {$core_ly + $sram_height + $halo}]
set band_north [expr {$core_uy - $sram_height - $halo}]
place_pin_row $pin_order(east) Metal3 $die_ux [expr {$band_north - 5}] $die_ux [expr {$band_south + 5}]
place_pin_row $pin_order(south) Metal2 [expr {$core_lx + 5}] 0 [expr {$strip_east - 5}] 0

# Every port must stand in the pin order
set ordered [concat $pin_order(west) $pin_order(north) $pin_order(east) $pin_order(south)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $ordered [$bterm getName]] < 0} {
        error "port [$bterm getName] is missing from the pin order"
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

# ==========================================================================
# Tie cells
# ==========================================================================

# The final revision's ID revision bits each come from a tie cell of their
# own (rcm_metal_revision). repair_tie_fanout names a new tie cell after
# its load, so each bit's load pin is noted first, and its tie cell and net
# get the bit's name afterwards for the spare ties that placement adds.
set revision_loads {}
foreach inst [$block getInsts] {
    if {![regexp {u_metal_revision/g_bit\\?\[([0-9])\\?\]} [$inst getName] -> bit]} continue
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend revision_loads [list $bit [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
    }
}

foreach {tie_cell tie_port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
    repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
}

foreach load $revision_loads {
    lassign $load bit inst pin
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] rename metal_revision_tie_$bit
        }
    }
    $net rename metal_revision_$bit
}
if {[llength $revision_loads] && [llength $revision_loads] != 4} {
    error "metal revision: [llength $revision_loads] tie loads for 4 bits"
}

# ==========================================================================
# Record
# ==========================================================================

set record [open $report_dir/floorplan.rpt w]
puts $record [format "%-28s %12.1f um2" "cell area A (scan, ties)" $cell_area]
puts $record [format "%-28s %12.1f um2" "table area" $macro_area]
puts $record [format "%-28s %12.1f um2" "core area" [expr {$free_area + $macro_area}]]
puts $record [format "%-28s %9.2f x %.2f um" "core" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $record [format "%-28s %9.2f x %.2f um" "die" $die_width $die_height]
puts $record [format "%-28s %12.2f %%" "utilization A / free area" [expr {100.0 * $cell_area / $free_area}]]
puts $record [format "%-28s %12.2f um" "west strip" [expr {$row_west - $core_lx}]]
puts $record [format "%-28s %12d" "flops" $flops]
puts $record [format "%-28s %12d" "scan flops" $scan_flops]
close $record
puts [exec cat $report_dir/floorplan.rpt]

save_stage 2_floorplan
