source flow/setup.tcl
load_checkpoint pins

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Rails on met1 under the rows, met4 straps joining them, met5 straps across the whole block
# and over the macros. The block's supply pins are the met5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# Each SRAM's vccd1 and vssd1 rings are on met4 (and met3), so the met5 straps over it drop vias onto them.
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECK
foreach net {VPWR VGND} {
    check_power_grid -net $net -floorplanning
}

save_checkpoint pdn
