source flow/setup.tcl
load_checkpoint place

# PLACED LAYOUT
# About 2 um a pixel, small enough for the README.
save_image -resolution 2.0 [file normalize $flow_dir/place.png]
