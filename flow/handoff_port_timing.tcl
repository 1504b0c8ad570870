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
set corner $::env(CORNER)
set context $::env(CONTEXT)
set sdc $handoff_dir/hull_eq_func.sdc
file mkdir $handoff_dir/work

# One corner a session, as for the views themselves.
set cell_library $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# BLOCK AS LAID OUT
if {$context eq "layout"} {
    read_liberty $cell_library
    foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    }
    read_db $database
    read_spef $handoff_dir/hull_eq_$corner.spef
    set context_sdc $sdc
    set origin "$database with [file tail $handoff_dir/hull_eq_$corner.spef]"
}

# BLOCK AS ITS TIMING VIEW
# A one-instance top carries the view under the same port names, so the delivered SDC reads
# unchanged apart from the SRAM derates, whose cells are hidden inside the view.
if {$context eq "model"} {
    set view $handoff_dir/hull_eq_$corner.lib
    read_liberty $view
    set handle [open $handoff_dir/hull_eq.v]
    set header [read $handle 20000]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $header]
    set names [lmap declaration $declarations {lindex [string map {; ""} $declaration] end}]
    if {[llength $names] < 30} {
        error "$handoff_dir/hull_eq.v: found only [llength $names] port declarations"
    }
    set wrapper $handoff_dir/work/context_$corner.v
    set handle [open $wrapper w]
    puts $handle "module hull_eq_context ([join $names {, }]);"
    foreach declaration $declarations {
        puts $handle "  [string trim $declaration]"
    }
    puts $handle "  hull_eq u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $handoff_dir/hull_eq.lef
    read_verilog $wrapper
    link_design hull_eq_context
    read_liberty $cell_library

    set handle [open $sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {sram_cells}]
    if {[llength $lines] - [llength $kept] != 3} {
        error "$sdc: expected three lines on the SRAM derates, found [expr {[llength $lines] - [llength $kept]}]"
    }
    set context_sdc $handoff_dir/work/context_$corner.sdc
    set handle [open $context_sdc w]
    puts $handle [join $kept "\n"]
    close $handle
    set origin [file tail $view]
}

# CONSTRAINTS
# In both contexts each SDC driver gives way to the slew that it produces at the port in the
# layout. The view can carry the clock port's long net only as a lumped pin capacitance, and with
# clkbuf_4 driving that the clk ports moved by 0.1 to 0.2 ns, which belongs to the chip's wiring
# to the block and not to the view.
set ::clock_tree_built 1
rename set_driving_cell held_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $context_sdc
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
source $handoff_dir/work/port_slew_$corner.tcl

# WORST SLACK AT EACH PORT
# Slack from an input and to an output, taken for each data edge at the port, so that a view
# with one edge wrong is seen even when the other edge binds.
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk VPWR VGND}} continue
    lappend ports $name [get_property $port direction]
}
set table $handoff_dir/work/ports_${context}_$corner.txt
set handle [open $table w]
puts $handle "# port side edge slack, from $origin at $corner"
set found 0
foreach {name direction} $ports {
    foreach side {max min} {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side -group_path_count 4 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side -group_path_count 4 -endpoint_path_count 1]
            }
            set slack none
            foreach path_end $paths {
                # A reset's set_max_delay also ends on the scan bypass leg of its mux, which case
                # analysis cuts off. Such a path reaches no check, and the view has no arc for it.
                if {[$path_end is_path_delay] && [$path_end target_clk] eq "NULL"} continue
                set value [expr {[$path_end slack] * 1e9}]
                if {$slack eq "none" || $value < $slack} {
                    set slack $value
                }
            }
            if {$slack ne "none"} {
                set slack [format %.4f $slack]
                incr found
            }
            puts $handle "$name $side $edge $slack"
        }
    }
}
close $handle
if {!$found} {
    error "no port of $origin has a timed path"
}
puts "$table: [expr {[llength $ports] / 2}] ports, $found timed port edges"
