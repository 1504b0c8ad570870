# ANTENNA RULES OF THE DIODE REPAIR, sourced by flow/global_route.tcl, which puts antenna buffers in,
# and by flow/eco_antenna_buffers.tcl, which takes out those that the wires no longer need. Both
# judge a gate by one rule: a side-area ratio on a metal layer is beyond the diode repair when the 11
# diodes that one repair iteration gives a pin at most would not bring it within the repair's margin
# of 30% (repair_antennas -ratio_margin 30). A diode's diffusion raises a layer's side-area limit by
# only about 170 on met1 to met4 (the technology LEF's PWL tables).
set handle [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set technology [read $handle]
close $handle
set handle [open $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
set cells [read $handle]
close $handle
foreach lef [glob $flow_dir/sram/*.lef] {
    set handle [open $lef]
    append cells [read $handle]
    close $handle
}
if {![regexp {\nMACRO sky130_fd_sc_hd__diode_2\n.*?ANTENNADIFFAREA\s+([0-9.]+) ;} $cells -> diode_area]} {
    error "no diffusion area for sky130_fd_sc_hd__diode_2 in the kit's LEF"
}

# The limit of a PWL table at a diffusion area, and the diffusion area at which a table gives a limit.
proc side_ratio_limit {table diffusion} {
    set points [regexp -all -inline {[0-9.]+} $table]
    lassign $points x0 y0
    set slope 0
    foreach {x y} [lrange $points 2 end] {
        set slope [expr {($y - $y0) / ($x - $x0)}]
        if {$diffusion < $x} break
        lassign [list $x $y] x0 y0
    }
    return [expr {$y0 + ($diffusion - $x0) * $slope}]
}
proc side_ratio_diffusion {table limit} {
    set points [regexp -all -inline {[0-9.]+} $table]
    lassign $points x0 y0
    if {$limit <= $y0} {
        return 0
    }
    set slope 1
    foreach {x y} [lrange $points 2 end] {
        if {$y > $y0} {
            set slope [expr {($x - $x0) / ($y - $y0)}]
            if {$limit <= $y} break
        }
        lassign [list $x $y] x0 y0
    }
    return [expr {$x0 + ($limit - $y0) * $slope}]
}
# The highest side-area ratio on a layer that the repair covers, for a gate whose limit there is
# now limit (read from check_antennas, which takes in the diffusion already joined).
proc diode_repair_limit {layer limit} {
    global technology diode_area
    if {![regexp "\nLAYER $layer\n\[^\n\]*\n(.*?)\nEND $layer\n" $technology -> body]
            || ![regexp {ANTENNADIFFSIDEAREARATIO PWL ([^;]*);} $body -> table]} {
        error "no side-area ratio table for $layer in the technology LEF"
    }
    return [expr {0.7 * [side_ratio_limit $table [expr {[side_ratio_diffusion $table $limit] + 11 * $diode_area}]]}]
}
# The gate area of a pin in the kit's cell LEF or the flow's SRAM LEF copies.
proc lef_gate_area {master pin} {
    global cells
    set pin_pattern [string map {[ \\[ ] \\]} $pin]
    if {![regexp "\nMACRO $master\n(.*?)\nEND\\s+$master\n" $cells -> macro]
            || ![regexp "\n *PIN $pin_pattern\n(.*?)\n *END $pin_pattern\n" $macro -> body]
            || ![regexp {ANTENNAGATEAREA\s+([0-9.]+) ;} $body -> area]} {
        error "no gate area for $master/$pin in the LEF views"
    }
    return $area
}
