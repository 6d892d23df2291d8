# ==========================================================================
# closure_report.tcl
# Hold cells, clock skew and added area of a run
# ==========================================================================

# Usage: CLOSURE_FLOW=<flow dir> openroad -exit -no_init scripts/closure_report.tcl
# CLOSURE_FLOW (default build/flow) must hold the stage databases 3_grid,
# 4_place, 5_cts, 6_route, 6_eco and final, the logs cts.log, route.log
# and eco.log, and final.spef. CLOSURE_SPEF_DIR names a folder of corner
# SPEFs (slow_*.spef, fast_*.spef, as sign-off writes them) to be read in
# place of final.spef. CLOSURE_CORNERS (default "slow fast") lists the
# corners. Timing uses constraints/func.sdc as sign-off reads it, with the
# test inputs held low and without the flow's extra hold uncertainty at
# the memory clock pins. Each corner is timed in a session of its own.
# Scratch files go to CLOSURE_SCRATCH (default build/closure_report).

set project_root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

set flow_dir [file normalize [setting CLOSURE_FLOW $project_root/build/flow]]
set scratch  [file normalize [setting CLOSURE_SCRATCH $project_root/build/closure_report]]
set corners  [setting CLOSURE_CORNERS "slow fast"]
set session  [setting CLOSURE_SESSION ""]

# settings.tcl makes a report folder under FLOW_DIR, so the run folder
# must exist before it is sourced.
if {![file isdirectory $flow_dir]} {
    fail "no flow folder $flow_dir"
}
set ::env(FLOW_DIR) $flow_dir
set ::env(FLOW_THREADS) 2
source $project_root/flow/settings.tcl
set_thread_count 2

# ==========================================================================
# Cells and clock paths
# ==========================================================================

set hold_pattern {(^|/)hold[0-9]+$}
set hold_masters {sg13g2_buf_* sg13g2_dlygate*}

