# One ECO round: ECO_INPUT names the checkpoint that it starts from, ECO_OUTPUT the one that it
# writes, with its report, and the parasitics extracted from the input are read from
# ECO_OUTPUT_parasitics. ECO_MODE chooses the edits: timing, drive or judge. No round adds a
# clock cell.
source flow/setup.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_mode $::env(ECO_MODE)
if {$eco_mode ni {timing drive judge}} {
    error "ECO_MODE is $eco_mode, not timing, drive or judge"
}
load_checkpoint $eco_input
set block [ord::get_db_block]

set ::clock_tree_built 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set eco_report [open $flow_dir/$eco_output.rpt w]
set dbu [$block getDbUnitsPerMicron]
set db_handle [ord::get_db]

# SLACK FIGURES AND SHIFT CONSTRAINTS
proc slack_line {label} {
    return "$label: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ss [format %.3f [sta::worst_slack -corner ss -min]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"
}
# The shift constraints are read over the functional ones, and scan_en is left free, so that the
# enable tree is repaired and shift hold is timed as sign-off times it. The functional bounds between
# the two clocks are reset first, because the shift constraints time the clocks as one and a read
# adds to what is there.
proc read_shift_constraints {} {
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
    unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
    read_mode_constraints constraints/shift.sdc
    unset_case_analysis [get_ports scan_en]
}

# DETAILED ROUTE OF A ROUND
# The router can stop with DRT-1231 on a pin without an access point on a net that the round did
# not touch (run 25's first round: the RESET_B pin of staging_tsc[84], an unchanged flop). The wires
# of that cell's nets are then removed, routed globally again and the detailed route runs again,
# four times at most.
proc eco_detailed_route {} {
    global flow_dir eco_output eco_report block
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $flow_dir/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error $message
        }
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
            error "DRT-1231 names $pin, which is not a cell's pin"
        }
        # The router prints the name as the database holds it, brackets escaped.
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, whose cell $inst_name is not in the layout"
        }
        global_route -start_incremental
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend nets [$net getName]
        }
        global_route -end_incremental
        puts $eco_report "detailed route stopped on $pin without an access point (DRT-1231); the wires of [join $nets {, }] were removed and routed again"
    }
}

# PARASITICS OF THE ROUTED DATABASE
# Extracted from route.odb in sessions of their own, with the rules that sign-off uses.
proc read_extracted {} {
    global flow_dir eco_output
    read_spef -corner ss $flow_dir/${eco_output}_parasitics/ss_100C_1v60.spef
    read_spef -corner ff $flow_dir/${eco_output}_parasitics/ff_n40C_1v95.spef
}
read_extracted

# WIRE LOADS OF EDITED NETS
# A net that an edit makes has no parasitics until the reroute, and a net whose pins an edit moves
# keeps what the timer holds of its extraction. So the drive round builds each mend from new nets,
# and each takes its share of the extracted wire capacitance as a load (set_wire_load), which each
# read of constraints sets again. The timer gives capacitance in farads and set_load takes the
# user's unit (pF), so the value is converted; a load given in farads is nothing to the timer.
set wire_loads {}
proc sta_pin {iterm} {
    set name [$iterm getName /]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {\\ ""} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for $name"
    }
    return $pin
}
proc sta_net {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set nets [get_nets -of_objects [sta_pin $driver]]
    } elseif {[llength [$net getBTerms]]} {
        set nets [get_nets -of_objects [get_ports [[lindex [$net getBTerms] 0] getName]]]
    } else {
        error "net [$net getName] has neither a driver nor a port"
    }
    if {[llength $nets] != 1} {
        error "net [$net getName]: [llength $nets] timing nets found from its driver"
    }
    return $nets
}
proc set_wire_load {net cap} {
    global wire_loads
    dict set wire_loads [$net getName] $cap
    set_load [sta::capacitance_sta_ui $cap] [sta_net $net]
}
proc read_mode_constraints {sdc} {
    global wire_loads block
    read_constraints $sdc
    dict for {name cap} $wire_loads {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            set_load [sta::capacitance_sta_ui $cap] [sta_net $net]
        }
    }
}

# The port budgets count from the register at the clock's mean arrival, which the SDC picks when it
# is read, so it is read after the parasitics. Read before them, it picked a register 0.25 ns late
# at ff, and the hold repair of release 1.2's ECO padded 15 outputs that sign-off gives 0.25 ns of
# slack.
read_constraints constraints/func.sdc
puts $eco_report [slack_line "$eco_input"]

