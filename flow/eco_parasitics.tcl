source flow/setup.tcl
set corner $::env(CORNER)
set rc [dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner]
# The checkpoint ECO_INPUT is extracted for the ECO round that writes ECO_OUTPUT.
set parasitics_dir $flow_dir/$::env(ECO_OUTPUT)_parasitics
file mkdir $parasitics_dir

# ROUTED DATABASE
# Extraction drops the router's patches from the wires, after which the ECO's router stops on
# them (DRT-1010). So every corner is extracted in a session of its own that writes no database.
read_db $flow_dir/$::env(ECO_INPUT).odb

# VIA RESISTANCES
# The flow's set_layer_rc is saved with the database (via4 is 0.0058 ohm there), so each cut
# layer takes the value of the kit's technology LEF again, as sign-off does.
set handle [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set technology [read $handle]
close $handle
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {[regexp "\nLAYER $name\n(.*?)\nEND $name\n" $technology -> body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
        $layer setResistance $ohms
        lappend cut_layers "$name $ohms"
    }
}
if {[llength $cut_layers] != 5} {
    error "expected mcon and via to via4 in the technology LEF, found: $cut_layers"
}

# EXTRACTION
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $parasitics_dir/$corner.spef
puts "$corner: $rc parasitics of $::env(ECO_INPUT).odb written"
