# ==========================================================================
# clock_tree_report.tcl
# Clock power, insertion delay and tree shape
# ==========================================================================

# Usage: CLOSURE_FLOW=<flow dir> CLOSURE_SIGNOFF=<sign-off output> openroad -exit -no_init scripts/clock_tree_report.tcl
# The routed layout is CLOSURE_LAYOUT (default CLOSURE_FLOW/final.odb).
# CLOSURE_SIGNOFF (default build/signoff_full) must hold sign-off's
# report.json, power/instances.tsv, power/clocks.log, activity/activity.tcl
# and parasitics/slow_*.spef and typ_*.spef of that layout. Power is taken
# at the typical corner and insertion delay at the slow one, each in a
# session of its own. Scratch files go to CLOSURE_SCRATCH (default
# build/closure_report).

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

set flow_dir    [file normalize [setting CLOSURE_FLOW $project_root/build/flow]]
set layout      [file normalize [setting CLOSURE_LAYOUT $flow_dir/final.odb]]
set signoff_dir [file normalize [setting CLOSURE_SIGNOFF $project_root/build/signoff_full]]
set scratch     [file normalize [setting CLOSURE_SCRATCH $project_root/build/closure_report]]
set session     [setting CLOSURE_CLOCK_SESSION ""]

if {![file isdirectory $flow_dir]} {
    fail "no flow folder $flow_dir"
}
set ::env(FLOW_DIR) $flow_dir
set ::env(FLOW_THREADS) 2
source $project_root/flow/settings.tcl
set_thread_count 2

proc plain {name} {
    return [string map {\\ ""} $name]
}

# ==========================================================================
# Timing session: one corner
# ==========================================================================

