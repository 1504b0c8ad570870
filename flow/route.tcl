source flow/setup.tcl
load_checkpoint global_route
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# DETAILED ROUTE
# The guides and the SRAM gate areas come with the database.
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $flow_dir/route_first_pass.odb

# ANTENNAS
# Diodes need free sites, so the fill comes out for the repair and goes back before the router
# runs again. The nets into the SRAM pin inverters are released as in the global route stage.
set antenna_nets [check_antennas -report_file $flow_dir/route_antenna_first_pass.rpt]
if {$antenna_nets > 0} {
    remove_fillers
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    detailed_placement
    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $flow_dir/route_antenna.rpt]

# REPORT
set markers 0
if {[file exists $flow_dir/route_drc.rpt]} {
    set handle [open $flow_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set clock_rule_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr clock_rule_nets
    }
}
set report [open $flow_dir/route.rpt w]
puts $report "drc_markers $markers"
puts $report "antenna_nets $antenna_nets"
puts $report "clock_rule_nets $clock_rule_nets"
close $report
puts [exec cat $flow_dir/route.rpt]

connect_supplies
check_placement -verbose
save_checkpoint route
