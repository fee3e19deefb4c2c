# Keep-out shifted east

source $::env(AMM_FLOW_DIR)/floorplan.tcl

# Move the keep-out's blockage and obstructions 10 um east
set shift [expr {10 * [$block getDbUnitsPerMicron]}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
    [expr {[$box xMax] + $shift}] [$box yMax]
  odb::dbObstruction_destroy $obstruction
}
