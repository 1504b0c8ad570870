source flow/setup.tcl
if {[info exists ::env(CLOCK_RULE_DB)]} {
    set database $::env(CLOCK_RULE_DB)
} else {
    set database $flow_dir/final.odb
}
set report_dir build/own
if {[info exists ::env(CLOCK_RULE_DIR)]} {
    set report_dir $::env(CLOCK_RULE_DIR)
}
file mkdir $report_dir
read_db $database
set block [ord::get_db_block]

# RULED NETS
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict lappend ruled [$rule getName] [$net getName]
    }
}
if {![dict size $ruled]} {
    error "no net of $database carries a non-default rule"
}

# ROUTED WIRE
# The database gives a wire's length only as a 64-bit handle in Tcl, so the wire is read from a DEF.
write_def $report_dir/clock_rule.def
set figures [exec python3 scripts/flow/clock_rule_wires.py $report_dir/clock_rule.def]
file delete $report_dir/clock_rule.def
set output [open $report_dir/clock_rule.txt w]
puts $output "Clock nets with a non-default rule in $database"
dict for {rule nets} $ruled {
    puts $output "rule $rule: [llength $nets] nets"
}
puts $output $figures
close $output
puts [exec cat $report_dir/clock_rule.txt]
if {![regexp {clock_rule_unrouted 0\M} $figures]} {
    error "clock nets with the rule are not routed"
}
