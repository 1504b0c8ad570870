source flow/setup.tcl
load_checkpoint scan
set block [ord::get_db_block]

# CONSTRAINTS
read_constraints constraints/func.sdc

# SRAM PIN INVERTERS
# The net into each pin inverter is dont_touch too, because the resizer stops (RSZ-3006) rather than
# skip a dont_touch load. scan_replace leaves flops on such nets alone, so this waits for placement.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [regexp {__clkinv_(8|16)$} [[$inst getMaster] getName]]} {
        [[$inst findITerm A] getNet] setDoNotTouch 1
    }
}

# GLOBAL PLACEMENT
# The free area is sparse, so a target density of 0.5 keeps each unit together near its macros and pins.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set placement_args {-density 0.5 -pad_left 1 -pad_right 1}
if {$::env(TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# SRAM PIN REGISTERS
# Each register in front of a pin inverter is set on top of it, and detailed placement puts it
# beside it, because the dont_touch net between them can take no buffer.
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || ![regexp {__clkinv_(8|16)$} [[$inst getMaster] getName]]} continue
    foreach pin [[[$inst findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [$inst getLocation] x y
            [$pin getInst] setLocation $x $y
        }
    }
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
# Delay cells are kept back for hold repair, so buffering uses plain buffers.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# buffer_ports skips inputs under case analysis.
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
estimate_parasitics -placement
# The case analysis on scan_en also hides its load from repair, so the enable tree is
# built with it lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
check_constraints $flow_dir/place_check_setup.rpt
set report [open $flow_dir/place_timing.rpt w]
puts $report "wns_ss [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $report "tns_ss [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $report
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $flow_dir/place_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 3 >> $flow_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/place_timing.rpt

# SUPPLIES
connect_supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            puts "open supply pin [$inst getName]/[[$pin getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
}
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

# MACROS
# Each macro lies inside the core on the manufacturing grid, fixed, and clear of the others.
set boxes {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] reaches outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "macro [$inst getName] is off the 5 nm grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "macro [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

save_checkpoint place
write_def $flow_dir/place.def
