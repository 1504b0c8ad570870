source flow/setup.tcl
load_checkpoint macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# PIN ORDER
# Each line of the file names an edge and a pin. Pins run south to north on the west edge and
# west to east on the north edge.
set order {west {} north {}}
set handle [open flow/pin_order.txt]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || [lindex $line 0] ni {west north}} {
        error "pin_order.txt: cannot read '$line'"
    }
    dict lappend order [lindex $line 0] [lindex $line 1]
}
close $handle
set listed [concat [dict get $order west] [dict get $order north]]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach port $ports {
    if {[llength [lsearch -all -exact $listed $port]] != 1} {
        error "pin_order.txt lists $port [llength [lsearch -all -exact $listed $port]] times"
    }
}
foreach pin $listed {
    if {$pin ni $ports} {
        error "pin_order.txt names $pin, which the netlist does not have"
    }
}

# WEST EDGE
# rx_* take the southern half next to the ingress and sb_* the northern half next to the output,
# each spread evenly on met3 tracks.
proc spread {pins from to pitch offset} {
    set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
    set places {}
    foreach pin $pins {
        lappend places $pin [expr {$offset + $pitch * round(($from - $offset) / $pitch)}]
        set from [expr {$from + $step}]
    }
    return $places
}
set west [dict get $order west]
set samples [lsearch -all -inline -glob $west rx_*]
set soft_bits [lsearch -all -inline -glob $west sb_*]
if {[llength $samples] + [llength $soft_bits] != [llength $west] || [lsearch -glob $west rx_*] != 0 || [lsearch -glob $west sb_*] != [llength $samples]} {
    error "west edge must hold rx_* pins first, then sb_* pins"
}
set middle [expr {$die_height / 2}]
set edge_gap 20.0
foreach {pin y} [spread $samples [expr {$core_y + $edge_gap}] [expr {$middle - $edge_gap}] 0.68 0.34] {
    place_pin -pin_name $pin -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
}
foreach {pin y} [spread $soft_bits [expr {$middle + $edge_gap}] [expr {$core_top - $edge_gap}] 0.68 0.34] {
    place_pin -pin_name $pin -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
}

# NORTH EDGE
# Test, register port, resets and clocks take the west half on met2, with the clocks at its east end,
# nearest the trellis band.
foreach {pin x} [spread [dict get $order north] [expr {$core_x + $edge_gap}] [expr {$die_width / 2}] 0.46 0.23] {
    place_pin -pin_name $pin -layer met2 -location [list $x $die_height] -pin_size {0.14 1.0} -force_to_die_boundary
}

save_checkpoint pins