proc master_matches {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port at the root of a clock pin and the clock gate nearest
# above it, walking up through the tree's buffers and inverters
proc clock_origin {iterm} {
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set port ""
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            return [list $port $gate]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            if {$gate eq ""} {
                set gate [string map {\\ ""} [$inst getName]]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[master_matches $master {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gate]
}

# ==========================================================================
# Timing session: one corner, one database
# ==========================================================================

if {$session ne ""} {
    lassign [split $session :] corner stage
    if {![info exists lib_files($corner)]} {
        fail "no view for corner $corner in flow/settings.tcl"
    }
    foreach lib $lib_files($corner) {
        if {![file exists $lib]} {
            fail "corner $corner: $lib is missing"
        }
        read_liberty $lib
    }
    set database $flow_dir/$stage.odb
    if {![file exists $database]} {
        fail "$database is missing"
    }
    read_db $database

    # The routed database takes its extracted parasitics, the tree stage
    # its placement estimate.
    if {$stage eq "final"} {
        read_spef $::env(CLOSURE_SPEF)
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc $project_root/constraints/func.sdc
    set_propagated_clock [all_clocks]

    set output [open $scratch/$corner.$stage.tcl w]
    proc record {key value} {
        puts $::output [list set measured($::corner,$key) $value]
    }

    # Midway between the early and the late arrival, as the derates are even
    proc latency {pin} {
        return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }

    proc origin {cell} {
        set name [get_full_name $cell]
        if {![dict exists $::origins $name]} {
            set inst [sta::sta_to_db_inst $cell]
            set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]]
            dict set ::origins $name [expr {$iterm eq "NULL" ? {{} {}} : [clock_origin $iterm]}]
        }
        return [dict get $::origins $name]
    }
    set origins [dict create]

    proc clock_pin {cell} {
        if {[get_property $cell ref_name] eq $::sram_name} {
            return [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
        }
        return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }

    # Endpoint classes, with the memory pins by group
    proc endpoint_class {pin} {
        if {![string match */* [get_full_name $pin]]} {
            return {output {}}
        }
        set cell [get_cells -of_objects $pin]
        set lib_pin [get_property $pin lib_pin_name]
        set ref [get_property $cell ref_name]
        if {$ref eq $::sram_name} {
            switch -glob -- $lib_pin {
                A_ADDR* { return {memory address} }
                A_DIN*  { return {memory data} }
                default { return {memory control} }
            }
        }
        if {[lindex [origin $cell] 0] eq "ring_clk"} {
            return {ring {}}
        }
        if {[string match sg13g2_*lgcp* $ref]} {
            return {enable {}}
        }
        switch -- $lib_pin {
            SCD     { return {scan {}} }
            D       { return {functional {}} }
            default { return {other {}} }
        }
    }

    set flops  [get_cells * -filter "ref_name =~ sg13g2_*df*"]
    set gates  [get_cells * -filter "ref_name =~ sg13g2_*lgcp*"]
    set tables [get_cells * -filter "ref_name == $sram_name"]
    if {![llength $tables]} {
        fail "$database holds no $sram_name"
    }

    # Hold slack at every endpoint, in bins by class
    proc histogram {} {
        set pins [concat \
            [get_pins -of_objects $::flops -filter "lib_pin_name == D || lib_pin_name == SCD"] \
            [get_pins -of_objects $::gates -filter "lib_pin_name == GATE"] \
            [get_pins -of_objects $::tables -filter "direction == input && lib_pin_name != A_CLK"]]
        set bins [dict create]
        foreach pin [concat $pins [all_outputs]] {
            set slack [get_property $pin slack_min]
            if {$slack eq "INF"} continue
            set class [lindex [endpoint_class $pin] 0]
            if {![dict exists $bins $class]} {
                dict set bins $class [lrepeat [expr {[llength $::bin_edges] + 1}] 0]
            }
            set index 0
            foreach edge $::bin_edges {
                if {$slack < $edge} break
                incr index
            }
            dict set bins $class [lreplace [dict get $bins $class] $index $index \
                [expr {[lindex [dict get $bins $class] $index] + 1}]]
            if {![dict exists $bins $class,worst] || $slack < [dict get $bins $class,worst]} {
                dict set bins $class,worst $slack
            }
        }
        return $bins
    }
    set bin_edges {0.0 0.05 0.15 0.35 0.5 1.0}

    set hold_cells {}
    foreach cell [get_cells *] {
        if {[regexp $hold_pattern [get_full_name $cell]] && [master_matches [get_property $cell ref_name] $hold_masters]} {
            lappend hold_cells $cell
        }
    }

    # ======================================================================
    # Tree stage with and without its hold cells
    # ======================================================================

    if {$stage eq "5_cts"} {
        record after [histogram]
        if {![llength $hold_cells]} {
            fail "$database holds no hold cells"
        }
        remove_buffers {*}$hold_cells
        set left 0
        foreach cell [get_cells *] {
            if {[regexp $hold_pattern [get_full_name $cell]]} {
                incr left
            }
        }
        if {$left} {
            fail "$left hold cells were not removed from $stage"
        }
        estimate_parasitics -placement
        record before [histogram]
        record removed [llength $hold_cells]
        close $output
        exit 0
    }

    # ======================================================================
    # Routed database
    # ======================================================================

    # The fan-in and fan-out searches come ahead of the slack and arrival
    # queries: after them, get_fanout crashed the session (signal 11).
    proc flops_of {pins} {
        set found {}
        foreach pin $pins {
            if {![string match */* [get_full_name $pin]]} continue
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
                lappend found [get_full_name $cell]
            }
        }
        return [lsort -unique $found]
    }
    set table_names [lsort -dictionary [lmap cell $tables {get_full_name $cell}]]
    set memory_registers [dict create]
    foreach table $table_names {
        set inputs [get_pins -of_objects [get_cells $table] -filter "direction == input"]
        foreach {group patterns} {address A_ADDR* data A_DIN* control {A_WEN A_MEN A_REN}} {
            set pins {}
            foreach pin $inputs {
                foreach pattern $patterns {
                    if {[string match $pattern [get_property $pin lib_pin_name]]} {
                        lappend pins $pin
                    }
                }
            }
            if {![llength $pins]} {
                fail "$table has no pins $patterns"
            }
            dict set memory_registers $table $group [flops_of [get_fanin -to $pins -startpoints_only -flat]]
        }
        set outputs [get_pins -of_objects [get_cells $table] -filter "direction == output"]
        dict set memory_registers $table read [flops_of [get_fanout -from $outputs -endpoints_only -flat]]
    }

    record routed [histogram]

    # ======================================================================
    # Clock arrivals
    # ======================================================================

    set populations [dict create]
    set groups [dict create]
    set flop_latency [dict create]
    foreach cell $flops {
        set value [latency [clock_pin $cell]]
        dict set flop_latency [get_full_name $cell] $value
        lassign [origin $cell] port gate
        dict lappend populations $port $value
        if {$port eq "clk"} {
            dict lappend groups $gate $value
            dict lappend populations [expr {$gate eq "" ? "ungated" : "gated"}] $value
        }
    }
    if {![dict exists $populations clk] || ![dict exists $groups ""]} {
        fail "no ungated clk flops found in $database"
    }
    record populations $populations
    record groups $groups

    # Scan shift hops: each SCD pin traced back through buffers and hold
    # cells to the flop that drives it
    set hops {}
    foreach cell $flops {
        set name [get_full_name $cell]
        set net [[[sta::sta_to_db_inst $cell] findITerm SCD] getNet]
        set holds 0
        set launch ""
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set driver_name [string map {\\ ""} [$inst getName]]
            set master [[$inst getMaster] getName]
            if {[master_matches $master $hold_masters]} {
                if {[regexp $hold_pattern $driver_name]} {
                    incr holds
                }
                set net [[$inst findITerm A] getNet]
            } else {
                if {[dict exists $flop_latency $driver_name]} {
                    set launch $driver_name
                }
                break
            }
        }
        if {$launch eq ""} {
            lappend hops [list source {} $holds]
            continue
        }
        set across [expr {[origin $cell] ne [origin [get_cells $launch]] ? "across" : "within"}]
        lappend hops [list $across [expr {[dict get $flop_latency $name] - [dict get $flop_latency $launch]}] $holds]
    }
    record hops $hops

    set memory_rows {}
    foreach table $table_names {
        set row [list $table [latency [clock_pin [get_cells $table]]]]
        foreach group {address data control read} {
            lappend row [lmap name [dict get $memory_registers $table $group] {latency [clock_pin [get_cells $name]]}]
        }
        lappend memory_rows $row
    }
    record memories $memory_rows

    # ======================================================================
    # Hold cells and the endpoints they serve
    # ======================================================================

    # A cell serves the endpoint of the worst hold path through it. The
    # clock skew of that path is capture minus launch. A path's properties
    # are read before any other query, which leaves the path stale.
    set served {}
    foreach cell $hold_cells {
        set name [get_full_name $cell]
        set worst {}
        foreach path [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
                          -path_delay min -group_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_property $path endpoint] [get_property $path startpoint]]
            }
        }
        if {![llength $worst]} {
            lappend served [list $name unclassified {} {} {} {} {}]
            continue
        }
        lassign $worst slack end start
        lassign [endpoint_class $end] class detail
        set skew {}
        set across {}
        if {$class ne "output" && [string match */* [get_full_name $start]]} {
            set end_cell [get_cells -of_objects $end]
            set start_cell [get_cells -of_objects $start]
            set skew [expr {[latency [clock_pin $end_cell]] - [latency [clock_pin $start_cell]]}]
            if {$class ne "memory" && [get_property $start_cell ref_name] ne $sram_name} {
                set across [expr {[origin $end_cell] ne [origin $start_cell]}]
            }
        }
        lappend served [list $name $class $detail [get_full_name $end] $slack $skew $across]
    }
    record served $served
    close $output
    exit 0
}

# ==========================================================================
# Inputs
# ==========================================================================

set stages {3_grid 4_place 5_cts 6_route 6_eco final}
foreach stage $stages {
    if {![file exists $flow_dir/$stage.odb]} {
        fail "$flow_dir/$stage.odb is missing"
    }
}
foreach log {cts route eco} {
    if {![file exists $flow_dir/$log.log]} {
        fail "$flow_dir/$log.log is missing"
    }
}

set spef_dir [setting CLOSURE_SPEF_DIR ""]
foreach corner $corners {
    if {![info exists lib_files($corner)]} {
        fail "no view for corner $corner in flow/settings.tcl"
    }
    foreach lib $lib_files($corner) {
        if {![file exists $lib]} {
            fail "corner $corner: $lib is missing"
        }
    }
    if {$spef_dir eq ""} {
        set spef($corner) $flow_dir/final.spef
    } else {
        set found [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
        if {[llength $found] != 1} {
            fail "corner $corner: [llength $found] SPEF files ${corner}_*.spef in $spef_dir"
        }
        set spef($corner) [lindex $found 0]
    }
    if {![file exists $spef($corner)]} {
        fail "corner $corner: $spef($corner) is missing"
    }
}

# ==========================================================================
# Timing sessions
# ==========================================================================

file mkdir $scratch
foreach corner $corners {
    foreach stage {final 5_cts} {
        set data $scratch/$corner.$stage.tcl
        file delete $data
        set ::env(CLOSURE_SESSION) $corner:$stage
        set ::env(CLOSURE_SPEF) $spef($corner)
        set log $scratch/$corner.$stage.log
        if {[catch {exec [info nameofexecutable] -no_splash -no_init -exit [info script] >& $log}]} {
            puts [exec tail -n 20 $log]
            fail "timing session $corner $stage, see $log"
        }
        source $data
    }
}
unset ::env(CLOSURE_SESSION)

# ==========================================================================
# Stage databases
# ==========================================================================

proc cell_origin {name master netlist} {
    if {[regexp $::hold_pattern $name] && [master_matches $master $::hold_masters]} {
        return hold
    }
    if {[regexp {^(clkbuf_|clock_)} $name]} {
        return clock
    }
    if {[regexp {_clone[0-9]+$} $name] && [string match sg13g2_*lgcp* $master]} {
        return gate_clone
    }
    if {[regexp {(^|/)delaybuf_[0-9]+_} $name]} {
        return delay
    }
    if {[regexp {(^|/)clkload[0-9]+$} $name]} {
        return load
    }
    if {[regexp {(^|/)table_clock_buffer_} $name]} {
        return memory_clock
    }
    if {[regexp {(^|/)(input|output)[0-9]+$|^scan_out_[0-9]+_buffer$} $name]} {
        return port
    }
    if {[regexp {(^|/)(place|wire|fanout|load_slew|max_cap|rebuffer|split|clone|gate_clone|eco_buffer_)[0-9]+$} $name]} {
        return repair
    }
    if {$master eq "sg13g2_antennanp"} {
        return antenna
    }
    if {[dict exists $netlist $name]} {
        return netlist
    }
    return other
}

# Every standard cell of each stage with its master, fill excluded. Names
# lose the escapes that the database keeps, to match the timer's.
set first_master [dict create]
foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $flow_dir/$stage.odb
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set cells [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        set master_name [$master getName]
        if {![info exists master_area($master_name)]} {
            set master_area($master_name) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        set name [string map {\\ ""} [$inst getName]]
        dict set cells $name $master_name
        if {![dict exists $first_master $name]} {
            dict set first_master $name [list $master_name $stage]
        }
    }
    set stage_cells($stage) $cells
    odb::dbDatabase_destroy $db
}

# ==========================================================================
# 1 Hold cells by cause
# ==========================================================================

set classes {memory address data control scan functional enable ring output other unclassified}
array set class_title {
    memory       "memory inputs"
    address      "  A_ADDR"
    data         "  A_DIN"
    control      "  A_WEN, A_MEN, A_REN"
    scan         "scan shift (SCD, clk)"
    functional   "functional (D, clk)"
    enable       "clock-gate enables"
    ring         "ring_clk registers"
    output       "output ports"
    other        "other pins"
    unclassified "no hold path"
}

# The stage that inserted each hold cell, checked against the stage logs
set repair_stages {tree 5_cts cts route 6_route route repair 6_eco eco}
set previous 4_place
set inserted_by [dict create]
set log_failures 0
foreach {repair stage log} $repair_stages {
    set count 0
    dict for {name master} $stage_cells($stage) {
        if {[dict exists $stage_cells($previous) $name]} continue
        if {[cell_origin $name $master {}] eq "hold"} {
            dict set inserted_by $name $repair
            incr count
        }
    }
    set logged 0
    set stream [open $flow_dir/$log.log]
    foreach line [split [read $stream] \n] {
        if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> number]} {
            incr logged $number
        }
    }
    close $stream
    set inserted($repair) $count
    set logged_count($repair) $logged
    if {$count != $logged} {
        incr log_failures
    }
    set previous $stage
}

# Each cell takes the corner at which its served path is worst.
set cell_rows [dict create]
foreach corner $corners {
    foreach row $measured($corner,served) {
        set name [lindex $row 0]
        set slack [lindex $row 4]
        if {![dict exists $cell_rows $name]} {
            dict set cell_rows $name [linsert $row end $corner]
            continue
        }
        set kept [lindex [dict get $cell_rows $name] 4]
        if {$slack ne "" && ($kept eq "" || $slack < $kept)} {
            dict set cell_rows $name [linsert $row end $corner]
        }
    }
}

proc add {array_name key amount} {
    upvar $array_name values
    if {![info exists values($key)]} {
        set values($key) 0
    }
    set values($key) [expr {$values($key) + $amount}]
}

set final_cells $stage_cells(final)
set missing 0
set hold_masters_used [dict create]
dict for {name row} $cell_rows {
    lassign $row - class detail endpoint slack skew across corner
    set stage_name [expr {[dict exists $inserted_by $name] ? [dict get $inserted_by $name] : "finish"}]
    if {![dict exists $final_cells $name]} {
        incr missing
        continue
    }
    set master [dict get $final_cells $name]
    set area $master_area($master)
    dict incr hold_masters_used $master
    foreach key [concat $class [expr {$detail ne "" ? $detail : {}}]] {
        add hold_count $key,$stage_name 1
        add hold_area $key,$stage_name $area
        add hold_count $key,all 1
        add hold_area $key,all $area
        add hold_corner $key,$corner 1
        if {$endpoint ne ""} {
            dict set hold_endpoints($key) $endpoint 1
        }
        if {$across ne ""} {
            add across_sum $key $across
            add across_count $key 1
        }
    }
}

set final_holds 0
dict for {name master} $final_cells {
    if {[cell_origin $name $master {}] eq "hold"} {
        incr final_holds
    }
}
if {$final_holds != [dict size $cell_rows]} {
    incr missing [expr {abs($final_holds - [dict size $cell_rows])}]
}

proc thousands {value} {
    set text [format %.0f $value]
    while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
    return $text
}

proc ps {value} {
    return [format %5.0f [expr {1000.0 * $value}]]
}

proc cell {array_name key} {
    upvar $array_name values
    return [expr {[info exists values($key)] ? $values($key) : 0}]
}

puts ""
puts "closure report: [file tail $flow_dir] ($flow_dir)"
puts "timing: constraints/func.sdc (scan_en, scan_mode held low, memory hold uncertainty 0.05 ns), propagated clocks"
foreach corner $corners {
    puts "parasitics at $corner: final.odb with $spef($corner), 5_cts.odb with the placement estimate"
}

puts ""
puts "1 Hold cells by cause"
puts ""
puts "Cells inserted by repair_timing -hold (named holdN), by the stage that inserted them and the"
puts "class of the endpoint of the worst hold path through each cell (area in um2)."
puts ""
puts [string trimright [format "%-24s | %-12s | %-12s | %-12s | %-14s | %-12s" "" "tree stage" "route stage" "repair stage" total "endpoints"]]
puts [format "%-24s | %5s %6s | %5s %6s | %5s %6s | %5s %8s | %4s %7s" class cells area cells area cells area cells area n "cells/n"]
foreach class $classes {
    set all [cell hold_count $class,all]
    if {!$all && $class in {enable other unclassified}} continue
    set endpoints [expr {[info exists hold_endpoints($class)] ? [dict size $hold_endpoints($class)] : 0}]
    set line [format "%-24s" $class_title($class)]
    foreach stage {tree route repair all} {
        append line [format " | %5d %[expr {$stage eq "all" ? 8 : 6}]s" [cell hold_count $class,$stage] [thousands [cell hold_area $class,$stage]]]
    }
    if {$endpoints} {
        append line [format " | %4d %7.2f" $endpoints [expr {double($all) / $endpoints}]]
    } else {
        append line [format " | %4d %7s" 0 -]
    }
    puts $line
}
set line [format "%-24s" total]
foreach stage {tree route repair all} {
    set count 0
    set area 0.0
    foreach class {memory scan functional enable ring output other unclassified} {
        incr count [cell hold_count $class,$stage]
        set area [expr {$area + [cell hold_area $class,$stage]}]
    }
    append line [format " | %5d %[expr {$stage eq "all" ? 8 : 6}]s" $count [thousands $area]]
}
puts $line
puts [format "%-24s | %5d %6s | %5d %6s | %5d %6s |" "stage logs (RSZ-0032)" \
    $logged_count(tree) "" $logged_count(route) "" $logged_count(repair) ""]
puts "masters: [join [lmap {master count} $hold_masters_used {format "%s %d" $master $count}] {, }]"
if {$missing} {
    puts "FAIL  $missing hold cells differ between the timing sessions and final.odb"
}

# Skew of the served paths at each corner, by the class found above
foreach corner $corners {
    foreach row $measured($corner,served) {
        lassign $row name - - - - skew
        if {$skew eq "" || ![dict exists $cell_rows $name]} continue
        lassign [dict get $cell_rows $name] - class detail
        foreach key [concat $class [expr {$detail ne "" ? $detail : {}}]] {
            add skew_sum $key,$corner $skew
            add skew_count $key,$corner 1
        }
    }
}

puts ""
puts "The served paths: the corner at which each is worst, their mean clock skew (capture minus launch"
puts "arrival, ps) at each corner, and the share of flop-to-flop paths whose ends sit under different"
puts "clock gates."
puts ""
set header [format "%-24s %6s" class cells]
foreach corner $corners {
    append header [format " %10s" "binds $corner"]
}
foreach corner $corners {
    append header [format " %10s" "$corner skew"]
}
puts "$header     across"
foreach class $classes {
    set all [cell hold_count $class,all]
    if {!$all} continue
    set line [format "%-24s %6d" $class_title($class) $all]
    foreach corner $corners {
        append line [format " %10d" [cell hold_corner $class,$corner]]
    }
    foreach corner $corners {
        append line [format " %10s" [expr {[cell skew_count $class,$corner] ? [ps [expr {[cell skew_sum $class,$corner] / [cell skew_count $class,$corner]}]] : "-"}]]
    }
    append line [format " %10s" [expr {[cell across_count $class] ? [format "%.0f%%" [expr {100.0 * [cell across_sum $class] / [cell across_count $class]}]] : "-"}]]
    puts $line
}

puts ""
puts "Scan shift hops (the SCD pin of every flop, traced back to the flop that drives it) whose two"
puts "flops sit under the same clock gate or both ungated, and hops across gates: the hops with hold"
puts "cells and their cells, and the mean clock skew (capture minus launch, ps) of the hops with and"
puts "without hold cells."
puts ""
set header [format "%-24s %6s %10s %6s" hops n "with cells" cells]
foreach corner $corners {
    append header [format " | %-17s" "$corner: with without"]
}
puts [string trimright $header]
foreach {kind title} {within "same gate" across "across gates" source "from a port"} {
    set count 0
    set with 0
    set cells 0
    foreach hop $measured([lindex $corners 0],hops) {
        lassign $hop hop_kind - holds
        if {$hop_kind ne $kind} continue
        incr count
        incr cells $holds
        incr with [expr {$holds > 0}]
    }
    set line [format "%-24s %6d %10d %6d" $title $count $with $cells]
    foreach corner $corners {
        array unset hop_sum
        array unset hop_count
        foreach hop $measured($corner,hops) {
            lassign $hop hop_kind skew holds
            if {$hop_kind ne $kind || $skew eq ""} continue
            add hop_sum [expr {$holds > 0}] $skew
            add hop_count [expr {$holds > 0}] 1
        }
        append line " |"
        foreach key {1 0} {
            append line [format " %8s" [expr {[cell hop_count $key] ? [ps [expr {[cell hop_sum $key] / [cell hop_count $key]}]] : "-"}]]
        }
    }
    puts $line
}

# ==========================================================================
# 2 Clock arrivals
# ==========================================================================

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread_columns {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%5d %5s %5s %5s %6s" [llength $values] [ps $low] [ps [mean $values]] [ps $high] [ps [expr {$high - $low}]]]
}

puts ""
puts "2 Clock arrivals"
puts ""
puts "Arrival at each register's clock pin, midway between the early and late arrival (ps)."
puts ""
set header [format "%-22s" ""]
set columns [format "%-22s" population]
foreach corner $corners {
    append header [format " | %-30s" $corner]
    append columns [format " | %5s %5s %5s %5s %6s" n min mean max spread]
}
puts [string trimright $header]
puts $columns
foreach population {clk ungated gated ring_clk} {
    set line [format "%-22s" [dict get {clk "clk flops" ungated "  ungated" gated "  gated" ring_clk "ring_clk flops"} $population]]
    foreach corner $corners {
        append line " | [spread_columns [dict get $measured($corner,populations) $population]]"
    }
    puts $line
}

puts ""
puts "Memory clock pins, against the mean of the clk flops and of the ungated group (ps)."
puts ""
set header [format "%-42s" ""]
set columns [format "%-42s" memory]
foreach corner $corners {
    append header [format " | %-29s" $corner]
    append columns [format " | %11s %6s %10s" A_CLK "vs all" "vs ungated"]
}
puts [string trimright $header]
puts $columns
set index 0
foreach row $measured([lindex $corners 0],memories) {
    set line [format "%-42s" [lindex $row 0]]
    foreach corner $corners {
        set clock [lindex $measured($corner,memories) $index 1]
        set all [mean [dict get $measured($corner,populations) clk]]
        set ungated [mean [dict get $measured($corner,populations) ungated]]
        append line [format " | %11s %6s %10s" [ps $clock] [ps [expr {$clock - $all}]] [ps [expr {$clock - $ungated}]]]
    }
    puts $line
    incr index
}

puts ""
puts "Clock-gate groups of clk flops: the flops under one gate instance, and the ungated group."
puts "Offset is the group's mean minus the ungated group's mean (ps), sorted by the first corner's."
puts ""
set header [format "%-44s" ""]
set columns [format "%-44s" gate]
foreach corner $corners {
    append header [format " | %-37s" $corner]
    append columns [format " | %5s %5s %5s %5s %6s %6s" n min mean max spread offset]
}
puts [string trimright $header]
puts $columns
set first [lindex $corners 0]
set ungated_mean($first) [mean [dict get $measured($first,groups) ""]]
set order {}
dict for {gate values} $measured($first,groups) {
    lappend order [list $gate [expr {$gate eq "" ? 1e9 : [mean $values] - $ungated_mean($first)}]]
}
foreach corner $corners {
    set ungated_mean($corner) [mean [dict get $measured($corner,groups) ""]]
}
foreach item [lsort -real -decreasing -index 1 $order] {
    set gate [lindex $item 0]
    set line [format "%-44s" [expr {$gate eq "" ? "(ungated)" : [regsub {/u_gate$} $gate {}]}]]
    foreach corner $corners {
        set values [dict get $measured($corner,groups) $gate]
        append line [format " | %s %6s" [spread_columns $values] [ps [expr {[mean $values] - $ungated_mean($corner)}]]]
    }
    puts $line
}

puts ""
puts "Registers that launch into each memory (fan-in of its address, data and A_WEN, A_MEN, A_REN pins)"
puts "and its read-data registers: count, mean arrival, and A_CLK minus the launch mean or the read-data"
puts "mean minus A_CLK (ps)."
foreach corner $corners {
    puts ""
    puts [string trimright [format "%-42s %6s | %-16s | %-16s | %-16s | %-16s" "" "" address data control "read data"]]
    puts [format "%-42s %6s | %3s %5s %6s | %3s %5s %6s | %3s %5s %6s | %3s %5s %6s" $corner A_CLK \
        n mean lead n mean lead n mean lead n mean lag]
    foreach row $measured($corner,memories) {
        lassign $row name clock address data control read
        set line [format "%-42s %6s" $name [ps $clock]]
        foreach values [list $address $data $control] {
            append line [format " | %3d %5s %6s" [llength $values] [ps [mean $values]] [ps [expr {$clock - [mean $values]}]]]
        }
        append line [format " | %3d %5s %6s" [llength $read] [ps [mean $read]] [ps [expr {[mean $read] - $clock}]]]
        puts $line
    }
}

# ==========================================================================
# 3 Area by stage
# ==========================================================================

set origins_order {netlist port repair clock gate_clone delay load memory_clock hold antenna other}
array set origin_title {
    netlist      "netlist cells"
    port         "port buffers"
    repair       "repair buffers"
    clock        "clock buffers"
    gate_clone   "clock gate clones"
    delay        "clock delay cells"
    load         "clock dummy loads"
    memory_clock "memory clock cells"
    hold         "hold cells"
    antenna      "antenna diodes"
    other        "other new cells"
}
set netlist $stage_cells(3_grid)
foreach stage $stages {
    dict for {name master} $stage_cells($stage) {
        set origin [cell_origin $name $master $netlist]
        lassign [dict get $first_master $name] original
        add stage_area $origin,$stage $master_area($original)
        add stage_count $origin,$stage 1
        if {$master ne $original} {
            add stage_area resized,$stage [expr {$master_area($master) - $master_area($original)}]
            add stage_count resized,$stage 1
        }
        add stage_area total,$stage $master_area($master)
        add stage_count total,$stage 1
    }
}

puts ""
puts "3 Area by stage"
puts ""
puts "Standard-cell area (um2) and count, fill excluded. Each cell counts at the master it had when it"
puts "first appeared. Resizing is the area that later swaps of master added, over the cells it names."
puts ""
set header [format "%-18s" ""]
foreach stage $stages {
    append header [format " %16s" $stage]
}
puts [string trimright $header]
foreach origin [concat $origins_order resized total] {
    set title [expr {$origin eq "resized" ? "resizing" : ($origin eq "total" ? "total" : $origin_title($origin))}]
    if {$origin eq "other" && ![cell stage_count other,final]} continue
    set line [format "%-18s" $title]
    foreach stage $stages {
        append line [format " %9s %6d" [thousands [cell stage_area $origin,$stage]] [cell stage_count $origin,$stage]]
    }
    puts $line
}
set line [format "%-18s" "added by stage"]
set previous ""
foreach stage $stages {
    if {$previous eq ""} {
        append line [format " %16s" ""]
    } else {
        append line [format " %9s %6s" [thousands [expr {[cell stage_area total,$stage] - [cell stage_area total,$previous]}]] ""]
    }
    set previous $stage
}
puts [string trimright $line]
set new_other {}
dict for {name master} $stage_cells(final) {
    if {[cell_origin $name $master $netlist] eq "other"} {
        lappend new_other $name
    }
}
if {[llength $new_other]} {
    puts "other new cells: [lrange $new_other 0 9]"
}

# ==========================================================================
# 4 Hold slack histograms
# ==========================================================================

set bin_titles {"<0" "0-.05" ".05-.15" ".15-.35" ".35-.5" ".5-1" ">=1"}
puts ""
puts "4 Hold slack by endpoint class"
puts ""
puts "Endpoints by hold slack (ns) in the sign-off view: the tree stage's database with its hold cells"
puts "removed again and as written, on the placement estimate, and the final routed database. The tree"
puts "stage repairs hold to the margin that flow/cts.tcl sets (0.05 ns since run r15; in run r13 it was"
puts "0.15 ns, and 0.35 ns at the memory inputs, which it timed with 0.20 ns more hold uncertainty)."
foreach corner $corners {
    puts ""
    puts [format "%-20s %-22s %s %7s" $corner class [join [lmap title $bin_titles {format %7s $title}] { }] worst]
    foreach {state title} {before "tree, no hold cells" after "tree stage" routed "final, routed"} {
        set bins $measured($corner,$state)
        foreach class {memory scan functional enable ring output other} {
            if {![dict exists $bins $class]} continue
            puts [format "%-20s %-22s %s %7.3f" $title $class_title($class) \
                [join [lmap count [dict get $bins $class] {format %7d $count}] { }] [dict get $bins $class,worst]]
            set title ""
        }
    }
}
puts ""
puts "tree stage: $measured([lindex $corners 0],removed) hold cells removed for the first rows"

# ==========================================================================
# Verdict
# ==========================================================================

puts ""
if {$log_failures || $missing} {
    puts "closure report: FAIL, hold cells found differ from the stage logs or from final.odb"
    exit 1
}
puts "closure report: done"
exit 0
