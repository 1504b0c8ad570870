source flow/setup.tcl
load_checkpoint route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set eco_report [open $flow_dir/eco.rpt w]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS OF THE ROUTED DATABASE
# Extracted from route.odb in sessions of their own, with the rules that sign-off uses.
read_spef -corner ss $flow_dir/eco_parasitics/ss_100C_1v60.spef
read_spef -corner ff $flow_dir/eco_parasitics/ff_n40C_1v95.spef
puts $eco_report "routed: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"

# PLACEMENT BEFORE THE ECO
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set touched_nets {}
global_route -start_incremental

# LONG CLOCK LEAVES
# A clock buffer set far from the registers that it clocks drives a long wire with a slow edge at
# the far end. It is moved halfway towards the centre of its loads, which splits the wire between
# it and its parent. Buffers that drive only other buffers are left where the tree put them.
foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads 0
    set registers 0
    set sum_x 0
    set sum_y 0
    foreach pin [$net getITerms] {
        if {[$pin getInst] eq $inst || [$pin isOutputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        incr loads
        incr registers [[[$pin getInst] getMaster] isSequential]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {!$registers} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set offset [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$offset < 400} continue
    set parent ""
    foreach pin [[[$inst findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set parent [$pin getInst]
        }
    }
    if {$parent eq ""} continue
    lassign [$parent getLocation] parent_x parent_y
    set new_x [expr {int(($parent_x + $centre_x) / 2)}]
    set new_y [expr {int(($parent_y + $centre_y) / 2)}]
    $inst setLocation $new_x $new_y
    puts $eco_report "clock leaf [$inst getName]: $loads loads [format %.0f $offset] um from their centre, moved from [expr {$x / $dbu}] [expr {$y / $dbu}] to [expr {$new_x / $dbu}] [expr {$new_y / $dbu}]"
}

# SRAM ADDRESS AND MASK PINS
# Hold repair put a dlygate4sd3_1 between some pin inverters and their pins, and its slow edge
# reaches the pin. The delay cell is moved in front of the inverter, so the inverter drives every
# pin, and each inverter becomes a clkinv_16. The dont_touch on these cells and nets is lifted for the edit.
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set reordered 0
set upsized 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
        if {![regexp {^(addr|wmask)} [[$pin getMTerm] getName]]} continue
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL"} continue
        set driver ""
        foreach other [$pin_net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} continue
        if {[regexp {__dlygate4sd} [[$driver getMaster] getName]]} {
            set delay_cell $driver
            set inverter_net [[$delay_cell findITerm A] getNet]
            set inverter ""
            foreach other [$inverter_net getITerms] {
                if {[$other isOutputSignal]} {
                    set inverter [$other getInst]
                }
            }
            if {$inverter eq "" || ![regexp {__clkinv_} [[$inverter getMaster] getName]]} {
                error "[$macro getName]/[[$pin getMTerm] getName]: no pin inverter behind [$delay_cell getName]"
            }
            set register_net [[$inverter findITerm A] getNet]
            foreach net [list $register_net $inverter_net $pin_net] {
                $net setDoNotTouch 0
            }
            $inverter setDoNotTouch 0
            [$inverter findITerm A] disconnect
            [$inverter findITerm Y] disconnect
            [$delay_cell findITerm A] disconnect
            [$delay_cell findITerm X] disconnect
            [$delay_cell findITerm A] connect $register_net
            [$delay_cell findITerm X] connect $inverter_net
            [$inverter findITerm A] connect $inverter_net
            [$inverter findITerm Y] connect $pin_net
            foreach net [list $register_net $inverter_net $pin_net] {
                $net setDoNotTouch 1
                lappend touched_nets $net
            }
            $inverter setDoNotTouch 1
            set driver $inverter
            incr reordered
        }
        if {[regexp {__clkinv_8$} [[$driver getMaster] getName]]} {
            $driver setDoNotTouch 0
            $driver swapMaster $inverter_master
            $driver setDoNotTouch 1
            incr upsized
        }
    }
}
puts $eco_report "SRAM pins: $reordered delay cells moved in front of their inverter, $upsized inverters upsized to clkinv_16"

# SCAN ENABLE TREE
# The placement's repair chained buffers one behind another across the die. Every buffer behind
# the port buffer is removed, and the enables are regrouped on a grid, a buf_8 for each tile and a
# buf_16 for each row of tiles, before repair_design finishes the tree.
set port_buffer ""
foreach pin [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$pin isInputSignal]} {
        set port_buffer [$pin getInst]
    }
}
set enable_net [[$port_buffer findITerm X] getNet]
set chain {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![regexp {__(buf|clkbuf|dlygate4sd|clkdlybuf4s|dlymetal6s)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} continue
        if {[lsearch -exact $chain [$inst getName]] >= 0} continue
        lappend chain [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
    }
}
if {![llength $chain]} {
    error "no buffers behind [$port_buffer getName]"
}
puts $eco_report "scan_en: [llength $chain] buffers removed behind [$port_buffer getName]"
# remove_buffers merges the nets in a way that the incremental global router cannot follow
# (GRT-0703), so the loads are moved to the enable net by hand and the buffers deleted.
set chain_nets {}
foreach name $chain {
    set inst [$block findInst $name]
    lappend chain_nets [[$inst findITerm X] getNet]
}
foreach net $chain_nets {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [lsearch -exact $chain [[$pin getInst] getName]] < 0} {
            $pin disconnect
            $pin connect $enable_net
        }
    }
}
foreach name $chain {
    set inst [$block findInst $name]
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            $pin disconnect
        }
    }
    odb::dbInst_destroy $inst
}
foreach net $chain_nets {
    odb::dbNet_destroy $net
}
lappend touched_nets $enable_net

