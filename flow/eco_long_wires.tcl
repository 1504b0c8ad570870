# LONG WIRES, sourced by flow/eco.tcl in the drive round (through flow/eco_drive.tcl) and in the
# judging rounds, in its session and with its variables: block, dbu, eco_report, eco_output. It
# leaves the number of nets mended in drives. The judging rounds mend the nets that their own
# reroute lengthened: a net that the drive round left under the bar can be ripped up and routed
# round an SRAM by a later round's detailed route (run 36: the net from _90504_ to
# u_srv0.write_address_n[5], 102 fF of wire before the first judging round and 143 fF after it,
# 1.063 ns of slew at ss against the SDC's 1.0).
# Met1 to met4, the only routing layers, do not cross an SRAM, so a net with pins on both sides
# of one is routed round it, at several times its half perimeter. The resizer's estimates take
# the straight line, so its slew repair leaves such nets, and a cell that a repair adds can end
# on the far side of a macro from its load (a hold cell, in one run). This round follows the
# repairs of the earlier rounds and mends the nets that its own extraction shows over 80% of the
# SDC's slew limit at a pin, or over a capacitance limit: a buf_8 next to the driver takes the
# loads that lie more than 100 um from the driver (all of them if none does) on the extracted
# net, and the driver keeps the near loads on a new net. A strong driver alone does not mend a
# wire whose own resistance makes the slew: release 2.0's run 15 left two such nets, routed
# about 2 mm round the sample and state SRAMs, at 1.44 and 1.64 ns at ss after this round. So the
# round reads the routed wire of each net, and where the wire from the driver to its farthest
# load is longer than the repeater spacing, buf_8 repeaters go on that wire at equal steps of at
# most that spacing, each taking the loads whose wire passes through it. The edit drops the
# net's parasitics, so its extracted wire capacitance, shared among the new nets by their wire
# length, is set on them as loads for the timing that follows in this session.
set handle [open constraints/func.sdc]
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $handle] -> sdc_slew_limit]} {
    error "constraints/func.sdc sets no max transition on the design"
}
close $handle
set_max_transition [expr {0.8 * $sdc_slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set_max_transition $sdc_slew_limit [current_design]
# The SRAM pins have the kit's own slew limit of 0.04 ns, which every SRAM input is over, so an
# SRAM pin counts only where its slew is over 80% of the SDC's limit (in run 16, a data input at
# 1.013 ns at ss that an earlier form of this round skipped with every other SRAM pin).
set long_nets {}
set skipped {}
set section ""
foreach line [split $violations \n] {
    if {[string trim $line] in {"max slew" "max capacitance"}} {
        set section [string trim $line]
        continue
    }
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin_name value]} {
        error "unparsed line of the slew and capacitance report: $line"
    }
    if {$section eq ""} {
        error "a line of the slew and capacitance report before any section: $line"
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        dict set skipped $pin_name "a port"
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "no instance $inst_name in the database"
    }
    if {[[$inst getMaster] isBlock] && ($section ne "max slew" || $value <= 0.8 * $sdc_slew_limit)} continue
    set net [[$inst findITerm $term_name] getNet]
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
        dict set skipped [$net getName] "a clock, held or port-driven net"
        continue
    }
    # The driver keeps its net below, so a port on it would stay ahead of the repeaters.
    if {[llength [$net getBTerms]]} {
        dict set skipped [$net getName] "a net with a port"
        continue
    }
    dict set long_nets [$net getName] $net
}
set ss_scene [sta::find_scene ss]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set repeater_spacing [expr {700 * $dbu}]
set join_distance [expr {1 * $dbu}]

