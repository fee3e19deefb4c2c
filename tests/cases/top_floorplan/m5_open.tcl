# Keep-out open on M5

source $::env(AMM_FLOW_DIR)/floorplan.tcl

# Take away the M5 obstruction
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}
