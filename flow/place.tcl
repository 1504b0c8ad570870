source flow/setup.tcl
load_checkpoint scan
set block [ord::get_db_block]

# CONSTRAINTS
read_constraints constraints/func.sdc

# SRAM PIN INVERTERS
# The net into each pin inverter is dont_touch too, because the resizer stops (RSZ-3006) rather than
# skip a dont_touch load. scan_replace leaves flops on such nets alone, so this waits for placement.
# The net from the inverter to its pin is held as well, so that hold repair never puts a cell there.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [regexp {__clkinv_(8|16)$} [[$inst getMaster] getName]]} {
        [[$inst findITerm A] getNet] setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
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

# SRAM READ DATA
# Each capture register is set on its read-data pin, so that the pin drives a short wire within its
# load limit, which no buffer could meet better.
set captured 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
        if {![string match dout1* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set shape [$pin getBBox]
        foreach load [[$pin getNet] getITerms] {
            if {[$load getInst] eq $macro || ![$load isInputSignal]} continue
            [$load getInst] setLocation [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMax]
            incr captured
        }
    }
}
puts "SRAM read data: $captured loads set on their pins"

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
# Delay cells are kept back for hold repair, so buffering uses plain buffers.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# buffer_ports skips inputs under case analysis.
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[$block findBTerm scan_mode] getNet] getName] \
    -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate. It is built from the floorplan: a buf_16 at the north
# pin, a buf_16 for each row of an 8 x 8 grid over the enables and a buf_8 for each tile, each set at
# the centre of what it drives. repair_design then buffers the long row and column wires.
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [[[$block findBTerm scan_en] getNet] getName] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 15}]] \
    -buffer_name scan_en_buffer -net_name scan_en_buffered
set enable_net ""
foreach pin [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$pin isInputSignal]} {
        set enable_net [[[$pin getInst] findITerm X] getNet]
    }
}
set enable_pins {}
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
foreach pin [$enable_net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [$pin getAvgXY] found x y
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
    foreach pin [[$load getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "no driver on the net of [[$load getInst] getName]"
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [lmap load $loads {pin_name $load}] \
        -location [list $centre_x $centre_y] -buffer_name $name -net_name $name
    set buffer [buffer_of [lindex $loads 0]]
    dict lappend rows [lindex $tile 0] [list $buffer $centre_x $centre_y]
}
foreach row [dict keys $rows] {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach entry [dict get $rows $row] {
        lassign $entry buffer x y
        lappend loads [pin_name [$buffer findITerm A]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name scan_en_row_$row -net_name scan_en_row_$row
}
puts "scan_en: [llength $enable_pins] enables on [dict size $tiles] tiles in [dict size $rows] rows"

# REPAIR
# The case analysis on scan_en also hides its load from repair, so the enable tree is
# repaired with it lifted, as the shift mode times it.
estimate_parasitics -placement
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
