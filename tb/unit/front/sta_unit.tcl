set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)

read_liberty $::env(UNIT_LIBERTY)
read_verilog $out/$top.v
link_design $top

# CLOCK
create_clock -name clk -period 12.82 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# PORTS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 16 [current_design]

# REGISTER TO REGISTER
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 5 -fields {fanout cap slew net} -digits 3 > $out/$top.paths.txt
report_worst_slack -max -digits 3 > $out/$top.slack.txt
report_tns -digits 3 >> $out/$top.slack.txt
