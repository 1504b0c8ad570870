yosys -import
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set cells_dir build/cells
set out_dir build/flow
set liberty $cells_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
source $cells_dir/dont_use.tcl

# READ
read_liberty -lib -ignore_miss_func $liberty
read_liberty -lib $sram_lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -lib $sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set include_args {}
foreach dir [dict get $design inc] {
    lappend include_args -I $dir
}
read_slang --top $top -G BMU_COUNT=$::env(BMU_COUNT) --keep-hierarchy {*}$include_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Macros are kept even where an output is unread.
setattr -set keep 1 t:sky130_sram_*

# Each SRAM pin register feeds its own pin inverter. The wrappers are flattened only after mapping,
# so that synthesis cannot share one register between macros that see the same address.
setattr -mod -set keep_hierarchy 1 eq_sram_*

# GENERIC SYNTHESIS
# The generic ABC pass is skipped (-noabc), so that the only mapping is the delay-driven one below.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# Flops are named after their output bits so that equivalence and scan reports read like the RTL.
splitnets
yosys rename -wire t:*DFF*

# TECHNOLOGY MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero
# ABC maps for delay at ss, then buffers and sizes the result. The default script left carry chains
# of or3 and or4 gates, at 1.1 to 1.7 ns each, on the worst paths.
abc -script flow/abc_delay.script -liberty $liberty {*}$dont_use_args
opt_clean -purge
setattr -mod -unset keep_hierarchy eq_sram_*
flatten
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge
check -assert

# OUTPUTS
tee -o $out_dir/synth_cells.rpt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
