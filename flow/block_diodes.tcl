# ==========================================================================
# block_diodes.tcl
# Antenna diodes at the table memories' inputs and at the gates they drive
# ==========================================================================

# The memories' abstracts give the router each input's gate area, but
# not the metal inside the macro that joins it, and a memory output is a
# driver that joins the net only on the pin's layer. Long wires into a
# memory input, or from its output to a gate, then break the kit's ratio
# of metal to gate area in the GDS while check_antennas passes. Every
# memory input therefore gets a diode beside its pin, and every gate that
# a memory output drives one beside the gate, before global routing, so
# that any route the router chooses is protected. repair_antennas still
# runs after global routing for the other nets.

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "block diodes: no sg13g2_antennanp in the libraries"
}
set diode_width  [$diode_master getWidth]
set diode_height [$diode_master getHeight]

# A diode beside a memory pin stands in the first row outside the halo.
set diode_halo [ord::microns_to_dbu 10.0]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Below a pin on the macro's lower edge, above one on its upper edge, and
# beside one on a side edge
proc beside_block_pin {iterm} {
    lassign [pin_center $iterm] x y
    set box [[$iterm getInst] getBBox]
    set gaps [list \
        [list [expr {$y - [$box yMin]}] south] \
        [list [expr {[$box yMax] - $y}] north] \
        [list [expr {$x - [$box xMin]}] west] \
        [list [expr {[$box xMax] - $x}] east]]
    set side [lindex [lsort -integer -index 0 $gaps] 0 1]
    switch $side {
        south { return [list [expr {$x - $::diode_width / 2}] [expr {[$box yMin] - $::diode_halo - $::diode_height}]] }
        north { return [list [expr {$x - $::diode_width / 2}] [expr {[$box yMax] + $::diode_halo}]] }
        west  { return [list [expr {[$box xMin] - $::diode_halo - $::diode_width}] [expr {$y - $::diode_height / 2}]] }
        east  { return [list [expr {[$box xMax] + $::diode_halo}] [expr {$y - $::diode_height / 2}]] }
    }
}

proc add_block_diode {net location} {
    global block_diodes
    set name block_diode_$block_diodes
    set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr block_diodes
}

set block_diodes 0
set block_inputs 0
set block_loads  0

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [list [$inst getName] $inst]
    }
}

foreach entry [lsort -dictionary -index 0 $blocks] {
    set block_inst [lindex $entry 1]
    foreach iterm [$block_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set direction [[$iterm getMTerm] getIoType]

        # A diode beside the memory's input pin
        if {$direction eq "INPUT"} {
            add_block_diode $net [beside_block_pin $iterm]
            incr block_inputs
            continue
        }

        # A diode beside each gate that the memory's output drives
        if {$direction ne "OUTPUT"} continue
        set loads {}
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            set load_master [$load_inst getMaster]
            if {[$load_master isBlock] || ![$load isInputSignal]} continue
            if {[string match sg13g2_antenna* [$load_master getName]]} continue
            lappend loads [list "[$load_inst getName]/[[$load getMTerm] getName]" $load]
        }
        foreach load [lsort -dictionary -index 0 $loads] {
            lassign [pin_center [lindex $load 1]] x y
            add_block_diode $net [list [expr {$x - $diode_width / 2}] [expr {$y - $diode_height / 2}]]
            incr block_loads
        }
    }
}

puts "block diodes: $block_diodes ($block_inputs memory inputs, $block_loads gates driven by memory outputs)"
if {$block_inputs == 0} {
    error "block diodes: no memory input found"
}

detailed_placement
check_placement -verbose
global_connect