# The routed wire of a net as a graph: the ends of its segments, merged where they lie within
# join_distance of each other, and split where one lies on another segment (a branch), with the
# shortest wire distance from the node nearest the driver to every node. The wire reaches a pin
# through the pin's own shapes, which the wire does not hold, so the nodes that lie on a cell of
# the net are joined. Returns a dict with the
# node points, each node's distance and predecessor, or an empty dict for a net without wire.
proc wire_graph {net driver_x driver_y} {
    global join_distance
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    # A branch starts at a junction, the point of an earlier shape, which it names by id.
    set segments {}
    set previous {}
    set points {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set junction [$decoder getJunctionValue]
            set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
        } elseif {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points [$decoder getJunctionId] $point
            if {[llength $previous] && $previous ne $point} {
                lappend segments [concat $previous $point]
            }
            set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            if {[llength $previous]} {
                dict set points [$decoder getJunctionId] $previous
            }
        }
    }
    if {![llength $segments]} {
        return {}
    }
    # Nodes: segment ends, merged within join_distance.
    set nodes {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            set found -1
            set index 0
            foreach node $nodes {
                if {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y) <= $join_distance} {
                    set found $index
                    break
                }
                incr index
            }
            if {$found < 0} {
                lappend nodes [list $x $y]
            }
        }
    }
    # Edges: each segment from end to end through every node that lies on it.
    set count [llength $nodes]
    set edges [lrepeat $count {}]
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set on {}
        set index 0
        foreach node $nodes {
            lassign $node x y
            if {$x1 == $x2} {
                set lateral [expr {abs($x - $x1)}]
                set along [expr {($y - min($y1, $y2))}]
                set span [expr {abs($y2 - $y1)}]
            } else {
                set lateral [expr {abs($y - $y1)}]
                set along [expr {($x - min($x1, $x2))}]
                set span [expr {abs($x2 - $x1)}]
            }
            if {$lateral <= $join_distance && $along >= -$join_distance && $along <= $span + $join_distance} {
                lappend on [list $along $index]
            }
            incr index
        }
        set on [lsort -real -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            lassign [lindex $on [expr {$i - 1}]] along_a a
            lassign [lindex $on $i] along_b b
            if {$a == $b} continue
            set length [expr {abs($along_b - $along_a)}]
            lset edges $a [concat [lindex $edges $a] [list $b $length]]
            lset edges $b [concat [lindex $edges $b] [list $a $length]]
        }
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set inside {}
        set index 0
        foreach node $nodes {
            lassign $node x y
            if {$x >= [$box xMin] - $join_distance && $x <= [$box xMax] + $join_distance &&
                $y >= [$box yMin] - $join_distance && $y <= [$box yMax] + $join_distance} {
                lappend inside $index
            }
            incr index
        }
        for {set i 1} {$i < [llength $inside]} {incr i} {
            set a [lindex $inside 0]
            set b [lindex $inside $i]
            lset edges $a [concat [lindex $edges $a] [list $b 0.0]]
            lset edges $b [concat [lindex $edges $b] [list $a 0.0]]
        }
    }
    # Shortest wire distances from the node nearest the driver.
    set source [nearest_node $nodes $driver_x $driver_y]
    set distance [lrepeat $count 1e18]
    set before [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset distance $source 0.0
    while {1} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $distance $i] < 1e18 && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        if {$best < 0} break
        lset done $best 1
        foreach {next length} [lindex $edges $best] {
            set through [expr {[lindex $distance $best] + $length}]
            if {$through < [lindex $distance $next]} {
                lset distance $next $through
                lset before $next $best
            }
        }
    }
    return [dict create nodes $nodes distance $distance before $before]
}
proc nearest_node {nodes x y {distance {}}} {
    set best -1
    set best_gap 0
    set index 0
    foreach node $nodes {
        if {[llength $distance] && [lindex $distance $index] >= 1e18} {
            incr index
            continue
        }
        set gap [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best < 0 || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
        incr index
    }
    return $best
}
# The nodes from the driver to a node, the node last.
proc wire_path {graph node} {
    set path {}
    while {$node >= 0} {
        set path [linsert $path 0 $node]
        set node [lindex [dict get $graph before] $node]
    }
    return $path
}
proc new_buffer {name x y} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set drives 0
set chains {}
dict for {name net} $long_nets {
    set wire_cap [[sta::find_net $name] wire_capacitance $ss_scene max]
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$driver getAvgXY] - pin_x pin_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lappend loads $iterm
        }
    }
    # The wire distance from the driver to each load, and the farthest load.
    set graph [wire_graph $net $pin_x $pin_y]
    set far_node -1
    set far_length 0
    set load_nodes {}
    if {[llength $graph]} {
        foreach iterm $loads {
            lassign [$iterm getAvgXY] - x y
            # The nearest node that the driver reaches, in case a stub of the pin is not read.
            set node [nearest_node [dict get $graph nodes] $x $y [dict get $graph distance]]
            dict set load_nodes $iterm $node
            set length [lindex [dict get $graph distance] $node]
            if {$length > $far_length} {
                set far_length $length
                set far_node $node
            }
        }
    }
    # Loads near the driver, and the first buffer, as before.
    set near {}
    set far {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= 100 * $dbu} {
            lappend near $iterm
        } else {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        set far $near
        set near {}
    }
    # Every net of the mend is new, and each gets its driver before its loads, so that the timer
    # reads each net's driver and its load (set_wire_load) as they are; the old net goes once it
    # has lost its pins. The driver keeps the near loads and the first buffer on a net of its own.
    set buffer [new_buffer drive_${eco_output}_[incr drives] $driver_x $driver_y]
    set near_net [odb::dbNet_create $block [$buffer getName]_in]
    $driver disconnect
    $driver connect $near_net
    [$buffer findITerm A] connect $near_net
    set repeaters [expr {$far_node < 0 ? 0 : int(ceil($far_length / double($repeater_spacing))) - 1}]
    if {$repeaters < 1} {
        set far_net [odb::dbNet_create $block [$buffer getName]_out]
        [$buffer findITerm X] connect $far_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        foreach iterm $near {
            $iterm disconnect
            $iterm connect $near_net
        }
        odb::dbNet_destroy $net
        set_wire_load $far_net $wire_cap
        set wire_text [expr {$far_node < 0 ? "wire not read" : "[format %.0f [expr {$far_length / $dbu}]] um to the farthest load"}]
        puts $eco_report "long wire: $name, [format %.1f [expr {$wire_cap * 1e15}]] fF of wire, $wire_text, [llength $far] loads on [$buffer getName], [llength $near] near the driver"
        continue
    }
    # Repeaters on the wire to the farthest load, at equal steps.
    set path [wire_path $graph $far_node]
    set distances [dict get $graph distance]
    set nodes [dict get $graph nodes]
    set stages [list $buffer]
    set stage_ends {}
    set places {}
    for {set k 1} {$k <= $repeaters} {incr k} {
        set at [expr {$k * $far_length / double($repeaters + 1)}]
        for {set i 1} {$i < [llength $path]} {incr i} {
            set u [lindex $path [expr {$i - 1}]]
            set v [lindex $path $i]
            if {[lindex $distances $v] >= $at} break
        }
        lassign [lindex $nodes $u] ux uy
        lassign [lindex $nodes $v] vx vy
        set span [expr {[lindex $distances $v] - [lindex $distances $u]}]
        set fraction [expr {$span > 0 ? ($at - [lindex $distances $u]) / $span : 0.0}]
        set x [expr {$ux + $fraction * ($vx - $ux)}]
        set y [expr {$uy + $fraction * ($vy - $uy)}]
        set repeater [new_buffer repeat_${eco_output}_${drives}_$k $x $y]
        lappend stages $repeater
        lappend stage_ends $v
        lappend places "[format %.0f [expr {$x / $dbu}]] [format %.0f [expr {$y / $dbu}]]"
    }
    # Each load goes to the last stage whose wire node lies on its own wire from the driver; the
    # near loads that no repeater leads to stay with the driver.
    set stage_loads [lrepeat [llength $stages] {}]
    foreach iterm $loads {
        set load_path [wire_path $graph [dict get $load_nodes $iterm]]
        set stage 0
        for {set k 1} {$k <= $repeaters} {incr k} {
            if {[lindex $stage_ends [expr {$k - 1}]] in $load_path} {
                set stage $k
            }
        }
        if {$stage == 0 && $iterm in $near} {
            $iterm disconnect
            $iterm connect $near_net
        } else {
            lset stage_loads $stage [concat [lindex $stage_loads $stage] [list $iterm]]
        }
    }
    for {set k 0} {$k <= $repeaters} {incr k} {
        set stage [lindex $stages $k]
        set stage_net [odb::dbNet_create $block [$stage getName]_out]
        [$stage findITerm X] connect $stage_net
        if {$k < $repeaters} {
            [[lindex $stages [expr {$k + 1}]] findITerm A] connect $stage_net
        }
        foreach iterm [lindex $stage_loads $k] {
            $iterm disconnect
            $iterm connect $stage_net
        }
        set_wire_load $stage_net [expr {$wire_cap / ($repeaters + 1)}]
    }
    odb::dbNet_destroy $net
    set counts {}
    foreach stage_load $stage_loads {
        lappend counts [llength $stage_load]
    }
    puts $eco_report "long wire: $name, [format %.1f [expr {$wire_cap * 1e15}]] fF of wire, [format %.0f [expr {$far_length / $dbu}]] um to the farthest load, [$buffer getName] and $repeaters repeaters at [join $places {, }], loads per stage [join $counts { }]"
    lappend chains [list $name $driver [$buffer getName]]
}

