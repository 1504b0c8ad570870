source flow/setup.tcl
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
} else {
    set handoff_dir build/handoff
}
if {[info exists ::env(HANDOFF_DB)]} {
    set database $::env(HANDOFF_DB)
} else {
    set database $flow_dir/final.odb
}
file mkdir $handoff_dir/work

# One corner a session, because with several loaded the fast corner takes the slow delays.
set corner $::env(CORNER)
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# LIBRARIES AND LAYOUT
# The macros ship a typical view only, which serves every corner as in sign-off.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $database

# A database without detailed routing would give views without wire parasitics.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {[$net getSigType] in {SIGNAL CLOCK} && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$database: $unrouted nets have no detailed routing"
}

# VIA RESISTANCES
# The flow's set_layer_rc is saved with the database (via4 is 0.0058 ohm there), so each cut
# layer takes the value of the kit's technology LEF again, as sign-off does.
set handle [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set technology [read $handle]
close $handle
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {[regexp "\nLAYER $name\n(.*?)\nEND $name\n" $technology -> body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
        $layer setResistance $ohms
        lappend cut_layers "$name $ohms"
    }
}
if {[llength $cut_layers] != 5} {
    error "expected mcon and via to via4 in the technology LEF, found: $cut_layers"
}

# EXTRACTION
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set spef $handoff_dir/hull_eq_$corner.spef
write_spef $spef
read_spef $spef

# FUNCTIONAL CONSTRAINTS AS DELIVERED
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# MEAN CLOCK ARRIVAL
set handle [open $handoff_dir/clock_arrival_$corner.txt w]
foreach clock {clk pclk} {
    set arrival [mean_clock_arrival $clock]
    if {$arrival == 0.0} {
        error "$clock has no propagated arrival at its registers"
    }
    puts $handle "$clock [format %.3f $arrival]"
}
close $handle

# PORT SLEWS
# The timing view is written with ideal sources at its inputs, and so its arcs leave out the
# driver. The driver's slew still counts, since the clock ports carry a long net, so every
# input keeps the slew that its SDC driver gives here.
set handle [open $handoff_dir/work/port_slew_$corner.tcl w]
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] in {VPWR VGND}} continue
    foreach edge {rise fall} {
        foreach side {max min} {
            set slew [get_property $port slew_${side}_$edge]
            puts $handle "set_input_transition -$edge -$side [format %.4f $slew] \[get_ports {[get_full_name $port]}\]"
        }
    }
}
close $handle
puts "$corner: SPEF with $rc RC, clock arrival and port slews written from $database"
puts [exec cat $handoff_dir/clock_arrival_$corner.txt]
puts [exec grep -e {get_ports {clk}} -e {get_ports {pclk}} $handoff_dir/work/port_slew_$corner.tcl]
