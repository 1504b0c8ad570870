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

# CLOCK LEAF SLEW
# A few leaves along the macro edges drive wires round a macro that the tree stage's estimate took
# for much shorter. Each register clock pin over 0.22 ns of slew at ss on the extracted layout (about
# 0.13 ns at tt) moves to a copy of its leaf set at the centre of the slow pins. The copy hangs on the
# leaf's own input where that net drives eight cells or fewer, and behind the leaf otherwise.
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.22} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
        dict lappend slow_pins [[$driver getInst] getName] $iterm
    }
}
set copies 0
dict for {name pins} $slow_pins {
    set leaf [$block findInst $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] clk_eco_copy_[incr copies]]
    $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$copy getName]_net]
    $copy_net setSigType CLOCK
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
        set parent [[$leaf findITerm X] getNet]
    }
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $copy_net
    lappend touched_nets $parent $copy_net [[$leaf findITerm X] getNet]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $copy_net
    }
}
puts $eco_report "clock leaves: [dict size $slow_pins] with register pins over 0.22 ns at ss, $copies copies"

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
# enable tree is repaired and shift hold is timed as sign-off times it. The functional bounds between
# the two clocks are reset first, because the shift constraints time the clocks as one and a read
# adds to what is there. The resets reach every flop straight from their ports in shift, through a
# long tree that the diodes of the antenna repair slow further, so setup is repaired with a margin.
unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
read_constraints constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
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
puts $eco_report "shift after repair: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ss [format %.3f [sta::worst_slack -corner ss -min]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"

# FUNCTIONAL HOLD AFTER THE SHIFT EDITS
read_constraints constraints/func.sdc
repair_timing -hold -hold_margin 0.08
puts $eco_report "func after the shift edits: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ss [format %.3f [sta::worst_slack -corner ss -min]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"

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
