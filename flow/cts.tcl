source flow/setup.tcl
load_checkpoint place
set block [ord::get_db_block]
read_constraints constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Delay cells stay back for hold repair, as at placement.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
set_dont_use $delay_cells

# CLOCK TREES
# The H-tree is rooted at the centroid of the sinks, which lies in the trellis band, so the trunk
# runs from the north pins down to it before it branches. The SRAM clock pins join the same trees.
# Non-default rules are left off, because repair after the tree stops on them (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets

# TRUNK POSITION
set dbu [$block getDbUnitsPerMicron]
foreach port {clk pclk} {
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$pin getInst]
        lassign [$inst getLocation] x y
        puts "TRUNK: $port drives [$inst getName] ([[$inst getMaster] getName]) at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
    }
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
detailed_placement
estimate_parasitics -placement

# TIMING BEFORE REPAIR
puts "after tree: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"
report_clock_skew

# SETUP REPAIR
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# HOLD REPAIR
# scan_en is lifted from case analysis here, so that the shift paths, which sign-off times in
# the shift mode, get hold repair too. Setup is not repaired that way, because the functional
# budgets on scan_en make no sense against a 12.82 ns clock.
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
detailed_placement
check_placement -verbose
optimize_mirroring

# REPORTS
estimate_parasitics -placement
set report [open $flow_dir/cts_timing.rpt w]
puts $report "wns_ss [format %.3f [sta::worst_slack -corner ss -max]]"
puts $report "tns_ss [format %.3f [sta::total_negative_slack -corner ss -max]]"
puts $report "whs_ff [format %.3f [sta::worst_slack -corner ff -min]]"
puts $report "ths_ff [format %.3f [sta::total_negative_slack -corner ff -min]]"
close $report
report_clock_skew >> $flow_dir/cts_timing.rpt
report_clock_min_period >> $flow_dir/cts_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded >> $flow_dir/cts_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded >> $flow_dir/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/cts_timing.rpt
puts [exec head -4 $flow_dir/cts_timing.rpt]

connect_supplies
save_checkpoint cts
