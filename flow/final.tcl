source flow/setup.tcl
load_checkpoint judged
set block [ord::get_db_block]

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
connect_supplies
check_placement -verbose
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# EXTRACTED TIMING
set ::clock_tree_built 1
# One nominal extraction serves both corners of the session, so these figures only guide the
# flow. Sign-off extracts each corner with its own rules. The SDC follows the parasitics, because
# it picks the register at the clock's mean arrival when it is read.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
read_constraints constraints/func.sdc
set report [open $flow_dir/final_timing.rpt w]
puts $report "wns_ss [format %.3f [sta::worst_slack -corner ss -max]]"
puts $report "tns_ss [format %.3f [sta::total_negative_slack -corner ss -max]]"
puts $report "whs_ff [format %.3f [sta::worst_slack -corner ff -min]]"
puts $report "ths_ff [format %.3f [sta::total_negative_slack -corner ff -min]]"
close $report
report_clock_skew >> $flow_dir/final_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 5 >> $flow_dir/final_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 >> $flow_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/final_timing.rpt
report_design_area >> $flow_dir/final_timing.rpt
puts [exec head -4 $flow_dir/final_timing.rpt]
