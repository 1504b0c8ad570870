# CLOCK ROUND (ECO_MODE clock), sourced by flow/eco.tcl after the drive round.
# Sign-off holds every register clock pin to 150 ps of slew at tt. The tree stage lifts late port
# registers onto a copy of their leaf's parent, placed beside that parent; where the parent lies far
# from the registers, the copy's net, a leaf at the default rule on met1 to met4, runs the whole way
# (run 18: clk_port_late_5 drove two registers 756 um away, 160 ps at tt). This round reads the
# clock report of the drive round's layout at tt (flow/clock_report.tcl, sign-off's extraction
# rules), and moves each cell that drives a register clock pin over the bar halfway along the
# straight line from the driver of its input to the centroid of its loads, so that each of its two
# nets spans about half of that distance. Moved to the centroid itself, clk_port_late_5 lengthened
# its input net, a branch net that feeds other port registers' copies, by 264 um, and the hold
# slack at ff into those registers fell from 0.050 to 0.008 ns (run 19); halfway, the input net
# is shorter than before. The round adds and resizes nothing; the moved cell is legalized and its
# nets are routed afresh by flow/eco.tcl.
set clock_slew_file $flow_dir/${eco_output}_clock/register_clock_slew_func_tt_025C_1v80.txt
# 5 ps under sign-off's 150 ps, for the difference between this report and sign-off's timer
set clock_slew_bar 0.145
if {![file exists $clock_slew_file]} {
    error "clock round: no clock report at $clock_slew_file"
}
set handle [open $clock_slew_file]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] < 2} {
    error "clock round: $clock_slew_file lists no register clock pin"
}
set slow_drivers {}
foreach line [lrange $lines 1 end] {
    if {![regexp {^([0-9.]+) (\S+) (\S+)$} $line -> slew pin driver]} {
        error "clock round: unreadable line in $clock_slew_file: $line"
    }
    if {$slew > $clock_slew_bar && ![dict exists $slow_drivers $driver]} {
        dict set slow_drivers $driver [list $slew $pin]
    }
}
puts $eco_report "clock round: [dict size $slow_drivers] cells drive a register clock pin over [expr {1000 * $clock_slew_bar}] ps at tt"
dict for {name worst} $slow_drivers {
    lassign $worst slew pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock round: $name, the driver of $pin, is not in the layout"
    }
    set master [$inst getMaster]
    if {![string match *clkbuf* [$master getName]]} {
        error "clock round: $name drives $pin at [format %.0f [expr {1000 * $slew}]] ps and is a [$master getName], not a clock buffer"
    }
    set output_net [[$inst findITerm X] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set centroid_x [expr {$sum_x / $count}]
    set centroid_y [expr {$sum_y / $count}]
    set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$input_driver eq "NULL"} {
        error "clock round: the input net of $name has no driving cell"
    }
    set box [[$input_driver getInst] getBBox]
    set source_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set source_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {round(($source_x + $centroid_x) / 2.0 - [$master getWidth] / 2.0)}]
    set new_y [expr {round(($source_y + $centroid_y) / 2.0 - [$master getHeight] / 2.0)}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    puts $eco_report [format "  %s (%s) drives %s at %.0f ps: moved from %.2f %.2f to %.2f %.2f, halfway from its input's driver %s at %.2f %.2f to the centroid of its %d loads at %.2f %.2f" \
        $name [$master getName] $pin [expr {1000 * $slew}] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
        [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [[$input_driver getInst] getName] \
        [expr {$source_x / $dbu}] [expr {$source_y / $dbu}] $count [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}]]
}