set enable_net [[$port_buffer findITerm X] getNet]
set enable_pins {}
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
foreach pin [get_pins -of_objects [get_nets [$enable_net getName]] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend enable_pins [list $pin $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
}
set grid 8
set tiles {}
foreach entry $enable_pins {
    lassign $entry pin x y
    set column [expr {min($grid - 1, int(($x - $x_min) * $grid / ($x_max - $x_min + 1)))}]
    set row [expr {min($grid - 1, int(($y - $y_min) * $grid / ($y_max - $y_min + 1)))}]
    dict lappend tiles "$row $column" $entry
}

# insert_buffer appends a number to the name that it is given, so each new buffer is found as the
# driver of one of its loads.
proc buffer_of {load} {
    foreach pin [[[sta::sta_to_db_pin $load] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "no driver on the net of [get_full_name $load]"
}

set rows {}
foreach tile [lsort -dictionary [dict keys $tiles]] {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach entry [dict get $tiles $tile] {
        lassign $entry pin x y
        lappend loads $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    set centre_x [expr {$sum_x / $count / double($dbu)}]
    set centre_y [expr {$sum_y / $count / double($dbu)}]
    set name scan_en_tile_[join $tile _]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location [list $centre_x $centre_y] \
        -buffer_name $name -net_name $name
    set buffer [buffer_of [lindex $loads 0]]
    dict lappend rows [lindex $tile 0] [list [$buffer getName] $centre_x $centre_y]
}
foreach row [dict keys $rows] {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach entry [dict get $rows $row] {
        lassign $entry name x y
        lappend loads [get_pins $name/A]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name scan_en_row_$row -net_name scan_en_row_$row
}
puts $eco_report "scan_en: [llength $enable_pins] enables on [dict size $tiles] tiles in [dict size $rows] rows"

# FUNCTIONAL REPAIR
# The margins leave room for the difference between the resizer's estimate and the extracted wires.
# repair_design warns that the parasitics are extracted (EST-0027) and works all the same.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
set_dont_use $delay_cells
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
puts $eco_report "func after repair: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"

# SHIFT REPAIR
# The shift constraints are read over the functional ones, and scan_en is left free, so that the
# enable tree is repaired and shift hold is timed against each flop's own clock.
read_constraints constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $delay_cells
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05

# SLEW AFTER HOLD REPAIR
# Nets that the ECO made have no extracted parasitics, and the resizer gives them no wire at all
# (EST-0027), so the new tree and hold cells came out too weak. Once timing repair is done, every
# net takes the placement estimate and slew and capacitance are repaired a last time.
estimate_parasitics -placement
set_dont_use $delay_cells
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $delay_cells
puts $eco_report "shift after repair: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ss [format %.3f [sta::worst_slack -corner ss -min]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"

# LEGALIZE THE CHANGES
# Unchanged cells are locked, so that detailed placement moves only what the ECO added, resized or moved.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend moved $inst
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts $eco_report "ECO: [llength $moved] cells added, resized or moved"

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
global_route -end_incremental
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# As in the route stage, the dont_touch nets are released while diodes go in. Unchanged cells are
# locked again so that only the diodes are legalized.
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [check_antennas -report_file $flow_dir/eco_antenna_$round.rpt]
    puts $eco_report "antennas before repair round $round: $antenna_nets nets"
    if {!$antenna_nets} break
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $flow_dir/eco_antenna.rpt]
puts $eco_report "antennas after the ECO: $antenna_nets nets"

# FILL AND SUPPLIES
# Only plain fill goes back in, because decaps placed after routing can break spacing to its wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
close $eco_report
puts [exec cat $flow_dir/eco.rpt]

save_checkpoint eco
