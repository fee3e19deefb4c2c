# Grid with wiring and a cell in the keep-out

source $::env(AMM_FLOW_DIR)/pdn.tcl
source [file dirname [info script]]/keepout_intrusions.tcl
