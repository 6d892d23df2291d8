# ==========================================================================
# clock_report.tcl
# Table memory and port register clock arrivals by corner
# ==========================================================================

# Usage: openroad -exit scripts/clock_report.tcl
# CLOCK_DATABASE (default build/flow/final.odb) is timed at the slow,
# typical and fast corners, each in a session of its own, since a session
# with several corners loaded mixes their clock latencies. CLOCK_CORNER
# names one corner. The check fails when a read-data register's clock
# arrives more than CLOCK_LEAD_LIMIT (default 0.100 ns) before its memory's
# or more than CLOCK_LAG_LIMIT (default 0.400 ns) after it.

set project_root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ==========================================================================
# One session a corner
# ==========================================================================

set corner [setting CLOCK_CORNER ""]
if {$corner eq ""} {
    set failed {}
    foreach corner {slow typ fast} {
        set ::env(CLOCK_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_splash -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed]} {
        puts "clock report: failed at $failed"
        exit 1
    }
    puts "clock report: passed at slow typ fast"
    exit 0
}

source $project_root/flow/settings.tcl
set database   [setting CLOCK_DATABASE $project_root/build/flow/final.odb]
set lead_limit [setting CLOCK_LEAD_LIMIT 0.100]
set lag_limit  [setting CLOCK_LAG_LIMIT 0.400]

if {![file exists $database]} {
    puts "FAIL  $database is missing"
    exit 1
}
if {![info exists lib_files($corner)]} {
    puts "FAIL  no corner $corner"
    exit 1
}

foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# ==========================================================================
# Parasitics and constraints
# ==========================================================================

# A routed database is extracted, a placed one estimated. Extracted
# values reach the timer only through a SPEF, which is read back at once.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform_dir/setRC.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    close [file tempfile spef_file .spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Latencies
# ==========================================================================

proc is_flop {cell} {
    return [string match sg13g2_*df* [get_property $cell ref_name]]
}

# Midway between the early and the late arrival, as the derates are even
proc latency {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc flop_latencies {cells} {
    set values {}
    foreach cell $cells {
        if {[is_flop $cell]} {
            lappend values [latency [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
        }
    }
    return $values
}

# Cells by full name, each once
proc unique_cells {cells} {
    set found [dict create]
    foreach cell $cells {
        dict set found [get_full_name $cell] $cell
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ps {value} {
    return [format %5.0f [expr {1000.0 * $value}]]
}

puts ""
puts "corner $corner, [file tail $database], $parasitics"

# ==========================================================================
# Table memories against their read-data registers
# ==========================================================================

set failures 0
puts ""
puts [format "%-44s %6s %5s %6s %6s %6s %8s %8s  %s" \
    "table memory (ps)" A_CLK regs min mean max "skew lo" "skew hi" verdict]
foreach memory_cell [get_cells * -filter "ref_name == $sram_name"] {
    set name [get_full_name $memory_cell]
    set read_pins [get_fanout -from [get_pins -of_objects $memory_cell -filter "direction == output"] -endpoints_only -flat]
    set values [flop_latencies [dict values [unique_cells [get_cells -of_objects $read_pins]]]]
    if {![llength $values]} {
        puts [format "%-44s no read-data registers  FAIL" $name]
        incr failures
        continue
    }
    set memory [latency [get_pins -of_objects $memory_cell -filter "lib_pin_name == A_CLK"]]
    set low  [expr {[tcl::mathfunc::min {*}$values] - $memory}]
    set high [expr {[tcl::mathfunc::max {*}$values] - $memory}]
    set verdict PASS
    if {$low < -$lead_limit || $high > $lag_limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-44s %6s %5d %6s %6s %6s %8s %8s  %s" $name [ps $memory] [llength $values] \
        [ps [tcl::mathfunc::min {*}$values]] [ps [mean $values]] [ps [tcl::mathfunc::max {*}$values]] \
        [ps $low] [ps $high] $verdict]
}
puts "skew is register minus memory, from [ps -$lead_limit] to [ps $lag_limit] ps"

# ==========================================================================
# Port registers
# ==========================================================================

# Registers that take an input port or drive an output port, against the
# mean of every register of the clock
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en scan_mode}} {
        lappend data_inputs $port
    }
}
set port_cells [unique_cells [concat \
    [get_cells -of_objects [get_fanout -from $data_inputs -endpoints_only -flat]] \
    [get_cells -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]]]]

set spreads [dict create]
puts ""
puts [format "%-10s %6s %6s %6s %6s %6s %6s %8s" \
    "clock (ps)" regs mean "ports" min max spread "off mean"]
foreach clock {clk ring_clk} {
    set clock_cells [unique_cells [all_registers -clock $clock -cells]]
    set all_values [flop_latencies [dict values $clock_cells]]
    set clock_port_cells {}
    dict for {name cell} $port_cells {
        if {[dict exists $clock_cells $name]} {
            lappend clock_port_cells $cell
        }
    }
    set port_values [flop_latencies $clock_port_cells]
    set all_mean [mean $all_values]
    set low  [tcl::mathfunc::min {*}$port_values]
    set high [tcl::mathfunc::max {*}$port_values]
    puts [format "%-10s %6d %6s %6d %6s %6s %6s %8s" $clock [llength $all_values] [ps $all_mean] \
        [llength $port_values] [ps $low] [ps $high] [ps [expr {$high - $low}]] \
        [ps [expr {max($high - $all_mean, $all_mean - $low)}]]]
    dict set spreads $clock [list [tcl::mathfunc::min {*}$all_values] [tcl::mathfunc::max {*}$all_values]]
}

# ==========================================================================
# Spread over all registers
# ==========================================================================

puts ""
dict for {clock span} $spreads {
    lassign $span low high
    puts [format "%-10s every register from %s to %s ps, spread %s ps" $clock [ps $low] [ps $high] [ps [expr {$high - $low}]]]
}

puts ""
if {$failures} {
    puts "corner $corner: $failures table memories outside the skew window"
    exit 1
}
puts "corner $corner: every table memory within the skew window"
exit 0
