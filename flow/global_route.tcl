source flow/setup.tcl
load_checkpoint cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ANTENNA MODELS
# The database holds the kit's SRAM LEF, which has no antenna values. Each input pin takes the gate
# area of the run-time copy, which sign-off reads too, so that antenna repair protects the nets into it.
foreach lef [glob $flow_dir/sram/*.lef] {
    set master [[ord::get_db] findMaster [file rootname [file tail $lef]]]
    set handle [open $lef]
    set pin ""
    set annotated 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            [[$master findMTerm $pin] createDefaultAntennaModel] addGateAreaEntry $area
            incr annotated
        }
    }
    close $handle
    puts "[$master getName]: gate area on $annotated pins"
}

# The kit's LEF gives the diode's pin a gate area equal to its diffusion, which the checker adds to
# the real gates' area and so divides the ratio by. The diode has no gate, so the pin gets an empty
# model and keeps only its diffusion.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE_ANTENNACELL"} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm hasDefaultAntennaModel]} {
                $mterm createDefaultAntennaModel
                puts "[$master getName]/[$mterm getName]: gate area removed"
            }
        }
    }
}

# CLOCK BUFFERS WITHOUT LOADS
# A leaf whose registers all moved to copies at the tree stage's trial route is left driving nothing
# but the builder's dummy loads, and the detailed router stops on its output pin (DRT-0222). Such a
# buffer goes, with its dummy loads, until none is left.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set dummies {}
        set live 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set load_output ""
            foreach pin [$load getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set load_output [$pin getNet]
                }
            }
            if {[[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL" || $load_output ne ""} {
                set live 1
            } else {
                lappend dummies $load
            }
        }
        if {!$live && ![llength [$output getBTerms]]} {
            lappend idle [list $inst $output $dummies]
        }
    }
    if {![llength $idle]} break
    foreach entry $idle {
        lassign $entry inst output dummies
        foreach dummy $dummies {
            odb::dbInst_destroy $dummy
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "clock buffers without loads removed: $removed"

# GLOBAL ROUTE
routing_setup
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/global_route_congestion.rpt -verbose

# Repair next to clock nets that carry the double-width rule has stopped with GRT-0183, so the rule
# is taken off for the antenna buffers and the repair and put back once their incremental routes are
# done. The clock nets are not touched by either and keep their routes.
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "clock rule on [llength $ruled_nets] nets, off for the repair"

# ANTENNA BUFFERS
# A diode's diffusion raises a layer's side-area limit by only about 170, so a long wire into a small
# gate that no driver joins below that layer would need dozens of diodes (55 on one scan input of an
# earlier layout). The repair's jumpers climb two layers, which met3 and met4 cannot under the met4
# signal ceiling. Where a gate on those layers would still be over the limit at the repair's margin
# with the 11 diodes that one repair iteration gives it at most, a buffer goes in at the pin and
# takes the wire onto its larger gate: the smallest of buf_6 to buf_16 that leaves the wire within
# what 11 diodes cover, taking the gate's own area for the wire's. A held buffer stops repair_design
# (RSZ-3006), so the buffers are left free and any that the timing repairs size down get their own
# size back after them. The ECO's judging rounds take out the buffers that the routed wires, split
# by later edits, no longer need (flow/eco_antenna_buffers.tcl).
source flow/antenna_rules.tcl
check_antennas -report_file $flow_dir/global_route_antenna_first.rpt
set handle [open $flow_dir/global_route_antenna_first.rpt]
set gates {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} continue
    if {[regexp {^\s*Partial area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {![regexp {^\s*Required ratio:\s+([0-9.]+) \(Side area\) \(VIOLATED\)} $line -> limit]} continue
    set limit_with_diodes [diode_repair_limit $layer $limit]
    if {$ratio <= $limit_with_diodes} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "antenna report names $pin, which is not in the layout"
    }
    set net [$iterm getNet]
    if {$layer ni {met3 met4}} continue
    if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        puts "antenna buffer: none for $pin on [$net getName], a held or clock pin"
        continue
    }
    set gate_area [lef_gate_area [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    set side_area [expr {$ratio * $gate_area}]
    foreach buffer {sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} {
        set buffer_area [lef_gate_area $buffer A]
        if {$side_area / $buffer_area <= $limit_with_diodes} break
    }
    dict set gates $pin [list $buffer $layer $ratio $limit]
}
close $handle
global_route -start_incremental
set buffered 0
set antenna_buffers {}
dict for {pin figures} $gates {
    lassign $figures buffer_name layer ratio limit
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    incr buffered
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] antenna_buffer_$buffered]
    set output [odb::dbNet_create $block antenna_buffer_net_$buffered]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    dict set antenna_buffers [$buffer getName] $buffer_name
    puts "antenna buffer: [$buffer getName] $buffer_name for $pin on [$net getName], side-area ratio $ratio on $layer against $limit"
}
puts "antenna buffers: $buffered"
detailed_placement
global_route -end_incremental

# TIMING AT GLOBAL ROUTE
# The SDC is read again on the routed estimate, because its port budgets count from the register
# at the clock's mean arrival, which it picks when it is read.
estimate_parasitics -global_routing
read_constraints constraints/func.sdc
puts "global route: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"

# REPAIR
# The same repairs as after the tree, now on routed estimates. The setup margin is wider than
# after the tree, because the diodes that follow slow the nets that they load. The hold repair
# leaves scan_en free for the shift paths.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
global_route -start_incremental
set_dont_use $delay_cells
repair_design
repair_timing -setup -setup_margin 0.4 -repair_tns 100
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
dict for {name master} $antenna_buffers {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
        puts "antenna buffer: $name removed by the timing repair"
    } elseif {[lef_gate_area [[$buffer getMaster] getName] A] < [lef_gate_area $master A]} {
        puts "antenna buffer: $name sized back from [[$buffer getMaster] getName] to $master"
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion_repair.rpt
foreach entry $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}

# ANTENNAS
# The nets into the SRAM pin inverters are dont_touch, which would stop the diode insertion
# (ODB-0373), so they are released for the repair and held again after it. Timing is not
# repaired again here, because repair_design stops on the parasitics that the diode insertion
# leaves (EST-0104).
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
foreach net $held_nets {
    $net setDoNotTouch 1
}

# FILL
# Fill and decap go in before detailed routing, because decaps placed after it can break spacing
# to wires that already run over the gaps.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -global_routing
set report [open $flow_dir/global_route_timing.rpt w]
puts $report "wns_ss [format %.3f [sta::worst_slack -corner ss -max]]"
puts $report "tns_ss [format %.3f [sta::total_negative_slack -corner ss -max]]"
puts $report "whs_ff [format %.3f [sta::worst_slack -corner ff -min]]"
puts $report "ths_ff [format %.3f [sta::total_negative_slack -corner ff -min]]"
close $report
report_checks -path_delay max -corner ss -group_path_count 5 >> $flow_dir/global_route_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 >> $flow_dir/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/global_route_timing.rpt
puts [exec head -4 $flow_dir/global_route_timing.rpt]

save_checkpoint global_route