if {$session ne ""} {
    set corner $session
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
    read_db $layout
    set block [ord::get_db_block]

    # The tree builder escapes the slashes in the names it makes under a
    # kept module, and sign-off's parasitics name them without, as its own
    # copy of the layout does.
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / unescaped]} {
            $object rename $unescaped
        }
    }
    set spef $::env(CLOSURE_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /

    # The typical session reads no constraints, as sign-off's power does:
    # with clocks defined, the timer takes a clock's own toggle rate on its
    # network in place of the annotated one.
    if {$corner eq "slow"} {
        set ::clock_tree_built 1
        read_sdc $project_root/constraints/func.sdc
        unset_timing_derate
        set_propagated_clock [all_clocks]
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
    } else {
        set clock_ports $::env(CLOSURE_CLOCK_PORTS)
    }

    set output [open $scratch/clock_tree.$corner.tcl w]
    proc record {key value} {
        puts $::output [list set measured($::corner,$key) $value]
    }

    # ======================================================================
    # Clock nets from each clock port
    # ======================================================================

    proc sta_pin {iterm} {
        set pin [sta::find_pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL"} {
            fail "the timer has no pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
        return $pin
    }

    proc signal_outputs {inst} {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        return $outputs
    }

    # Cells by function: clock gates by master, buffers and inverters by
    # their Liberty function, and among those the balance and memory clock
    # buffers by name
    proc cell_kind {inst} {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            return memory
        }
        if {[string match sg13g2_*lgcp* $master_name]} {
            return gate
        }
        if {[string match sg13g2_antenna* $master_name]} {
            return diode
        }
        set cell [sta::find_liberty_cell $master_name]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set name [plain [$inst getName]]
            if {[regexp {(^|/)clock_delay_[^/]*$} $name]} {
                return balance
            }
            if {[regexp {(^|/)table_clock_buffer_[^/]*$} $name]} {
                return memory_buffer
            }
            return tree
        }
        return other
    }

    # Walks down from a clock net. Each register gets its port, nearest
    # gate, buffer depth, leaf driver and the nets on its path.
    proc walk {net port gate level nets} {
        set net_name [plain [$net getName]]
        lappend nets $net_name
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                fail "clock net $net_name reaches output port [$bterm getName]"
            }
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            set pin_name [[$iterm getMTerm] getName]
            set kind [cell_kind $inst]
            switch -- $kind {
                memory {
                    set load memory
                }
                gate {
                    if {$pin_name ne "CLK"} {
                        fail "clock net $net_name reaches pin $pin_name of clock gate $name"
                    }
                    set load tree
                    set output [$inst findITerm GCLK]
                    if {[$output getNet] eq "NULL"} {
                        fail "clock gate $name drives no net"
                    }
                    dict set ::cells $name [list gate [[$inst getMaster] getName] $port $gate $level $net_name [plain [[$output getNet] getName]]]
                    walk [$output getNet] $port $name $level $nets
                }
                tree - balance - memory_buffer {
                    set outputs [signal_outputs $inst]
                    if {[llength $outputs] != 1} {
                        fail "clock buffer $name has [llength $outputs] outputs"
                    }
                    set output_net [[lindex $outputs 0] getNet]
                    if {$output_net eq "NULL"} {
                        set load other
                    } else {
                        set load tree
                        dict set ::cells $name [list $kind [[$inst getMaster] getName] $port $gate [expr {$level + 1}] $net_name [plain [$output_net getName]]]
                        walk $output_net $port $gate [expr {$level + 1}] $nets
                    }
                }
                diode {
                    set load other
                }
                default {
                    if {![get_property [sta_pin $iterm] is_register_clock]} {
                        fail "clock net $net_name reaches pin $pin_name of $name ([[$inst getMaster] getName])"
                    }
                    set load register
                    set distance ""
                    if {$driver ne ""} {
                        lassign [$driver getAvgXY] - driver_x driver_y
                        lassign [$iterm getAvgXY] - sink_x sink_y
                        set distance [ord::dbu_to_microns [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]]
                    }
                    set leaf [expr {$driver eq "" ? $port : [plain [[$driver getInst] getName]]}]
                    dict set ::registers $name [list $port $gate $level $leaf $distance $pin_name $nets]
                }
            }
            lappend loads [list $load $iterm]
        }
        dict set ::nets $net_name [list $port $gate $driver $loads [$net getName]]
    }

    set cells [dict create]
    set registers [dict create]
    set nets [dict create]
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock port $port has no net"
        }
        walk [$bterm getNet] $port "" 0 {}
    }
    if {![dict size $registers]} {
        fail "no register found below the clock ports $clock_ports"
    }

    record ports $clock_ports
    record cells $cells

    # ======================================================================
    # Typical corner: clock net capacitance and activity
    # ======================================================================

    if {$corner eq "typ"} {
        namespace eval ::so {}
        source $::env(CLOSURE_ACTIVITY)
        set scene [sta::cmd_scene]
        set net_rows {}
        dict for {net_name row} $nets {
            lassign $row port gate driver loads
            set caps [dict create wire 0.0 register 0.0 memory 0.0 tree 0.0 other 0.0]
            set sta_net ""
            foreach load $loads {
                lassign $load class iterm
                set pin [sta_pin $iterm]
                set sta_net [$pin net]
                dict set caps $class [expr {[dict get $caps $class] + [[sta::Pin_liberty_port $pin] capacitance $scene max]}]
            }
            if {$sta_net eq "" && $driver ne ""} {
                set sta_net [[sta_pin $driver] net]
            }
            if {$sta_net eq ""} {
                fail "clock net $net_name has neither a driving cell nor loads"
            }
            dict set caps wire [$sta_net wire_capacitance $scene max]
            set total [$sta_net capacitance $scene max]

            # The timer's total takes the larger of the rise and fall sums,
            # where each pin here takes its larger value, so the parts are
            # scaled to the timer's total.
            set sum [tcl::mathop::+ {*}[dict values $caps]]
            if {abs($sum - $total) > 0.02 * $total} {
                fail "clock net $net_name: loads and wire add up to $sum F, the timer reads $total F"
            }
            if {$sum > 0.0} {
                dict for {class cap} $caps {
                    dict set caps $class [expr {$cap * $total / $sum}]
                }
            }
            if {$driver eq ""} {
                set density ""
                set driver_name $port
            } else {
                set activity [get_property [sta_pin $driver] activity]
                if {[lindex $activity 2] ne "user"} {
                    fail "clock net $net_name: no activity annotated at its driver ($activity)"
                }
                set density [lindex $activity 0]
                set driver_name [plain [[$driver getInst] getName]]
            }
            lappend net_rows [list $net_name $driver_name $density $caps]
        }
        record nets $net_rows
        close $output
        exit 0
    }

    # ======================================================================
    # Slow corner: arrivals and wire lengths
    # ======================================================================

    proc arrival {name} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "the timer has no pin $name"
        }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            fail "no clock arrival at $name ($value)"
        }
        return $value
    }

    set register_rows {}
    dict for {name row} $registers {
        lappend register_rows [list $name {*}[lrange $row 0 4] [lindex $row 6] [arrival $name/[lindex $row 5]]]
    }
    record registers $register_rows

    set gate_rows {}
    dict for {name row} $cells {
        if {[lindex $row 0] ne "gate"} continue
        lappend gate_rows [list $name [arrival $name/CLK] [arrival $name/GCLK]]
    }
    record gates $gate_rows

    # Routed length of every clock net, as the router counts it
    set lengths_file $scratch/clock_tree.wire_length.csv
    file delete $lengths_file
    report_wire_length -net [dict keys $nets] -detailed_route -file $lengths_file
    set lengths [dict create]
    set stream [open $lengths_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        if {![regexp {^drt: (\S+) ([0-9.]+) } $line -> net_name length]} {
            fail "unparsed line in $lengths_file: $line"
        }
        dict set lengths [plain $net_name] $length
    }
    close $stream

    # A net whose pins touch (a buffer abutting its load) has no wire, and
    # the router's report leaves it out.
    set unrouted {}
    foreach net_name [dict keys $nets] {
        if {[dict exists $lengths $net_name]} continue
        set net [$block findNet [lindex [dict get $nets $net_name] 4]]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
            fail "no wire length reported for clock net $net_name"
        }
        dict set lengths $net_name 0.0
        lappend unrouted $net_name
    }
    record unrouted $unrouted
    set net_rows {}
    dict for {net_name row} $nets {
        lassign $row port gate driver
        set driver_name [expr {$driver eq "" ? $port : [plain [[$driver getInst] getName]]}]
        lappend net_rows [list $net_name $port $gate $driver_name [dict get $lengths $net_name]]
    }
    record nets $net_rows

    set areas [dict create]
    dict for {name row} $cells {
        set master [[ord::get_db] findMaster [lindex $row 1]]
        dict set areas $name [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
    }
    record areas $areas
    close $output
    exit 0
}

