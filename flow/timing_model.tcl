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

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(CORNER)

# LIBRARIES, LAYOUT AND PARASITICS
# The macros ship a typical view only, which serves every corner as in sign-off.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $database
read_spef $handoff_dir/hull_eq_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS OR PORT DELAYS
# write_timing_model would count a port's driving cell into every arc of the view, the clock
# driver too, so the drivers give way to the slews that they produce. The port delays are set
# aside by the command anyway, and held back here so that the checks below can set their own.
set ::clock_tree_built 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command held_$command
    proc $command {args} {
        incr ::held_commands
    }
}
read_constraints constraints/func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename held_$command $command
}
if {![info exists held_commands]} {
    error "constraints/func.sdc sets no driving cell or port delay"
}
source $handoff_dir/work/port_slew_$corner.tcl

# TIMING MODEL
set view $handoff_dir/hull_eq_$corner.lib
write_timing_model -library_name hull_eq_$corner -cell_name hull_eq $view

# DERATED CHECKS
# write_timing_model sets the SDC's derates aside, and a chip's derates never reach a setup or hold
# value, so the view's checks would lack the 5% OCV that the block was closed with. Each is measured
# again with the derates in force, as the command measures it (data arrival less capture latency
# plus the check), and written over the view's value. Inputs are launched by one clock at a time
# and only that clock's endpoints count, to keep the crossing bounds out.
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {clk pclk VPWR VGND}} {
        lappend data_inputs $port
    }
}

# Paths from a port launched on clk into pclk registers, and back, have no common period.
suppress_message STA 1010
set margins {}
foreach clock {clk pclk} {
    set_input_delay 0.0 -clock $clock $data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach side {max min} {
            foreach edge {rise fall} {
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
                    if {!([$path_end is_check] || [$path_end is_path_delay]) || [$path_end target_clk] eq "NULL"} continue
                    if {[get_name [$path_end target_clk]] ne $clock} continue
                    set arrival [$path_end data_arrival_time]
                    set latency [$path_end target_clk_delay]
                    set check [$path_end margin]
                    if {$side eq "max"} {
                        set margin [expr {($arrival - $latency + $check) * 1e9}]
                    } else {
                        set margin [expr {($latency - $arrival + $check) * 1e9}]
                    }
                    set key [list $name $clock $side $edge]
                    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                        dict set margins $key $margin
                    }
                }
            }
        }
    }
}

# CLOCK-TO-OUTPUT AT THE SDC LOAD
# The command adds the output buffer's own table to the arrival at the port, less a self delay,
# and that left the tables 25 to 90 ps above the layout's arrival. Each table is moved as a whole to
# meet the layout's underived arrival at the SDC's output load, because a chip derates the view again.
set handle [open constraints/func.sdc]
if {![regexp {\nset_load ([0-9.]+) \[all_outputs\]} [read $handle] -> output_load]} {
    error "constraints/func.sdc: no set_load on all outputs"
}
close $handle
foreach kind {cell_delay net_delay} {
    set_timing_derate -early -$kind 1.0
    set_timing_derate -late -$kind 1.0
}
set outputs [get_ports -filter "direction == output" *]
set arrivals {}
foreach clock {clk pclk} {
    set_output_delay 0.0 -clock $clock $outputs
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 4 -endpoint_path_count 1] {
                if {![$path_end is_output_delay] || [get_name [$path_end target_clk]] ne $clock} continue
                set key [list $name $clock $edge]
                set arrival [expr {[$path_end data_arrival_time] * 1e9}]
                if {![dict exists $arrivals $key] || $arrival > [dict get $arrivals $key]} {
                    dict set arrivals $key $arrival
                }
            }
        }
    }
}

