yosys -import

set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)
set liberty $::env(UNIT_LIBERTY)
set rtl $::env(UNIT_RTL)

# READ
read_slang {*}$rtl --top $top
hierarchy -check -top $top

# COARSE
synth -top $top -flatten -booth -run :fine

# FINE
# Adders are mapped to Kogge-Stone carry trees, since ripple carries over
# 32 to 35 bits would not fit the cycle at ss.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# MAPPING
# The stock script maps with &nf, which ignored the delay target here and
# left 16-bit adds at 12 ns, so the older delay-driven map is used instead.
dfflibmap -liberty $liberty
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 0.02"
close $constraints
set delay $::env(UNIT_DELAY_PS)
abc -liberty $liberty -constr $out/abc.constr -D $delay \
    -script "+strash;dch,-f;map,-D,$delay;buffer,-p;upsize,-D,$delay;dnsize,-D,$delay;stime,-p"
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*
opt_clean -purge

# REPORTS
tee -o $out/$top.stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr $out/$top.v
