# ==========================================================================
# scan_shift_sim_netlist.tcl
# Netlist of a layout database for the shift simulation
# ==========================================================================

# The database carries its own technology and cell views, so no LEF is read.
read_db $::env(SCAN_SIM_DATABASE)

# Fill, decap, tap and antenna cells have no logic function
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set type [$master getType]
        if {[regexp {fill|decap|tap} $name] || [regexp {SPACER|ANTENNA|WELLTAP|ENDCAP} $type]} {
            lappend physical_cells $name
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(SCAN_SIM_NETLIST)
puts "netlist $::env(SCAN_SIM_NETLIST)"
