source flow/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
} else {
    set database $flow_dir/final.odb
}
set bad [expr {[info exists ::env(CLOCK_BAD)] && $::env(CLOCK_BAD)}]
if {[info exists ::env(CLOCK_REPORT_DIR)]} {
    set report_dir $::env(CLOCK_REPORT_DIR)
} else {
    set report_dir [expr {$bad ? "build/own/clock_bad" : "build/own"}]
}
file mkdir $report_dir

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off times it. The macros have a typical view only.
read_liberty $cells_dir/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $database
set block [ord::get_db_block]

# ROUTED WIRE
suppress_message GRT 240
proc routed_lengths {nets} {
    global report_dir
    set wire_file $report_dir/clock_wire_[pid].csv
    report_wire_length -net $nets -detailed_route -file $wire_file
    set handle [open $wire_file]
    set lengths {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^drt: (\S+) ([0-9.eE+-]+) } $line -> name length] && $length > 0} {
            dict set lengths $name $length
        }
    }
    close $handle
    file delete $wire_file
    return $lengths
}

# EXTRACTION
# The same rules and via resistances as the ECO's extraction and sign-off.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set handle [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set technology [read $handle]
close $handle
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {[regexp "\nLAYER $name\n(.*?)\nEND $name\n" $technology -> body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
        $layer setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $report_dir/clock_tree_$corner.spef
read_spef $report_dir/clock_tree_$corner.spef

# UNDERSIZED LEAF
# With CLOCK_BAD=1 the leaf buffer with the longest routed net becomes a clkbuf_1, which must fail
# the clock-path slew limit. The swap comes after extraction and keeps the routed parasitics, since
# the smaller cell's pins would no longer meet the wires. The report goes to a folder of its own.
if {$bad} {
    set leaves {}
    foreach pin [sta::all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} continue
        dict set leaves [$net getName] [$driver getInst]
    }
    set lengths [routed_lengths [dict keys $leaves]]
    if {![dict size $lengths]} {
        error "CLOCK_BAD: no leaf net has a routed wire"
    }
    set longest [lindex [lsort -stride 2 -real -index 1 -decreasing $lengths] 0]
    set inst [dict get $leaves $longest]
    puts "CLOCK_BAD: [$inst getName] ([[$inst getMaster] getName], [format %.0f [dict get $lengths $longest]] um of wire)\
        becomes sky130_fd_sc_hd__clkbuf_1 and drives $longest"
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
}

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# ARRIVALS
# Each register's arrival is midway between its early and late latency, as the port budgets count it.
set output [open $report_dir/clock_tree_${mode}_$corner.txt w]
puts $output [format "%-6s %-14s %7s %7s %7s %7s %9s  %s" clock corner min mean max skew registers "latest register"]
set failures {}
set insertion {}
foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        lappend failures "$clock reaches no register with a propagated clock"
        continue
    }
    set times {}
    dict for {pin corners} $pins {
        lappend times [list [expr {1e9 * [lindex [dict values $corners] 0]}] [sta::get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    set mean [expr {1e9 * [lindex [dict values $means] 0]}]
    set first [lindex $times 0 0]
    set last [lindex $times end 0]
    puts $output [format "%-6s %-14s %7.3f %7.3f %7.3f %7.3f %9d  %s" $clock $corner $first $mean $last \
        [expr {$last - $first}] [llength $times] [lindex $times end 1]]
    set buckets {}
    foreach entry $times {
        dict incr buckets [expr {round(([lindex $entry 0] - $mean) / 0.1) / 10.0}]
    }
    puts $output "  distribution about the mean, 0.1 ns bins: [lsort -stride 2 -real -index 0 $buckets]"
    lappend insertion [format "  %s insertion delay %.3f ns (latest register), whole-tree skew %.3f ns over %d registers" \
        $clock $last [expr {$last - $first}] [llength $times]]
}
foreach line $insertion {
    puts $output $line
}

# SRAM CLOCK PINS
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set arrival [get_property [get_pins [$macro getName]/$pin] arrival_max_rise]
        puts $output [format "  %s/%s late arrival %.3f ns" [$macro getName] $pin $arrival]
    }
}

# CLOCK PIN SLEW
# The 50 slowest register clock pins, with the cell that drives each, go to a file of their own,
# which the ECO's clock round reads.
set worst 0.0
set worst_pin ""
set register_slews {}
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [sta::get_full_name $pin]
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    lappend register_slews [list $slew [sta::get_full_name $pin] [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]]
}
puts $output [format "  slowest register clock pin %s at %.0f ps" $worst_pin [expr {1000 * $worst}]]
set handle [open $report_dir/register_clock_slew_${mode}_$corner.txt w]
puts $handle "# slew_ns pin driver, the 50 slowest register clock pins at $corner in $mode"
foreach entry [lrange [lsort -real -decreasing -index 0 $register_slews] 0 49] {
    puts $handle [format "%.4f %s %s" {*}$entry]
}
close $handle

