yosys -import

set top $::env(UNIT)
set bmu_count $::env(BMU_COUNT)
set out_dir $::env(OUT)
set liberty $::env(LIBERTY)
set dont_use_args {}
if {[info exists ::env(DONT_USE)]} {
    source $::env(DONT_USE)
    foreach cell $dont_use_cells {
        lappend dont_use_args -dont_use $cell
    }
}

# READ
read_liberty -lib -ignore_miss_func $liberty
set parameters {}
if {$top ne "eq_traceback"} {
    set parameters [list -G BMU_COUNT=$bmu_count]
}
read_slang --top $top {*}$parameters {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : "-booth -arith_tree"}]
synth -top $top -flatten {*}$options -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -flatten {*}$options -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# TECHNOLOGY MAPPING
# The delay target leaves room for skew, derates, scan muxes and placed wires.
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero
set abc_target_ps [expr {[info exists ::env(ABC_TARGET)] ? $::env(ABC_TARGET) : 9000}]
# Sizing inside ABC stands in for the resizer, which these unit runs do not have.
# The older mapper is the default because the stock one turns prefix adders into
# ripple chains of maj3 cells, which the ACS loop and the multipliers cannot afford.
set sizing "buffer,-p;upsize,-D,$abc_target_ps;dnsize,-D,$abc_target_ps;stime,-p"
set mapper [expr {[info exists ::env(ABC_MAPPER)] ? $::env(ABC_MAPPER) : "map"}]
if {$mapper eq "map"} {
    set script "+strash;dch;map,-D,$abc_target_ps;$sizing"
} else {
    set script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-D,$abc_target_ps;&put;$sizing"
}
abc -D $abc_target_ps -liberty $liberty {*}$dont_use_args -script $script
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge
check -assert

tee -o $out_dir/cells.rpt stat -liberty $liberty
write_verilog -noattr -noexpr $out_dir/netlist.v
