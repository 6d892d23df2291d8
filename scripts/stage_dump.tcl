# ==========================================================================
# stage_dump.tcl
# Stable text dump of one layout database, sorted by name
# ==========================================================================
#
# Environment:
#   STAGE_DATABASE  the .odb to dump
#   STAGE_DUMP      the text file to write
#
# The dump holds the die, every port with its place, every instance with
# master, place, orientation and status, and every net with its type, its
# wire's shape count and length and its connections. Each list is sorted
# by name, so two databases with one content give one dump whatever the
# order of their objects in memory.

read_db $::env(STAGE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(STAGE_DUMP) w]

# --------------------------------------------------------------------------
# Die
# --------------------------------------------------------------------------

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

set lines {}
foreach bterm [$block getBTerms] {
    set place {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend place "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    lappend lines "port [$bterm getName] [$bterm getIoType] [lsort $place]"
}
foreach line [lsort $lines] { puts $out $line }

# --------------------------------------------------------------------------
# Instances
# --------------------------------------------------------------------------

set lines {}
foreach inst [$block getInsts] {
    set loc [$inst getLocation]
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient] [$inst getPlacementStatus]"
}
foreach line [lsort $lines] { puts $out $line }

# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------

set lines {}
foreach net [$block getNets] {
    set conns {}
    foreach iterm [$net getITerms] {
        lappend conns "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend conns "port:[$bterm getName]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set shapes "wire -"
    } else {
        set shapes "wire [$wire count] [$wire length]"
    }
    set swires [llength [$net getSWires]]
    lappend lines "net [$net getName] [$net getSigType] $shapes swires $swires : [lsort $conns]"
}
foreach line [lsort $lines] { puts $out $line }

close $out
puts "stage dump $::env(STAGE_DUMP)"
