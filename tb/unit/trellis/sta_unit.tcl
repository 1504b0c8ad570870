read_liberty $::env(LIBERTY)
read_verilog $::env(OUT)/netlist.v
link_design $::env(UNIT)

# CLOCK
create_clock -name clk -period 12.82 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# PORTS
# Every unit input comes from a register in a neighbouring unit or a memory wrapper, so it
# gets a clock-to-output delay. sb_ready is the exception, with the port budget of the sb_* group.
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0.6 -clock clk $inputs
set_output_delay 0.3 -clock clk [all_outputs]
if {[llength [get_ports -quiet sb_ready]]} {
    set_input_delay 5.1 -clock clk [get_ports sb_ready]
    set_output_delay 5.8 -clock clk [get_ports sb_*]
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $inputs
set_load 0.005 [all_outputs]

# REPORTS
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 3 -fields {fanout}
report_checks -from $inputs -path_delay max -digits 3
if {[llength [get_ports -quiet sb_ready]]} {
    report_checks -from [get_ports sb_ready] -path_delay max -digits 3 -fields {fanout}
}
report_wns -digits 3
report_tns -digits 3