# Every check of the view is replaced, every clock-to-output table moved, and a check or an
# arrival that the view lacks is an error.
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set replaced {}
set moved {}
set result {}
set pin ""
set related ""
set side ""
set edge ""
set table ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set side ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
        set side [string map {setup_rising max hold_rising min rising_edge output} $type]
        if {$side ni {max min output}} {
            set side ""
        }
        set table ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set table delay
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> loads]} {
        set loads [split [string map {" " ""} $loads] ,]
    } elseif {$side in {max min} && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
        set key [list $pin $related $side $edge]
        if {![dict exists $margins $key]} {
            error "$view: no derated $side check measured for $key"
        }
        set line "$head[format %.5f [dict get $margins $key]]$tail"
        dict set replaced $key [expr {[dict get $margins $key] - $value}]
    } elseif {$side eq "output" && $table eq "delay" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        set key [list $pin $related $edge]
        if {![dict exists $arrivals $key]} {
            error "$view: no arrival measured for $key"
        }
        set values [split $values ,]
        for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $output_load} {incr index} {}
        set low [lindex $loads [expr {$index - 1}]]
        set high [lindex $loads $index]
        set fraction [expr {($output_load - $low) / ($high - $low)}]
        set at_load [expr {[lindex $values [expr {$index - 1}]] * (1 - $fraction) + [lindex $values $index] * $fraction}]
        set offset [expr {[dict get $arrivals $key] - $at_load}]
        set line "$head[join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]$tail"
        dict set moved $key $offset
    }
    lappend result $line
}
foreach {label measured written} [list checks $margins $replaced "clock-to-output arrivals" $arrivals $moved] {
    set missing [lmap key [dict keys $measured] {expr {[dict exists $written $key] ? [continue] : $key}}]
    if {[llength $missing]} {
        error "$view: lacks [llength $missing] measured $label, first [lindex $missing 0]"
    }
}
foreach {label changes} [list "checks with derates" [dict values $replaced] "clock-to-output tables" [dict values $moved]] {
    puts "$view: [llength $changes] $label, changed by [format %.3f [tcl::mathfunc::min {*}$changes]] to [format %.3f [tcl::mathfunc::max {*}$changes]] ns"
}
set text [join $result "\n"]

# LEAKAGE
# The SRAM views are typical only, so at the other corners the macros' share is an estimate.
sta::redirect_string_begin
report_power
set power [sta::redirect_string_end]
if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $power -> macro_leakage] || ![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
    error "report_power: no Macro or Total row\n$power"
}
set leakage_pw [format %.1f [expr {$leakage * 1e12}]]
set note "From [file tail $database] with extracted parasitics. Setup and hold include the block's 5% OCV, and the clock-to-output tables are underived, for the chip's own derates."
if {$corner eq "tt_025C_1v80"} {
    append note " Leakage [format %.3f [expr {$leakage * 1e3}]] mW."
} else {
    append note " Leakage [format %.3f [expr {$leakage * 1e3}]] mW is an estimate, since [format %.3f [expr {$macro_leakage * 1e3}]] mW of it is the SRAM macros' typical view."
}
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "$view: no library comment to fill"
}
if {![regsub {(\n    is_macro_cell : true;\n)} $text "\\1    cell_leakage_power : $leakage_pw;\n" text]} {
    error "$view: no macro cell to give a leakage"
}

# SUPPLY PINS
# The supply ports come out as plain inputs, so they are turned into pg_pin groups with a voltage
# map, which keeps the signal pins of the view equal to the ports of the netlist.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$view: no nominal voltage"
}
set supplies 0
foreach {supply type} {VPWR primary_power VGND primary_ground} {
    set plain "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set power "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }\n"
    incr supplies [regsub -all ***=$plain $text $power text]
}
if {$supplies != 2} {
    error "$view: expected plain VPWR and VGND pins, replaced $supplies"
}
set header "  voltage_map(VPWR, $voltage);\n  voltage_map(VGND, 0.0);\n"
regsub {(\n  nom_process[^\n]*\n)} $text "\\1$header" text
set handle [open $view w]
puts -nonewline $handle $text
close $handle
puts "$corner: $view written from $database, leakage $leakage_pw pW"