# ==========================================================================
# Inputs
# ==========================================================================

if {![file exists $layout]} {
    fail "$layout is missing"
}
foreach file {report.json power/instances.tsv power/clocks.log activity/activity.tcl} {
    if {![file exists $signoff_dir/$file]} {
        fail "$signoff_dir/$file is missing"
    }
}
foreach corner {typ slow} {
    if {![info exists lib_files($corner)]} {
        fail "no view for corner $corner in flow/settings.tcl"
    }
    foreach lib $lib_files($corner) {
        if {![file exists $lib]} {
            fail "corner $corner: $lib is missing"
        }
    }
    set found [glob -nocomplain -directory $signoff_dir/parasitics ${corner}_*.spef]
    if {[llength $found] != 1} {
        fail "corner $corner: [llength $found] SPEF files ${corner}_*.spef in $signoff_dir/parasitics"
    }
    set spef($corner) [lindex $found 0]
}

# Supply voltage of the typical view, which the power was computed at
set stream [open [lindex $lib_files(typ) 0]]
set head [read $stream 20000]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
    fail "no nom_voltage in [lindex $lib_files(typ) 0]"
}

# Sign-off's clock power figure
set stream [open $signoff_dir/report.json]
set report_text [read $stream]
close $stream
set matches [regexp -all -inline {"clock_power_mw":\s*([-0-9.eE+]+)} $report_text]
if {[llength $matches] != 2} {
    fail "[expr {[llength $matches] / 2}] figures clock_power_mw in $signoff_dir/report.json, expected one"
}
set signoff_clock_mw [lindex $matches 1]