# SRAM PIN HOLD
# The nets on both sides of each SRAM pin inverter are dont_touch (placement stage), so hold repair
# cannot pad a path from a pin register to an SRAM address or mask pin. Such a path whose hold slack
# lies below the margin at ss or ff gets one delay cell between the register and the inverter, of
# the kind that hold repair inserts, ahead of the round's last hold repair, which then sees the
# register's lighter load. The cell and its output net are held like the inverter and its
# input net; the register's output net, which now feeds the cell, stays held too. The paths into
# the SRAM address and mask pins have 10 ns of setup slack or more at ss, of which the cell takes
# about 1.3 ns.
proc sram_pin_hold {margin} {
    global block db_handle eco_report
    set master [$db_handle findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    set added 0
    foreach inverter [$block getInsts] {
        if {![$inverter isDoNotTouch] || ![regexp {__clkinv_(8|16)$} [[$inverter getMaster] getName]]} continue
        set sram_pin ""
        foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set sram_pin [$iterm getName /]
            }
        }
        if {$sram_pin eq ""} {
            error "pin inverter [$inverter getName] drives no SRAM pin"
        }
        set slack 1e30
        foreach corner {ss ff} {
            set path [lindex [find_timing_paths -to [get_pins $sram_pin] -path_delay min -corner $corner] 0]
            if {$path ne ""} {
                set slack [expr {min($slack, [get_property $path slack])}]
            }
        }
        if {$slack >= $margin} continue
        set feed [[$inverter findITerm A] getNet]
        set register [$feed getFirstOutput]
        if {$register eq "NULL"} {
            error "pin inverter [$inverter getName] has no driver"
        }
        # odb refuses to change the pins of a dont_touch cell or net, so both are released while the
        # cell goes in.
        $inverter setDoNotTouch 0
        $feed setDoNotTouch 0
        set cell [odb::dbInst_create $block $master [$inverter getName]_hold]
        set net [odb::dbNet_create $block [$inverter getName]_hold_net]
        [$inverter findITerm A] disconnect
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        [$inverter findITerm A] connect $net
        $cell setLocation {*}[[$register getInst] getLocation]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
        $feed setDoNotTouch 1
        $inverter setDoNotTouch 1
        incr added
        puts $eco_report "SRAM pin hold: [$cell getName] between [[$register getInst] getName] and [$inverter getName], for $sram_pin at [format %.4f $slack] ns"
    }
    puts $eco_report "SRAM pin hold: $added delay cells added"
    puts $eco_report [slack_line "after the SRAM pin hold cells"]
}

