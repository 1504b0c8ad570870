source flow/setup.tcl
set corner $::env(CORNER)
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {[info exists ::env(PORT_HOLD_DB)]} {
    set database $::env(PORT_HOLD_DB)
} else {
    set database $flow_dir/final.odb
}
set report_dir build/own
file mkdir $report_dir

# LIBRARIES AND LAYOUT
read_liberty $cells_dir/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $database

# EXTRACTION
# The rules and via resistances of flow/clock_report.tcl, one corner a session.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set handle [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set technology [read $handle]
close $handle
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {[regexp "\nLAYER $name\n(.*?)\nEND $name\n" $technology -> body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
        $layer setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $report_dir/port_hold_$corner.spef
read_spef $report_dir/port_hold_$corner.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# HOLD CELLS
# Delay cells of any kind, and buffers that hold repair added (it names them hold<n>).
proc hold_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$} $master]} {
        return 1
    }
    return [expr {[regexp {^hold} [$inst getName]] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $master]}]
}

# PORT PATHS
# Up to four paths with distinct pins per register, so that a delay cell on a branch off the
# fastest path is found too. Path ends are read before the next search, which frees them.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set cells {}
set ports {}
set untimed {}
foreach direction {input output} {
    foreach port [lsort -dictionary [lmap object [get_ports -filter "direction == $direction" *] {get_full_name $object}]] {
        if {$port in $clock_ports} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $side [get_ports $port] -path_delay min -group_path_count 100000 \
            -endpoint_path_count 4 -unique_paths_to_endpoint]
        if {![llength $ends]} {
            lappend untimed $port
            continue
        }
        set worst ""
        set worst_register ""
        set found {}
        foreach end $ends {
            set slack [get_property $end slack]
            set register [expr {$direction eq "input" ? [get_full_name [get_property $end endpoint]] \
                : [get_full_name [get_property $end startpoint]]}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_register $register
            }
            set previous ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                    set inst [[sta::sta_to_db_pin $pin] getInst]
                    if {[hold_cell $inst] && $previous ne ""} {
                        set name [$inst getName]
                        set delay [expr {$arrival - $previous}]
                        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
                            dict set found $name [list $slack $delay [get_full_name $pin] [[$inst getMaster] getName]]
                        }
                    }
                }
                set previous $arrival
            }
        }
        dict set ports $port [list $direction $worst $worst_register [dict keys $found]]
        dict for {name record} $found {
            dict set cells [list $port $name] $record
        }
    }
}
if {![dict size $ports]} {
    error "no port has a timed hold path in $mode mode at $corner"
}

# NEED OF EACH CELL
# A cell is needed while the worst hold slack through it, over every path and not only the port's,
# would fall below the block's hold margin without the cell's own delay. The margin is the 0.05 ns
# that the ECO rounds repair to. Taking a cell out also leaves its output wire on the driver, so the
# delay is an estimate.
set hold_margin 0.05
set output [open $report_dir/port_hold_${mode}_$corner.txt w]
puts $output "Hold cells on port paths of $database, $mode mode, $corner, extracted"
puts $output ""
puts $output [format "%-18s %-6s %9s  %-10s  %s" port side slack_ns cells "register of the fastest path"]
dict for {port record} $ports {
    lassign $record direction slack register names
    puts $output [format "%-18s %-6s %9.3f  %-10d  %s" $port $direction $slack [llength $names] $register]
}
puts $output ""
puts $output [format "%-18s %-30s %-28s %9s %9s %9s %9s  %s" port cell master path_ns cell_ns delay_ns margin_ns verdict]
set unneeded 0
dict for {key record} $cells {
    lassign $key port cell
    lassign $record slack delay pin master
    set through [get_property [get_pins $pin] slack_min]
    set margin [expr {min($slack, $through) - $delay}]
    set verdict needed
    if {$margin >= $hold_margin} {
        set verdict "NOT NEEDED"
        incr unneeded
    }
    puts $output [format "%-18s %-30s %-28s %9.3f %9.3f %9.3f %9.3f  %s" $port $cell $master $slack $through $delay \
        $margin $verdict]
}
puts $output ""
puts $output "path_ns is the port path's hold slack, cell_ns the worst hold slack through the cell's output over every"
puts $output "path, delay_ns the cell's own delay on the port path and margin_ns the smaller slack less that delay."
puts $output "A cell whose margin_ns reaches the hold margin of $hold_margin ns is not needed."
puts $output "[llength $untimed] ports have no timed hold path in this mode: [join $untimed { }]"
puts $output "[dict size $ports] ports timed, [dict size $cells] hold cells on their paths, $unneeded not needed"
close $output
puts [exec cat $report_dir/port_hold_${mode}_$corner.txt]
if {$unneeded} {
    error "$unneeded hold cells on port paths are not needed for hold at $corner"
}