# ==========================================================================
# Timing sessions
# ==========================================================================

file mkdir $scratch
set ::env(CLOSURE_CLOCK_PORTS) ""
foreach corner {slow typ} {
    set data $scratch/clock_tree.$corner.tcl
    file delete $data
    set ::env(CLOSURE_CLOCK_SESSION) $corner
    set ::env(CLOSURE_SPEF) $spef($corner)
    set ::env(CLOSURE_ACTIVITY) $signoff_dir/activity/activity.tcl
    set log $scratch/clock_tree.$corner.log
    if {[catch {exec [info nameofexecutable] -no_splash -no_init -exit [info script] >& $log}]} {
        puts [exec tail -n 20 $log]
        fail "timing session $corner, see $log"
    }
    source $data
    set ::env(CLOSURE_CLOCK_PORTS) $measured(slow,ports)
}
unset ::env(CLOSURE_CLOCK_SESSION)

if {[dict keys $measured(typ,cells)] ne [dict keys $measured(slow,cells)]} {
    fail "the two sessions found different clock cells"
}
set cells $measured(slow,cells)
set ports $measured(slow,ports)

# ==========================================================================
# Sign-off's power per clock cell
# ==========================================================================

set signoff_clock_cells [dict create]
set stream [open $signoff_dir/power/clocks.log]
while {[gets $stream line] >= 0} {
    if {[regexp {^GROUP clock (.+)$} $line -> name]} {
        dict set signoff_clock_cells $name 1
    }
}
close $stream
if {![dict size $signoff_clock_cells]} {
    fail "no GROUP clock lines in $signoff_dir/power/clocks.log"
}

set stream [open $signoff_dir/power/instances.tsv]
if {[gets $stream line] < 0 || [split $line \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
    fail "unexpected header in $signoff_dir/power/instances.tsv: $line"
}
set cell_power [dict create]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unparsed line in $signoff_dir/power/instances.tsv: $line"
    }
    lassign $fields name - internal switching leakage
    if {[dict exists $cells $name] || [dict exists $signoff_clock_cells $name]} {
        dict set cell_power $name [list $internal $switching $leakage]
    }
}
close $stream

set only_here [lmap name [dict keys $cells] {expr {[dict exists $signoff_clock_cells $name] ? [continue] : $name}}]
set only_signoff [lmap name [dict keys $signoff_clock_cells] {expr {[dict exists $cells $name] ? [continue] : $name}}]
if {[llength $only_here] || [llength $only_signoff]} {
    fail "clock cells differ from sign-off's clock group: [llength $only_here] found here only ([lrange $only_here 0 4]),\
        [llength $only_signoff] in clocks.log only ([lrange $only_signoff 0 4])"
}
foreach name [dict keys $cells] {
    if {![dict exists $cell_power $name]} {
        fail "clock cell $name has no row in instances.tsv"
    }
}

# ==========================================================================
# 1 Clock power
# ==========================================================================

proc add {array_name key amount} {
    upvar $array_name values
    if {![info exists values($key)]} {
        set values($key) 0
    }
    set values($key) [expr {$values($key) + $amount}]
}

proc value {array_name key} {
    upvar $array_name values
    return [expr {[info exists values($key)] ? $values($key) : 0}]
}

dict for {name row} $cells {
    lassign [dict get $cell_power $name] internal_watts - leakage_watts
    add cell_power_sum [lindex $row 0] $internal_watts
    add cell_power_sum leakage $leakage_watts
    add cell_count [lindex $row 0] 1
}

# Switching power of each net driven by a clock cell, split by capacitance.
# The port nets have no driving cell and sign-off counts none of their
# power, so they are left out here too.
set worst_net_error 0.0
set worst_net ""
foreach row $measured(typ,nets) {
    lassign $row net_name driver density caps
    if {![dict exists $cells $driver]} continue
    set scale [expr {0.5 * $voltage * $voltage * $density}]
    set net_power 0.0
    dict for {class cap} $caps {
        add net_power_sum $class [expr {$scale * $cap}]
        add net_cap_sum $class $cap
        set net_power [expr {$net_power + $scale * $cap}]
    }
    set reference [lindex [dict get $cell_power $driver] 1]
    set error [expr {abs($net_power - $reference)}]
    if {$error > $worst_net_error} {
        set worst_net_error $error
        set worst_net $net_name
    }
}