# SHIFT PATH TRUNKS
# In shift the resets reach the flops straight from their ports under the SDC's 10 ns bound. The
# tree that placement and the repairs build for them is a chain of buffers that each drive a branch
# and pass the signal on, some of them placed out at a side branch, so that the chain runs out and
# back. Its far ends include antenna diodes, which are unclocked: they meet the bound with no capture
# clock latency, while the flops' reset pins are timed by their recovery checks. For the worst shift
# path at ss, while its slack lies below the margin, the step looks for the stretch between a cell's
# output and a later buffer's input, with only buffers between them, that a new chain of buf_16 on
# the straight line would pass fastest, one stage of stage_delay ns for each spacing um. If that
# gains more than min_gain ns on the path's own arrival, the chain goes in, fed from the cell's
# output net, and takes over the later buffer's input pin. Only buffers are passed, so the chain
# carries the same signal. The old chain keeps its other loads; a buffer left without loads goes,
# and so on up the old chain. Ten chains at most are built in a round.
proc shift_trunks {margin spacing stage_delay min_gain} {
    global block dbu db_handle eco_output eco_report touched_nets
    set master [$db_handle findMaster sky130_fd_sc_hd__buf_16]
    set built 0
    set removed 0
    set old_nets {}
    for {set pass 1} {$pass <= 10} {incr pass} {
        set path_end [lindex [find_timing_paths -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1 -slack_max $margin] 0]
        if {$path_end eq ""} break
        set slack [get_property $path_end slack]
        set stages {}
        foreach point [get_property $path_end points] {
            set pin [odb_pin [get_full_name [get_property $point pin]]]
            if {$pin ne ""} {
                lappend stages [list $pin [get_property $point arrival]]
            }
        }
        set best ""
        set best_gain $min_gain
        for {set i 0} {$i < [llength $stages]} {incr i} {
            lassign [lindex $stages $i] source source_arrival
            if {![$source isOutputSignal] || [[$source getNet] isDoNotTouch]} continue
            lassign [pin_xy $source] xs ys
            # The chain may pass buffers only, so that it carries the same signal as the path.
            for {set j [expr {$i + 1}]} {$j < [llength $stages]} {incr j} {
                lassign [lindex $stages $j] target target_arrival
                if {![$target isInputSignal]} continue
                if {![is_buffer_pin $target]} break
                if {$j < $i + 3 || [[$target getInst] isDoNotTouch] || [[$target getNet] isDoNotTouch]} continue
                lassign [pin_xy $target] xt yt
                set distance [expr {(abs($xt - $xs) + abs($yt - $ys)) / double($dbu)}]
                set count [expr {max(1, int(ceil($distance / $spacing)) - 1)}]
                set gain [expr {$target_arrival - $source_arrival - ($count + 1) * $stage_delay}]
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best [list $source $target $count $distance]
                }
            }
        }
        if {$best eq ""} break
        lassign $best source target count distance
        lassign [pin_xy $source] xs ys
        lassign [pin_xy $target] xt yt
        set old_net [$target getNet]
        set net [$source getNet]
        for {set k 1} {$k <= $count} {incr k} {
            incr built
            set buffer [odb::dbInst_create $block $master ${eco_output}_shift_trunk_$built]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block ${eco_output}_shift_trunk_net_$built]
            [$buffer findITerm X] connect $net
            set x [expr {$xs + ($xt - $xs) * $k / ($count + 1) - [$master getWidth] / 2}]
            set y [expr {$ys + ($yt - $ys) * $k / ($count + 1) - [$master getHeight] / 2}]
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
        }
        $target disconnect
        $target connect $net
        puts $eco_report "shift trunk: $count buffers from [$source getName /] to [$target getName /] over [format %.0f $distance] um, path slack [format %.3f $slack] ns, estimated gain [format %.2f $best_gain] ns"
        # A buffer that the new chain leaves without loads goes, with the antenna diodes on its
        # output net, which the reroute and the antenna repair after it replace where needed, and so
        # on up the old chain.
        while {[llength [$old_net getBTerms]] == 0} {
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![is_buffer_pin $driver] || [$inst isDoNotTouch]} break
            set diodes {}
            set loads 0
            foreach iterm [$old_net getITerms] {
                if {[regexp {__diode_2$} [[[$iterm getInst] getMaster] getName]]} {
                    lappend diodes [$iterm getInst]
                } elseif {$iterm ne $driver} {
                    incr loads
                }
            }
            if {$loads} break
            set input_net [[$inst findITerm A] getNet]
            foreach diode $diodes {
                puts $eco_report "  removed [$diode getName], a diode on [$old_net getName]"
                odb::dbInst_destroy $diode
            }
            puts $eco_report "  removed [$inst getName], left without loads"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
            incr removed
            set old_net $input_net
        }
        lappend old_nets [$old_net getName]
    }
    # The old nets' wires still reach the pins that they lost, so those that are left are routed again.
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend touched_nets $net
        }
    }
    puts $eco_report "shift trunks: $built buffers added, $removed removed"
}
# The odb pin of a timing pin's name, or "" for a port.
proc odb_pin {name} {
    global block
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term]} {
        return ""
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return ""
    }
    set pin [$inst findITerm $term]
    if {$pin eq "NULL"} {
        return ""
    }
    return $pin
}
proc is_buffer_pin {pin} {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]
}
proc pin_xy {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TAKING A CELL OUT
# A buffer or delay cell that a judging round takes out leaves its two nets joined: the pins of one
# move onto the other. The net that keeps its name is the one with a port, if either has one (a
# cell before an output port). It keeps what the timer holds of its extracted parasitics until the
# reroute, so the timing of the joined net in the session is an estimate; the next judging round
# reads the rerouted layout. Returns the kept net's name and the number of pins moved.
proc take_out_cell {inst} {
    global block touched_nets
    set name [$inst getName]
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "cell $name ([[$inst getMaster] getName]) has no A or X pin"
    }
    set in_net [$input getNet]
    set out_net [$output getNet]
    set keep $in_net
    set drop $out_net
    if {[llength [$out_net getBTerms]]} {
        if {[llength [$in_net getBTerms]]} {
            error "cell $name lies between two ports"
        }
        set keep $out_net
        set drop $in_net
    }
    odb::dbInst_destroy $inst
    set pins {}
    foreach iterm [$drop getITerms] {
        lappend pins $iterm
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $keep
    }
    odb::dbNet_destroy $drop
    lappend touched_nets $keep
    return [list [$keep getName] [llength $pins]]
}

# PLACEMENT BEFORE THE ECO
remove_fillers
set before {}
set before_orient {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set before_orient [$inst getName] [$inst getOrient]
}
set touched_nets {}