# TIMING OF THE DRIVE BUFFERS
# The repeaters keep the wire's slew within the bar, and each stage adds its delay to every path
# through the net. A drive buffer next to a strong driver is a stage that the slew does not need,
# so for each net with repeaters both are timed: with the drive buffer, and with the driver taking
# the first stretch of wire and the near loads itself. The one with the better setup slack at ss in
# functional mode through the driver's output is kept, provided that it leaves no more pins over
# 80% of the SDC's slew limit or over a capacitance limit.
proc drive_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set_max_transition [expr {0.8 * $sdc_slew_limit}] [current_design]
set dropped 0
foreach chain $chains {
    lassign $chain name driver buffer_name
    set buffer [$block findInst $buffer_name]
    set near_net [[$buffer findITerm A] getNet]
    set first_net [[$buffer findITerm X] getNet]
    set first_name [$first_net getName]
    set first_load [dict get $wire_loads $first_name]
    set with [get_property [sta_pin $driver] slack_max]
    set violations_with [drive_violations]
    # Without it, the driver's own net takes the buffer's loads and their wire.
    set first_loads {}
    foreach iterm [$first_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend first_loads $iterm
        }
    }
    lassign [$buffer getLocation] x y
    odb::dbInst_destroy $buffer
    foreach iterm $first_loads {
        $iterm disconnect
        $iterm connect $near_net
    }
    odb::dbNet_destroy $first_net
    dict unset wire_loads $first_name
    set_wire_load $near_net $first_load
    set without [get_property [sta_pin $driver] slack_max]
    set violations_without [drive_violations]
    if {$without > $with && $violations_without <= $violations_with} {
        incr dropped
        puts $eco_report [format "drive buffer timing: %s, setup at ss %.3f ns with %s, %.3f ns without it; taken out" \
            $name $with $buffer_name $without]
        continue
    }
    set buffer [new_buffer $buffer_name $x $y]
    set first_net [odb::dbNet_create $block $first_name]
    [$buffer findITerm X] connect $first_net
    foreach iterm $first_loads {
        $iterm disconnect
        $iterm connect $first_net
    }
    [$buffer findITerm A] connect $near_net
    dict unset wire_loads [$near_net getName]
    set_load 0 [sta_net $near_net]
    set_wire_load $first_net $first_load
    puts $eco_report [format "drive buffer timing: %s, setup at ss %.3f ns with %s, %.3f ns without it (%d pins over the bar against %d); kept" \
        $name $with $buffer_name $without $violations_without $violations_with]
}
set_max_transition $sdc_slew_limit [current_design]
puts $eco_report "drive buffers taken out on their timing: $dropped of [llength $chains]"
dict for {name reason} $skipped {
    puts $eco_report "over 80% of the slew limit, not mended: $name, $reason"
}
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts $eco_report "after the long-wire buffers: $slew_pins slew and $cap_pins capacitance violations"

# HOLD AFTER THE BUFFERS
# A driver that keeps only its near loads is faster than before, so hold is repaired in both
# modes, as in the repair rounds.
proc repair_hold_after_buffers {} {
    global eco_report
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.05
    puts $eco_report [slack_line "func with scan_en free, after the buffers"]
    read_shift_constraints
    repair_timing -hold -hold_margin 0.05
    puts $eco_report [slack_line "shift after the buffers"]
    read_mode_constraints constraints/func.sdc
    puts $eco_report [slack_line "func at the end"]
}
