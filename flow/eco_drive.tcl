# The drive round of the ECO, sourced by flow/eco.tcl with ECO_MODE drive, in its session and with its
# variables: block, dbu, eco_report, eco_output.
# LONG WIRES ON THE EXTRACTED LAYOUT
# Met1 to met4, the only routing layers, do not cross an SRAM, so a net with pins on both sides
# of one is routed round it, at several times its half perimeter. The resizer's estimates take
# the straight line, so its slew repair leaves such nets, and a cell that a repair adds can end
# on the far side of a macro from its load (a hold cell, in one run). This round follows the
# repairs of the earlier rounds and mends the nets that its own extraction shows over 80% of the
# SDC's slew limit at a pin, or over a capacitance limit: a buf_8 next to the driver takes the
# loads that lie more than 100 um from the driver (all of them if none does) on the extracted
# net, and the driver keeps the near loads on a new net. The edit drops the net's parasitics, so
# its extracted wire capacitance is set on it as a load for the timing that follows in this
# session.
set handle [open constraints/func.sdc]
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $handle] -> sdc_slew_limit]} {
    error "constraints/func.sdc sets no max transition on the design"
}
close $handle
set_max_transition [expr {0.8 * $sdc_slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set_max_transition $sdc_slew_limit [current_design]
set long_nets {}
set skipped {}
foreach line [split $violations \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin_name]} {
        error "unparsed line of the slew and capacitance report: $line"
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        dict set skipped $pin_name "a port"
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "no instance $inst_name in the database"
    }
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm $term_name] getNet]
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
        dict set skipped [$net getName] "a clock, held or port-driven net"
        continue
    }
    dict set long_nets [$net getName] $net
}
set ss_scene [sta::find_scene ss]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set drives 0
dict for {name net} $long_nets {
    set wire_cap [[sta::find_net $name] wire_capacitance $ss_scene max]
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= 100 * $dbu} {
            lappend near $iterm
        } else {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        set far $near
        set near {}
    }
    set buffer [odb::dbInst_create $block $buffer_master drive_${eco_output}_[incr drives]]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    set near_net [odb::dbNet_create $block [$buffer getName]_in]
    $driver disconnect
    $driver connect $near_net
    foreach iterm $near {
        $iterm disconnect
        $iterm connect $near_net
    }
    [$buffer findITerm A] connect $near_net
    [$buffer findITerm X] connect $net
    set_load $wire_cap [sta::find_net $name]
    puts $eco_report "long wire: $name, [format %.1f [expr {$wire_cap * 1e15}]] fF of wire, [llength $far] loads on [$buffer getName], [llength $near] near the driver"
}
dict for {name reason} $skipped {
    puts $eco_report "over 80% of the slew limit, not mended: $name, $reason"
}
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts $eco_report "after the long-wire buffers: $slew_pins slew and $cap_pins capacitance violations"

# HOLD AFTER THE BUFFERS
# A driver that keeps only its near loads is faster than before, so hold is repaired in both
# modes, as in the repair rounds.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
puts $eco_report [slack_line "func with scan_en free, after the buffers"]
read_shift_constraints
repair_timing -hold -hold_margin 0.05
puts $eco_report [slack_line "shift after the buffers"]
read_constraints constraints/func.sdc
puts $eco_report [slack_line "func at the end"]
