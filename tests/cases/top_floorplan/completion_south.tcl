# Completions on the south edge

source $::env(AMM_FLOW_DIR)/pins.tcl

# Move completion channel 0 to the south edge under the eastern slices
place_bundle [channel_pins completion0 32] south {M5 M7} 400 430
