# The drive round of the ECO, sourced by flow/eco.tcl with ECO_MODE drive, in its session and with its
# variables: block, dbu, eco_report, eco_output. It mends the long wires (flow/eco_long_wires.tcl),
# repairs hold after them and moves the clock cells (flow/eco_clock.tcl).
source flow/eco_long_wires.tcl
repair_hold_after_buffers

# CLOCK CELLS
source flow/eco_clock.tcl