proc mw {watts} {
    return [format %7.3f [expr {1000.0 * $watts}]]
}

puts ""
puts "clock tree report: [file tail $flow_dir] ($layout)"
puts "sign-off output: $signoff_dir"
puts "power: typical corner, [file tail $spef(typ)], activity/activity.tcl, $voltage V"
puts "insertion: slow corner, [file tail $spef(slow)], constraints/func.sdc without derates, propagated clocks"

puts ""
puts "1 Clock power"
puts ""
puts "Power of the cells that sign-off counts as clock power, on the workload activity at the typical"
puts "corner. Each cell part is the cells' internal power from instances.tsv. The switching power of"
puts "each net that a clock cell drives is 0.5 C V2 times the net's toggle density from activity.tcl,"
puts "split by the capacitance of its wire (typical SPEF) and of its load pins (typical Liberty)."
puts "Register clock pins count only their pin capacitance here, since sign-off books their internal"
puts "power as sequential. Shares are of sign-off's clock power."
puts ""
set parts {
    internal  tree          "tree buffers"         "instances.tsv internal_w"
    internal  balance       "balance cells"        "instances.tsv internal_w"
    internal  memory_buffer "memory clock buffers" "instances.tsv internal_w"
    internal  gate          "clock gates"          "instances.tsv internal_w"
    internal  leakage       "clock cell leakage"   "instances.tsv leakage_w"
    switching wire          "clock wire"           "SPEF wire C, activity.tcl"
    switching register      "register clock pins"  "Liberty pin C, activity.tcl"
    switching memory        "memory clock pins"    "Liberty pin C, activity.tcl"
    switching tree          "tree cell inputs"     "Liberty pin C, activity.tcl"
    switching other         "other loads"          "Liberty pin C, activity.tcl"
}
puts [format "%-22s %6s %9s %8s %6s  %s" part cells "C (pF)" "P (mW)" share source]
set total 0.0
foreach {kind key title source} $parts {
    if {$kind eq "internal"} {
        set watts [value cell_power_sum $key]
        set count [expr {$key eq "leakage" ? "" : [value cell_count $key]}]
        set cap ""
    } else {
        if {$key eq "other" && ![value net_cap_sum other]} continue
        set watts [value net_power_sum $key]
        set count ""
        set cap [format %.3f [expr {1e12 * [value net_cap_sum $key]}]]
    }
    set total [expr {$total + $watts}]
    puts [format "%-22s %6s %9s %8s %5.1f%%  %s" $title $count $cap [mw $watts] [expr {100.0 * $watts / ($signoff_clock_mw / 1000.0)}] $source]
}
puts [format "%-22s %6s %9s %8s" sum "" "" [mw $total]]
puts [format "%-22s %6s %9s %8.3f %6s  %s" "sign-off clock power" "" "" $signoff_clock_mw "" "report.json clock_power_mw"]
set difference [expr {100.0 * (1000.0 * $total - $signoff_clock_mw) / $signoff_clock_mw}]
puts ""
puts [format "The sum differs from sign-off's figure by %+.2f%%. The largest gap between one net's switching\
power here and its driver's switching_w in instances.tsv is %.3f uW (%s)." $difference [expr {1e6 * $worst_net_error}] $worst_net]
if {abs($difference) > 1.0} {
    fail [format "the clock power parts add up to %.3f mW, sign-off's clock_power_mw is %.3f mW" [expr {1000.0 * $total}] $signoff_clock_mw]
}

# ==========================================================================
# Groups of registers
# ==========================================================================

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ps {value} {
    return [format %5.0f [expr {1000.0 * $value}]]
}

proc group_title {key} {
    lassign $key port gate
    if {$gate ne ""} {
        return [regsub {/u_gate$} $gate {}]
    }
    return [expr {$port eq "clk" ? "(ungated clk)" : "($port)"}]
}

