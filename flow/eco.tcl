source flow/setup.tcl
load_checkpoint route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SIGN-OFF PARASITICS
# Each corner takes the parasitics that sign-off extracted from the routed database. Extracting
# in this session would bend the router's patches into wires that it cannot read again (DRT-1010).
set parasitics $::env(SIGNOFF_PARASITICS)
read_spef -corner ss $parasitics/ss_100C_1v60.spef
read_spef -corner ff $parasitics/ff_n40C_1v95.spef
puts "routed: setup ss [format %.3f [sta::worst_slack -corner ss -max]] ns, hold ff [format %.3f [sta::worst_slack -corner ff -min]] ns"

# PLACEMENT BEFORE THE ECO
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The diodes and jumpers of the antenna repair left long, slow nets, which repair_design
# buffers. It warns that the parasitics are extracted (EST-0027) and works all the same.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
global_route -start_incremental
set_dont_use $delay_cells
repair_design
repair_timing -setup -setup_margin 0.05
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE THE CHANGES
# Unchanged cells are locked, so that detailed placement moves only what the repair added or resized.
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
puts "ECO: [llength $moved] cells added, resized or moved"

# REROUTE
# The wires of every net on a changed cell are removed, so that the router builds them afresh.
set rerouted 0
foreach inst $moved {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "ECO: wires of $rerouted nets removed"
global_route -end_incremental
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $flow_dir/eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $flow_dir/eco_antenna.rpt]

# FILL AND SUPPLIES
# Only plain fill goes back in, because decaps placed after routing can break spacing to its wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose

save_checkpoint eco