# CLOCK-PATH SLEW LIMIT
# Read back from the constraints as the timer holds them, one limit for each clock.
set sdc_file $report_dir/clock_limits_[pid].sdc
write_sdc -no_timestamp $sdc_file
set handle [open $sdc_file]
set limits {}
foreach line [split [read $handle] \n] {
    if {![regexp {^set_max_transition .*-clock_path (?:-rise |-fall )?([0-9.eE+-]+) \[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} continue
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $handle
file delete $sdc_file

# CLOCK TREE TRACE
# From each clock's source through every cell whose output carries the clock, whatever its type.
# A load whose cell passes the clock on to no output ends the tree there. It is a sink where it is a
# register, latch or SRAM clock pin, and not where it is one of the tree builder's dummy loads.
# A cell that passes the clock and has a setup check on that input is a clock gate.
proc trace_clock_tree {clock} {
    set nets {}
    set gate_pins {}
    set queue {}
    foreach source [get_property $clock sources] {
        lappend queue [list [expr {[$source is_top_level_port] ? [[$source term] net] : [$source net]}] ""]
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parent
        set name [get_full_name $net]
        if {[dict exists $nets $name]} continue
        set pins {}
        set sinks {}
        set driver ""
        set members [$net connected_pin_iterator]
        while {[$members has_next]} {
            set pin [$members next]
            lappend pins $pin
            if {[$pin is_driver]} {
                set driver $pin
            }
            if {![$pin is_load] || [$pin is_top_level_port]} continue
            set instance [$pin instance]
            set outputs {}
            set others [$instance pin_iterator]
            while {[$others has_next]} {
                set other [$others next]
                if {[$other is_driver] && [$other net] ne "NULL" \
                        && [get_name $clock] in [lmap found [get_property $other clocks] {get_name $found}]} {
                    lappend outputs $other
                }
            }
            $others finish
            if {![llength $outputs]} {
                if {[get_property $pin is_register_clock]} {
                    lappend sinks $pin
                }
                continue
            }
            foreach arcs [[$instance liberty_cell] timing_arc_sets] {
                if {[$arcs role] eq "setup" && [[$arcs from] name] eq [$pin port_name]} {
                    lappend gate_pins [get_full_name $pin] {*}[lmap other $outputs {get_full_name $other}]
                    break
                }
            }
            foreach other $outputs {
                lappend queue [list [$other net] $name]
            }
        }
        $members finish
        dict set nets $name [dict create net $net parent $parent driver $driver pins $pins sinks $sinks]
    }
    return [list $nets $gate_pins]
}

# CLOCK NET CLASSES
# trunk   the clock port's net, and each net driven by a trunk, feed or delay buffer (clk_trunk_*,
#         clk_feed_*, clk_delay_*, pclk_pin*, pclk_delay*) whose input is on the trunk. It ends at
#         the inputs of the branch roots (clk_branch_*, the four group clock gates) and, on pclk,
#         of the tree builder's root buffer.
# branch  every other net that drives no sink, from the branch roots down to the inputs of the
#         leaf buffers, SRAM pin drivers and capture gates
# gate    the clock input and output of every clock gate in the tree
# leaf    every other pin of a net that drives a sink
# Each pin of a tree falls in exactly one class. A cell on the trunk that these names miss makes
# the nets below it branch, so it is still measured.
set trunk_drivers {clk_trunk_* clk_feed_* clk_delay_* pclk_pin* pclk_delay*}
set classes {trunk branch gate leaf}
set rows {}
set over_pins {}
set unreadable {}
set class_pins {}
set traced_sinks {}
set wire_lines {}
foreach clock_name {clk pclk} {
    foreach class $classes {
        dict set class_pins $clock_name,$class 0
        dict set class_pins $clock_name,$class,over 0
    }
    if {![dict exists $limits $clock_name]} {
        lappend failures "the constraints set no clock-path slew limit (set_max_transition -clock_path) on $clock_name"
        continue
    }
    set limit [dict get $limits $clock_name]
    lassign [trace_clock_tree [sta::find_clock $clock_name]] nets gate_pins
    set net_class {}
    set wire {trunk 0.0 branch 0.0 leaf 0.0}
    set unrouted 0
    dict for {name net} $nets {
        set parent [dict get $net parent]
        set driver [dict get $net driver]
        set class branch
        if {[llength [dict get $net sinks]]} {
            set class leaf
        } elseif {$parent eq ""} {
            set class trunk
        } elseif {[dict get $net_class $parent] eq "trunk" && $driver ne "" && ![$driver is_top_level_port]} {
            foreach pattern $trunk_drivers {
                if {[string match $pattern [get_full_name [$driver instance]]]} {
                    set class trunk
                }
            }
        }
        dict set net_class $name $class
        foreach sink [dict get $net sinks] {
            dict set traced_sinks [get_full_name $sink] 1
        }
    }

    # Routed wire by class
    set lengths [routed_lengths [dict keys $nets]]
    dict for {name class} $net_class {
        if {[dict exists $lengths $name]} {
            dict set wire $class [expr {[dict get $wire $class] + [dict get $lengths $name]}]
        } else {
            incr unrouted
        }
    }

    # Slew of every pin, the worse of rise and fall
    set worst {}
    dict for {name net} $nets {
        foreach pin [dict get $net pins] {
            set pin_name [get_full_name $pin]
            set class [expr {$pin_name in $gate_pins ? "gate" : [dict get $net_class $name]}]
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
                lappend unreadable "$pin_name ($rise/$fall)"
                continue
            }
            set slew [expr {max($rise, $fall)}]
            set edge [expr {$rise >= $fall ? "rise" : "fall"}]
            dict incr class_pins $clock_name,$class
            if {$slew > $limit} {
                dict incr class_pins $clock_name,$class,over
                lappend over_pins [list $slew $edge $pin_name $name $clock_name $class]
            }
            if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slew $edge $pin_name $name]
            }
        }
    }
    foreach class $classes {
        set count [dict get $class_pins $clock_name,$class]
        if {!$count} {
            lappend rows [format "%-6s %-7s %6d %6.3f %7s %5s %5s  -" $clock_name $class 0 $limit - - -]
            continue
        }
        lassign [dict get $worst $class] slew edge pin_name net_name
        lappend rows [format "%-6s %-7s %6d %6.3f %7.3f %5s %5d  %s (%s)" $clock_name $class $count $limit $slew $edge \
            [dict get $class_pins $clock_name,$class,over] $pin_name $net_name]
    }
    foreach class {trunk leaf} {
        if {![dict get $class_pins $clock_name,$class]} {
            lappend failures "$clock_name has no $class pins"
        }
    }
    set above [expr {[dict get $wire trunk] + [dict get $wire branch]}]
    set leaf_wire [dict get $wire leaf]
    lappend wire_lines [format "  %s routed wire: trunk %.0f um, branch %.0f um, leaf %.0f um, %.0f%% above the leaves, %d of %d nets without routed wire" \
        $clock_name [dict get $wire trunk] [dict get $wire branch] $leaf_wire \
        [expr {$above + $leaf_wire > 0 ? 100 * $above / ($above + $leaf_wire) : 0}] $unrouted [dict size $nets]]
}

# CLOCK-PATH SLEW BY CLASS
puts $output ""
puts $output "clock-path slew at $corner in $mode, worse of rise and fall, ns"
puts $output [format "%-6s %-7s %6s %6s %7s %5s %5s  %s" clock class pins limit worst edge over "worst pin (net)"]
foreach row $rows {
    puts $output $row
}
foreach line $wire_lines {
    puts $output $line
}
foreach class $classes {
    if {![dict get $class_pins clk,$class] && ![dict get $class_pins pclk,$class]} {
        lappend failures "no clock has $class pins"
    }
}
set missed 0
foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $traced_sinks [get_full_name $pin]]} {
        if {[incr missed] <= 10} {
            puts $output "  register clock pin off the traced trees: [get_full_name $pin]"
        }
    }
}
if {$missed} {
    lappend failures "$missed register clock pins are off the traced clock trees"
}
if {[llength $unreadable]} {
    puts $output "  slew not read at: [lrange $unreadable 0 9]"
    lappend failures "the slew of [llength $unreadable] clock tree pins could not be read"
}
if {[llength $over_pins]} {
    set over_pins [lsort -real -decreasing -index 0 $over_pins]
    set over_count {}
    set over_worst {}
    foreach entry $over_pins {
        lassign $entry slew edge pin_name net_name clock_name class
        set key [list $clock_name $class $net_name]
        dict incr over_count $key
        if {![dict exists $over_worst $key]} {
            dict set over_worst $key [format "%.3f ns %s at %s" $slew $edge $pin_name]
        }
    }
    dict for {key count} $over_count {
        puts $output "  over the limit: [join $key], $count pins, worst [dict get $over_worst $key]"
    }
    lappend failures "[llength $over_pins] clock tree pins over the clock-path slew limit, worst [format %.3f [lindex $over_pins 0 0]] ns at [lindex $over_pins 0 2]"
}
foreach failure $failures {
    puts $output "FAIL: $failure"
}
close $output
puts [exec cat $report_dir/clock_tree_${mode}_$corner.txt]
if {[llength $failures]} {
    error "clock report at $corner in $mode: [join $failures {; }]"
}
