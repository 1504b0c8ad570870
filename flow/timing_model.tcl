source flow/setup.tcl
set handoff_dir build/handoff
file mkdir $handoff_dir

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# LIBRARIES AND LAYOUT
# The macros ship a typical view only, which serves every corner as in sign-off.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
if {[info exists ::env(HANDOFF_DB)]} {
    set database $::env(HANDOFF_DB)
} else {
    set database $flow_dir/final.odb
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

# EXTRACTION
# The flow's set_layer_rc is saved with the database and changes the via resistances (via4 is
# 0.0058 ohm there), so every cut layer takes the kit's technology LEF value again before extraction.
set handle [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set technology [read $handle]
close $handle
set tech [ord::get_db_tech]
set cut_layers {}
foreach layer [$tech getLayers] {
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
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $handoff_dir/hull_eq_$corner.spef
read_spef $handoff_dir/hull_eq_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count a port's driving cell into every arc of the view, the clock
# driver too. The drivers are held back while the SDC is read and set again once the view is written.
set ::clock_tree_built 1
set port_drivers {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {
    lappend ::port_drivers $args
}
read_constraints constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell
if {![llength $port_drivers]} {
    error "constraints/func.sdc sets no driving cell"
}

# TIMING MODEL
set view $handoff_dir/hull_eq_$corner.lib
write_timing_model -library_name hull_eq_$corner -cell_name hull_eq $view

# SUPPLY PINS
# The supply ports come out as plain inputs, so they are turned into pg_pin groups with a voltage
# map, which keeps the signal pins of the view equal to the ports of the netlist.
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$view: no nominal voltage"
}
set replaced 0
foreach {supply type} {VPWR primary_power VGND primary_ground} {
    set plain "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set power "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }\n"
    incr replaced [regsub -all ***=$plain $text $power text]
}
if {$replaced != 2} {
    error "$view: expected plain VPWR and VGND pins, replaced $replaced"
}
set header "  voltage_map(VPWR, $voltage);\n  voltage_map(VGND, 0.0);\n"
regsub {(\n  nom_process[^\n]*\n)} $text "\\1$header" text
set handle [open $view w]
puts -nonewline $handle $text
close $handle

# MEAN CLOCK ARRIVAL
# Measured with the drivers of the delivered SDC, for the self-contained copy that the integrator gets.
foreach driver $port_drivers {
    set_driving_cell {*}$driver
}
set handle [open $handoff_dir/clock_arrival_$corner.txt w]
foreach clock {clk pclk} {
    set arrival [mean_clock_arrival $clock]
    if {$arrival == 0.0} {
        error "$clock has no propagated arrival at its registers"
    }
    puts $handle "$clock [format %.3f $arrival]"
}
close $handle
puts "$corner: view, SPEF and clock arrival written from $database with $rc RC"
puts [exec cat $handoff_dir/clock_arrival_$corner.txt]