# A group is the registers under one clock gate, or a port's ungated ones.
set groups [dict create]
set net_registers [dict create]
set net_groups [dict create]
foreach row $measured(slow,registers) {
    lassign $row name port gate level leaf distance nets arrival
    set key [list $port $gate]
    dict lappend groups $key [list $name $level $distance $nets $arrival]
    foreach net_name $nets {
        dict incr net_registers $net_name
        dict set net_groups $net_name $key 1
    }
}
set gate_arrival [dict create]
foreach row $measured(slow,gates) {
    lassign $row name clk_arrival gclk_arrival
    dict set gate_arrival $name [list $clk_arrival $gclk_arrival]
}

set net_length [dict create]
set net_gate [dict create]
foreach row $measured(slow,nets) {
    lassign $row net_name port gate driver length
    dict set net_length $net_name $length
    dict set net_gate $net_name $gate
}

# A net belongs to a gated group below its gate, and to an ungated group
# where only that group's registers hang below it. The other nets with
# registers below are shared, each register taking an equal part.
proc net_owner {net_name} {
    if {[dict get $::net_gate $net_name] ne ""} {
        foreach key [dict keys $::groups] {
            if {[lindex $key 1] eq [dict get $::net_gate $net_name]} {
                return $key
            }
        }
    }
    if {![dict exists $::net_groups $net_name]} {
        return memory
    }
    set keys [dict keys [dict get $::net_groups $net_name]]
    if {[llength $keys] == 1 && [lindex $keys 0 1] eq ""} {
        return [lindex $keys 0]
    }
    return shared
}
set owner [dict create]
dict for {net_name length} $net_length {
    dict set owner $net_name [net_owner $net_name]
}

# ==========================================================================
# 2 Insertion delay
# ==========================================================================

set clk_arrivals {}
set ring_arrivals {}
dict for {key members} $groups {
    lassign $key port gate
    set kind [expr {$gate eq "" ? "ungated" : "gated"}]
    foreach member $members {
        set arrival [lindex $member 4]
        if {$port eq "clk"} {
            lappend clk_arrivals $arrival
        } else {
            lappend ring_arrivals $arrival
        }
        lappend port_arrivals($port,$kind) $arrival
        if {$gate ne ""} {
            lassign [dict get $gate_arrival $gate] clk_arrival gclk_arrival
            lappend port_to_gate($port) $clk_arrival
            lappend port_gate_delay($port) [expr {$gclk_arrival - $clk_arrival}]
            lappend port_to_register($port) [expr {$arrival - $gclk_arrival}]
        } else {
            lappend port_to_register($port,ungated) $arrival
        }
    }
}
if {![info exists port_arrivals(clk,gated)] || ![info exists port_arrivals(clk,ungated)]} {
    fail "no gated or no ungated clk registers found"
}

puts ""
puts "2 Insertion delay"
puts ""
puts "Clock arrival at the slow corner from the clock edge at the port, which func.sdc drives with an"
puts "sg13g2_buf_4, without derates (ps). Means are over registers, so a gate counts once for every"
puts "register under it."
puts ""
puts [format "%-26s %6s %8s %8s %8s %8s" registers n "to gate" gate "to reg" arrival]
foreach port $ports {
    foreach kind {gated ungated} {
        if {![info exists port_arrivals($port,$kind)]} continue
        if {$kind eq "gated"} {
            set columns [list [ps [mean $port_to_gate($port)]] [ps [mean $port_gate_delay($port)]] [ps [mean $port_to_register($port)]]]
        } else {
            set columns [list - - [ps [mean $port_to_register($port,ungated)]]]
        }
        puts [format "%-26s %6d %8s %8s %8s %8s" "$port, $kind" [llength $port_arrivals($port,$kind)] {*}$columns [ps [mean $port_arrivals($port,$kind)]]]
    }
}