# The clock nets above the leaves keep their double-width rule through the round. Left with their
# wires, some of them were ripped up by the second round's detailed route next to its new wires and
# left open (DRT-0206, pins not visited), with the rule on, off or their wires fixed alike. Their
# wires are therefore removed below, and they are routed afresh with the rule in every round.
set ruled_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled_nets $net
    }
}
global_route -start_incremental

# The timing rounds repair timing and slew in both modes. The drive round (ECO_MODE drive) mends only
# the long wires and clock pins that the earlier rounds left. The judging rounds (ECO_MODE judge)
# mend the long wires that the rounds before them left and take out the antenna buffers that the
# wires no longer need and the hold cells on port paths that hold no longer needs, judged on the
# layout that the round starts from; a judging round that changes nothing writes that layout
# unchanged.
if {$eco_mode eq "timing"} {
    # FUNCTIONAL REPAIR
    # The margins leave room for the difference between the resizer's estimate and the extracted wires.
    set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
    set_dont_use $delay_cells
    repair_design -slew_margin 20 -cap_margin 20

    # PARASITICS FOR THE LATER REPAIRS
    # The first repair runs on the extracted values alone, so that a net whose driver it only resizes
    # keeps its extracted wire and is repaired until that meets the limits; the resizer warns that
    # nothing is estimated (EST-0027), and takes each net that it adds for one without wire. For the
    # repairs after it, the placement estimate goes in under the extracted values: the routed nets are
    # then timed as extracted, and each net that the ECO adds gets an estimate from its pins. Without
    # it, an earlier run left a hold cell and a repair buffer driving over 500 um, and the reset tree's
    # new buffers short of their shift bound. A net that the first repair changed takes its extracted
    # wire again, as it was before the change, until the reroute.
    # The estimate is scaled to the extracted layout first: on the nets whose pins span more than 200 um,
    # the median ratio of extracted to estimated wire capacitance (1.4 on an earlier run) multiplies the
    # resistance and capacitance per micron of both wire estimates.
    estimate_parasitics -placement
    set ss_scene [sta::find_scene ss]
    set estimated {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] <= 200 * $dbu} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL"} continue
        dict set estimated [$net getName] [$sta_net wire_capacitance $ss_scene max]
    }
    read_extracted
    set ratios {}
    dict for {name estimate} $estimated {
        set extracted [[sta::find_net $name] wire_capacitance $ss_scene max]
        if {$estimate > 0 && $extracted > 0} {
            lappend ratios [expr {$extracted / $estimate}]
        }
    }
    if {[llength $ratios] < 100} {
        error "only [llength $ratios] long nets to scale the wire estimate by"
    }
    set wire_scale [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
    foreach {kind layer} {-signal met2 -clock met3} {
        # The layer's values per metre, as set_layer_rc left them, in the units of set_wire_rc per micron.
        lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $layer]] ohms farads
        set_wire_rc $kind -resistance [expr {$wire_scale * [sta::resistance_sta_ui [expr {$ohms * 1e-6}]]}] \
            -capacitance [expr {$wire_scale * [sta::capacitance_sta_ui [expr {$farads * 1e-6}]]}]
    }
    estimate_parasitics -placement
    read_extracted
    puts $eco_report "wire estimate scaled by [format %.2f $wire_scale], the median over [llength $ratios] nets longer than 200 um"
    puts $eco_report [slack_line "with the estimate under the extracted values"]

    # FUNCTIONAL TIMING
    repair_timing -setup -setup_margin 0.05
    unset_dont_use $delay_cells
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.03
    puts $eco_report [slack_line "func with scan_en free, after repair"]

    # SHIFT REPAIR
    # The resets reach every flop straight from their ports in shift, through a long tree that the
    # diodes of the antenna repair slow further. The slow stretches of the tree get straight chains
    # of buffers first, with the estimate of a chain stage taken from the extracted reset tree at ss
    # (a buf_16 that drives 500 um of wire takes about 0.35 ns), and setup is then repaired with a
    # margin.
    read_shift_constraints
    shift_trunks 1.2 500 0.35 0.3
    puts $eco_report [slack_line "shift after the trunks"]
    set_dont_use $delay_cells
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 1.2
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.05

    # SLEW AFTER HOLD REPAIR
    # Hold repair can leave a weak delay cell driving a long extracted wire, so slew and capacitance
    # are repaired once more on the extracted layout, and hold again after that.
    set_dont_use $delay_cells
    repair_design -slew_margin 20 -cap_margin 20
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.05
    puts $eco_report [slack_line "shift after repair"]

    # FUNCTIONAL HOLD AFTER THE SHIFT EDITS
    read_mode_constraints constraints/func.sdc
    sram_pin_hold 0.05
    repair_timing -hold -hold_margin 0.05
    set_dont_use $delay_cells
    repair_design -slew_margin 20 -cap_margin 20
    unset_dont_use $delay_cells
    set slew_pins [sta::max_slew_violation_count]
    set cap_pins [sta::max_capacitance_violation_count]
    puts $eco_report "func after the last slew repair: $slew_pins slew and $cap_pins capacitance violations"
    puts $eco_report [slack_line "func after the shift edits"]
} elseif {$eco_mode eq "drive"} {
    source flow/eco_drive.tcl
} else {
    set taken_out 0
    source flow/eco_long_wires.tcl
    if {$drives} {
        repair_hold_after_buffers
    }
    source flow/eco_antenna_buffers.tcl
    source flow/eco_port_hold.tcl
    if {!$taken_out && !$drives} {
        puts $eco_report "judging round: no cell taken out and no long wire mended, $eco_input written unchanged as $eco_output"
        close $eco_report
        puts [exec cat $flow_dir/$eco_output.rpt]
        file copy -force $flow_dir/$eco_input.odb $flow_dir/$eco_output.odb
        file copy -force $flow_dir/$eco_input.v $flow_dir/$eco_output.v
        exit
    }
    puts $eco_report "judging round: $taken_out cells taken out, $drives long wires mended"
}

