# PORT HOLD CELLS THAT HOLD NO LONGER NEEDS, sourced by flow/eco.tcl in the judging rounds
# (ECO_MODE judge) after flow/eco_antenna_buffers.tcl, in its session and with its variables:
# block, eco_report, taken_out.
# The tree stage and the global route repair hold on estimates with margins of 0.08 and 0.1 ns, so
# a delay cell that they put on a port path can be more than the extracted layout needs. The rule is
# that of flow/port_hold_report.tcl, on the round's timing (the layout that it starts from,
# extracted with sign-off's rules, functional mode, ff): a hold cell on a port path is not needed
# when the worst hold slack through it, over every path and not only the port's, less the cell's own
# delay on the port path, reaches the 0.05 ns that the rounds repair hold to. The cells are judged
# one at a time, each on the timing that the cells taken out before it leave, and a cell that is not
# needed comes out (take_out_cell). The judging rounds follow the drive round, which moves clock
# cells and with them the clock arrival at port registers, and repeat until one takes nothing out,
# so that the report reads the layout that the last judgement saw.
set port_hold_margin 0.05

proc port_hold_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$} $master]} {
        return 1
    }
    return [expr {[regexp {^hold} [$inst getName]] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $master]}]
}

# The hold cells on the paths of each port, with the worst path slack through each and its delay
# there: a dict of cell name to {slack delay output_pin port}.
proc port_hold_cells {clock_ports} {
    set port_cells {}
    foreach direction {input output} {
        foreach port [lsort -dictionary [lmap object [get_ports -filter "direction == $direction" *] {get_full_name $object}]] {
            if {$port in $clock_ports} continue
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set ends [find_timing_paths $side [get_ports $port] -path_delay min -corner ff -group_path_count 100000 \
                -endpoint_path_count 4 -unique_paths_to_endpoint]
            foreach end $ends {
                set slack [get_property $end slack]
                set previous ""
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    set arrival [get_property $point arrival]
                    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                        set inst [[sta::sta_to_db_pin $pin] getInst]
                        if {[port_hold_cell $inst] && $previous ne ""} {
                            set name [$inst getName]
                            set delay [expr {$arrival - $previous}]
                            if {![dict exists $port_cells $name] || $slack < [lindex [dict get $port_cells $name] 0]} {
                                dict set port_cells $name [list $slack $delay [get_full_name $pin] $port]
                            }
                        }
                    }
                    set previous $arrival
                }
            }
        }
    }
    return $port_cells
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_cells [port_hold_cells $clock_ports]
puts $eco_report "port hold cells: [dict size $port_cells] on port paths"
set removed 0
set cells_now $port_cells
set stale 0
foreach name [lsort -dictionary [dict keys $port_cells]] {
    # After a cell is taken out, the paths are found again on the timing that it leaves.
    if {$stale} {
        set cells_now [port_hold_cells $clock_ports]
        set stale 0
    }
    if {![dict exists $cells_now $name]} continue
    lassign [dict get $cells_now $name] slack delay pin port
    set through [get_property [get_pins $pin] slack_min]
    set margin [expr {min($slack, $through) - $delay}]
    if {$margin < $port_hold_margin} continue
    lassign [take_out_cell [$block findInst $name]] keep moved
    set stale 1
    incr removed
    incr taken_out
    puts $eco_report [format "  removed %s on %s: %.3f ns of hold slack at ff without it, %d pins moved onto %s" \
        $name $port $margin $moved $keep]
}
puts $eco_report "port hold cells: $removed not needed at ff, taken out"
puts $eco_report [slack_line "after the port hold cells"]