puts ""
puts "Each group: arrival at the gate's CLK pin, the gate's CLK to GCLK delay, and GCLK to the"
puts "registers' clock pins (ps). Ungated rows count from the port. Sorted by the mean arrival."
puts ""
puts [string trimright [format "%-48s %5s %7s %6s | %-17s | %-11s" "" "" "" "" "gate to registers" arrival]]
puts [format "%-48s %5s %7s %6s | %5s %5s %5s | %5s %5s" group n "to gate" gate min mean max mean spread]
set order {}
dict for {key members} $groups {
    lappend order [list $key [mean [lmap member $members {lindex $member 4}]]]
}
set order [lsort -real -decreasing -index 1 $order]
foreach item $order {
    set key [lindex $item 0]
    lassign $key port gate
    set members [dict get $groups $key]
    set arrivals [lmap member $members {lindex $member 4}]
    if {$gate ne ""} {
        lassign [dict get $gate_arrival $gate] clk_arrival gclk_arrival
        set to_gate [ps $clk_arrival]
        set gate_delay [ps [expr {$gclk_arrival - $clk_arrival}]]
        set start $gclk_arrival
    } else {
        set to_gate -
        set gate_delay -
        set start 0.0
    }
    set low [expr {[tcl::mathfunc::min {*}$arrivals] - $start}]
    set high [expr {[tcl::mathfunc::max {*}$arrivals] - $start}]
    puts [format "%-48s %5d %7s %6s | %5s %5s %5s | %5s %5s" [group_title $key] [llength $members] $to_gate $gate_delay \
        [ps $low] [ps [expr {[mean $arrivals] - $start}]] [ps $high] [ps [mean $arrivals]] [ps [expr {$high - $low}]]]
}

# ==========================================================================
# 3 Tree shape by group
# ==========================================================================

set cells $measured(slow,cells)
set cell_driving [dict create]
dict for {name row} $cells {
    dict set cell_driving [lindex $row 6] $name
}

proc count_kinds {names} {
    set counts [dict create tree 0 balance 0 memory_buffer 0 gate 0]
    foreach name $names {
        dict incr counts [lindex [dict get $::cells $name] 0]
    }
    return $counts
}

set shape_rows {}
dict for {key members} $groups {
    lassign $key port gate
    set below_cells {}
    set wire_below 0.0
    dict for {net_name net_key} $owner {
        if {$net_key ne $key} continue
        set wire_below [expr {$wire_below + [dict get $net_length $net_name]}]
        if {[dict exists $cell_driving $net_name] && [dict get $cell_driving $net_name] ne $gate} {
            lappend below_cells [dict get $cell_driving $net_name]
        }
    }
    set below [count_kinds $below_cells]

    # The cells above a gate, on its path from the port
    set above_cells {}
    set first [lindex $members 0]
    if {$gate ne ""} {
        foreach net_name [lindex $first 3] {
            if {[dict get $owner $net_name] eq $key} break
            if {[dict exists $cell_driving $net_name]} {
                lappend above_cells [dict get $cell_driving $net_name]
            }
        }
    }
    set above [count_kinds $above_cells]

    set levels [lmap member $members {lindex $member 1}]
    set shares {}
    set distance 0.0
    foreach member $members {
        set share 0.0
        foreach net_name [lindex $member 3] {
            if {[dict get $owner $net_name] ne "shared"} continue
            set share [expr {$share + [dict get $net_length $net_name] / [dict get $net_registers $net_name]}]
        }
        lappend shares $share
        if {[lindex $member 2] ne ""} {
            set distance [expr {max($distance, [lindex $member 2])}]
        }
    }
    set count [llength $members]
    lappend shape_rows [list $key $count [dict get $below tree] [dict get $below balance] \
        [expr {$gate eq "" ? "-" : [dict get $above tree]}] [expr {$gate eq "" ? "-" : [dict get $above balance]}] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        [expr {$wire_below / $count}] [mean $shares] $distance]
}

set worst_distance {0.0 ""}
foreach row $shape_rows {
    lassign $row key count - - - - - - below share distance
    set kind [expr {[lindex $key 1] eq "" ? "ungated" : "gated"}]
    add shape_count [lindex $key 0],$kind $count
    add shape_below [lindex $key 0],$kind [expr {$below * $count}]
    add shape_share [lindex $key 0],$kind [expr {$share * $count}]
    if {$distance > [value shape_distance [lindex $key 0],$kind]} {
        set shape_distance([lindex $key 0],$kind) $distance
    }
    if {$distance > [lindex $worst_distance 0]} {
        set worst_distance [list $distance [group_title $key]]
    }
}