# LEGALIZE THE CHANGES
# Unchanged cells are locked, so that detailed placement moves only what the ECO added, resized or
# moved. Fixed cells, the macros and spare cells among them, stay as they are. The placer keeps a
# tie cell's padding only for the cells that it places, so a changed cell keeps one site from its
# neighbours itself: the first round of release 2.0 stopped on a tie cell abutted by one (DPL-0033).
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
    if {$changed} {
        lappend moved $inst
    }
    if {$changed} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set padded $moved
foreach inst $moved {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts $eco_report "ECO: [llength $moved] cells added, resized or moved"
foreach inst $moved {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set place "at [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]"
    if {![dict exists $before $name]} {
        puts $eco_report "  added $name [[$inst getMaster] getName] $place"
    } else {
        lassign [dict get $before $name] location master
        if {$master ne [[$inst getMaster] getName]} {
            puts $eco_report "  resized $name $master to [[$inst getMaster] getName] $place"
        } else {
            puts $eco_report "  moved $name $place"
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        puts $eco_report "  removed $name [lindex [dict get $before $name] 1]"
    }
}

# REROUTE
# The wires of every net on a changed cell or with changed pins are removed, so that the router builds them afresh.
foreach inst $moved {
    foreach pin [$inst getITerms] {
        lappend touched_nets [$pin getNet]
    }
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts $eco_report "ECO: wires of $rerouted nets removed"
foreach net $ruled_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $eco_report "ECO: wires of [llength $ruled_nets] clock nets with the double-width rule removed"
global_route -end_incremental
set_routing_layers -signal met1-met4 -clock met3-met4
eco_detailed_route

# ANTENNAS
# As in the route stage, the dont_touch nets are released while diodes go in. Unchanged cells are
# locked again so that only the diodes are legalized.
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [check_antennas -report_file $flow_dir/${eco_output}_antenna_$round.rpt]
    puts $eco_report "antennas before repair round $round: $antenna_nets nets"
    if {!$antenna_nets} break
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
    # The antenna repair legalizes its diodes itself, so every cell is locked while it runs (an
    # earlier run moved four start cells by up to 3 um there).
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            lappend diodes $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $diodes {
        dpl::set_padding_inst $inst 1 1
        lappend padded $inst
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    eco_detailed_route
}
set antenna_nets [check_antennas -report_file $flow_dir/${eco_output}_antenna.rpt]
puts $eco_report "antennas after the ECO: $antenna_nets nets"

# FILL AND SUPPLIES
# The changed cells' own padding served their legalization only, and fill may take those sites.
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
# Only plain fill goes back in, because decaps placed after routing can break spacing to its wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies

# PLACEMENT CHECK
# The first rounds of release 2.0 stopped on one tie cell whose padding the check found taken
# (DPL-0011), after the ECO had placed every changed cell one site from its neighbours; the cause was
# not found. The padding guards against the npc.2 rule, which sign-off's DRC judges on the GDS, so a
# padding miss is reported here and the check runs again without the tie padding, which must pass.
if {[catch {check_placement -verbose} message]} {
    puts $eco_report "placement check: $message; checked again without the tie cells' padding, which sign-off's DRC covers"
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
}
close $eco_report
puts [exec cat $flow_dir/$eco_output.rpt]

save_checkpoint $eco_output
