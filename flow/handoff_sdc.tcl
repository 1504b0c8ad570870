source flow/setup.tcl
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
} else {
    set handoff_dir build/handoff
}
set mode $::env(MODE)
set source_sdc constraints/$mode.sdc
if {[info exists ::env(HANDOFF_DB)]} {
    set database $::env(HANDOFF_DB)
} else {
    set database $flow_dir/final.odb
}

# MEASURED ARRIVALS
# -max delays take the slow corner's arrival and -min delays the fast one's, where each check binds.
foreach {side corner} {max ss_100C_1v60 min ff_n40C_1v95} {
    set handle [open $handoff_dir/clock_arrival_$corner.txt]
    foreach {clock arrival} [read $handle] {
        dict set arrival_at $side $clock $arrival
    }
    close $handle
}

# CONSTRAINTS WITH NUMBERS
# Each delay that counts from at_mean_arrival is written against the clock itself, with the
# measured arrival added to an input delay and taken from an output delay.
set handle [open $source_sdc]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
set clocks {}
set inside_tree_test 0
set result [list "# Written by flow/handoff_sdc.tcl from $source_sdc, with the mean clock arrival as numbers."]
foreach line $lines {
    if {[regexp {^source /opt/signoff/sdc\.tcl} $line]} {
        lappend result "# The port budgets count from the mean clock arrival at the registers. It was measured on"
        lappend result "# [file tail $database] with extracted parasitics, in functional mode, which has the same clock network."
        foreach clock {clk pclk} {
            lappend result "# $clock: [dict get $arrival_at max $clock] ns at ss_100C_1v60 (used for -max), [dict get $arrival_at min $clock] ns at ff_n40C_1v95 (-min)."
        }
        lappend result "# Each input delay is the budget plus the arrival, and each output delay the budget less it."
        continue
    }
    # The layout has its clock tree, so the test on ::clock_tree_built goes and its body stays.
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
        set inside_tree_test 1
        continue
    }
    if {$inside_tree_test} {
        if {$line eq "\}"} {
            set inside_tree_test 0
        } else {
            lappend result [string trim $line]
        }
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set clocks $name $clock
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*?) ((?:\$|\[).*)$} $line -> command name options object]} {
        lappend result $line
        continue
    }
    set clock [dict get $clocks $name]
    set sides {}
    set flags {}
    set budget ""
    foreach word $options {
        switch -regexp -- $word {
            {^-max$} {lappend sides max}
            {^-min$} {lappend sides min}
            {^-add_delay$} {lappend flags $word}
            {^[0-9.]+$} {set budget $word}
            default {error "$source_sdc: cannot read '$line'"}
        }
    }
    if {$budget eq ""} {
        error "$source_sdc: no delay in '$line'"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set arrival [dict get $arrival_at $side $clock]
        if {$command eq "set_input_delay"} {
            set delay [expr {$budget + $arrival}]
        } else {
            set delay [expr {$budget - $arrival}]
        }
        lappend result [join [list $command -clock $clock -$side [format %.3f $delay] {*}$flags $object]]
    }
}
set text [join $result "\n"]
if {[regexp {at_mean_arrival|/opt/signoff|clock_tree_built|\{\*\}} $text]} {
    error "$source_sdc: a reference to the sign-off SDC library is left"
}
set delivered $handoff_dir/hull_eq_$mode.sdc
set handle [open $delivered w]
puts $handle $text
close $handle

# READ BACK
# The delivered file must read without a warning and leave check_setup clean on the final layout.
set corner ss_100C_1v60
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $database
read_spef $handoff_dir/hull_eq_$corner.spef
set ::clock_tree_built 1
read_constraints $delivered
check_constraints $handoff_dir/work/check_setup_$mode.rpt
puts "$delivered: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns at $corner"
