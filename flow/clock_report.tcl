source flow/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
} else {
    set database $flow_dir/final.odb
}
set report_dir build/own
file mkdir $report_dir

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off times it. The macros have a typical view only.
read_liberty $cells_dir/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $database

# EXTRACTION
# The same rules and via resistances as the ECO's extraction and sign-off.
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
write_spef $report_dir/clock_tree_$corner.spef
read_spef $report_dir/clock_tree_$corner.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# ARRIVALS
# Each register's arrival is midway between its early and late latency, as the port budgets count it.
set block [ord::get_db_block]
set output [open $report_dir/clock_tree_${mode}_$corner.txt w]
puts $output [format "%-6s %-14s %7s %7s %7s %7s %9s  %s" clock corner min mean max skew registers "latest register"]
set failures 0
foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        puts "FAIL: $clock reaches no register with a propagated clock"
        incr failures
        continue
    }
    set times {}
    dict for {pin corners} $pins {
        lappend times [list [expr {1e9 * [lindex [dict values $corners] 0]}] [sta::get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    set mean [expr {1e9 * [lindex [dict values $means] 0]}]
    set first [lindex $times 0 0]
    set last [lindex $times end 0]
    puts $output [format "%-6s %-14s %7.3f %7.3f %7.3f %7.3f %9d  %s" $clock $corner $first $mean $last \
        [expr {$last - $first}] [llength $times] [lindex $times end 1]]
    set buckets {}
    foreach entry $times {
        dict incr buckets [expr {round(([lindex $entry 0] - $mean) / 0.1) / 10.0}]
    }
    puts $output "  distribution about the mean, 0.1 ns bins: [lsort -stride 2 -real -index 0 $buckets]"
}

# SRAM CLOCK PINS
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set arrival [get_property [get_pins [$macro getName]/$pin] arrival_max_rise]
        puts $output [format "  %s/%s late arrival %.3f ns" [$macro getName] $pin $arrival]
    }
}

# CLOCK PIN SLEW
set worst 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [sta::get_full_name $pin]
    }
}
puts $output [format "  slowest register clock pin %s at %.0f ps" $worst_pin [expr {1000 * $worst}]]
close $output
puts [exec cat $report_dir/clock_tree_${mode}_$corner.txt]
if {$failures} {
    error "$failures clocks could not be measured"
}
