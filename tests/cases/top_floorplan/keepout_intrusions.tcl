# Wiring and a cell in the keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {20 * $dbu}]

# Route a signal wire on M4 across the keep-out's centre, with a via up to M5
set net [$block findNet ingress0_valid]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {$x - 5 * $dbu}] $y
$encoder addPoint [expr {$x + 5 * $dbu}] $y
$encoder addTechVia [$tech findVia VIA45]
$encoder end

# Add a ground strap on M2 and a V1 via of the grid in it
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M2] [expr {$x - 3 * $dbu}] [expr {$y + 2 * $dbu}] \
  [expr {$x + 3 * $dbu}] [expr {$y + 2 * $dbu + 18}] STRIPE
odb::dbSBox_create $swire [$tech findVia VIA12] $x [expr {$y - 2 * $dbu}] STRIPE

# Place a tap cell in it
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TAP_CELL_NAME)] keepout_intruder]
$tap setLocation $x [expr {$y + 5 * $dbu}]
$tap setPlacementStatus PLACED
