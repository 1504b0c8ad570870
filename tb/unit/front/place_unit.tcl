set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_liberty $::env(UNIT_LIBERTY)
read_verilog $out/$top.v
link_design $top
source $out/cells/dont_use.tcl
set_dont_use $dont_use_cells

# CONSTRAINTS
create_clock -name clk -period 12.82 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 16 [current_design]

# TRIAL PLACEMENT
# A unit alone has no floorplan of its own. It is placed at 50% density only
# so that wires can be estimated and buffers and sizes repaired as the block
# flow will do.
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site unithd
make_tracks
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.6
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
estimate_parasitics -placement

# REPAIR
# The margin asks for about 10 ns of logic between registers, which leaves
# room for scan flops and clock skew later.
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/$top.buffered_slack.txt
repair_timing -setup -setup_margin 2.1
detailed_placement

# REPORTS
estimate_parasitics -placement
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 5 -fields {fanout cap slew net} -digits 3 > $out/$top.placed_paths.txt
report_worst_slack -max -digits 3 > $out/$top.placed_slack.txt
report_design_area >> $out/$top.placed_slack.txt