puts ""
puts "3 Tree shape by group"
puts ""
puts "Routed clock wire per register (um) below the gates and the share of the shared wire above"
puts "them, each shared net split evenly over the registers below it, and the farthest register"
puts "from the cell that drives its clock net (um, Manhattan between the pins)."
puts ""
puts [format "%-26s %6s %10s %10s %12s" registers n "below" "above" "leaf distance"]
foreach port $ports {
    foreach kind {gated ungated} {
        set count [value shape_count $port,$kind]
        if {!$count} continue
        puts [format "%-26s %6d %10.1f %10.1f %12.1f" "$port, $kind" $count [expr {[value shape_below $port,$kind] / $count}] \
            [expr {[value shape_share $port,$kind] / $count}] [value shape_distance $port,$kind]]
    }
}
puts "farthest register from its leaf driver: [format %.1f [lindex $worst_distance 0]] um, in [lindex $worst_distance 1]"

puts ""
puts "Each group: its registers, the tree buffers and balance cells below the gate (or serving only"
puts "the ungated group) and on the path above it, the buffer depth from the port to the registers"
puts "(gates not counted), wire per register below and above, and the farthest register from its"
puts "leaf driver (um). Sorted by wire per register below the gate."
puts ""
puts [string trimright [format "%-48s %5s | %-11s | %-11s | %-7s | %-13s | %6s" "" "" below above levels "wire/register" leaf]]
puts [format "%-48s %5s | %5s %5s | %5s %5s | %3s %3s | %6s %6s | %6s" group n buf bal buf bal min max below above dist]
foreach row [lsort -real -decreasing -index 8 $shape_rows] {
    lassign $row key count tree balance above_tree above_balance low high below share distance
    puts [format "%-48s %5d | %5d %5d | %5s %5s | %3d %3d | %6.1f %6.1f | %6.1f" [group_title $key] $count \
        $tree $balance $above_tree $above_balance $low $high $below $share $distance]
}

# ==========================================================================
# 4 Totals
# ==========================================================================

set areas $measured(slow,areas)
dict for {name row} $cells {
    set kind [lindex $row 0]
    add total_count $kind 1
    add total_area $kind [dict get $areas $name]
}
dict for {net_name length} $net_length {
    set key [dict get $owner $net_name]
    if {$key ni {shared memory}} {
        set key [expr {[lindex $key 1] ne "" ? "gated" : "ungated"}]
    }
    add total_wire $key $length
    add total_wire all $length
}

puts ""
puts "4 Totals"
puts ""
puts "Clock cells by function (area in um2), routed clock wire by the part of the trees it serves"
puts "(um), and the spread of the register clock arrivals at the slow corner (ps)."
puts ""
puts [format "%-34s %8s %10s" cells count area]
foreach {kind title} {tree "tree buffers" balance "balance cells" memory_buffer "memory clock buffers" gate "clock gates"} {
    puts [format "%-34s %8d %10.1f" $title [value total_count $kind] [value total_area $kind]]
}
puts ""
puts [format "%-34s %8s" wire length]
foreach {key title} {shared "shared by groups" gated "below gates" ungated "serving ungated registers only" memory "serving memories only" all total} {
    puts [format "%-34s %8.0f" $title [value total_wire $key]]
}
if {[llength $measured(slow,unrouted)]} {
    puts "clock nets with no wire (pins abutting or no load): [llength $measured(slow,unrouted)]"
}
puts ""
puts [format "%-34s %8s %8s %8s %8s %8s" arrivals n min mean max spread]
foreach {title values} [list "clk registers" $clk_arrivals "other clock registers" $ring_arrivals] {
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-34s %8d %8s %8s %8s %8s" $title [llength $values] [ps $low] [ps [mean $values]] [ps $high] [ps [expr {$high - $low}]]]
}

puts ""
puts "clock tree report: done"
exit 0
