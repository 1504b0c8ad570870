source flow/setup.tcl
load_checkpoint cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM ANTENNA MODEL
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
# Repair next to clock nets that carry the double-width rule has stopped with GRT-0183, so the rule
# is taken off for the repair and put back once the incremental route is done. The clock nets are
# not touched by the repair and keep their routes.
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "clock rule on [llength $ruled_nets] nets, off for the repair"
global_route -start_incremental
set_dont_use $delay_cells
repair_design
repair_timing -setup -setup_margin 0.4 -repair_tns 100
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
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
