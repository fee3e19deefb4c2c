# The top's tree stage, second session: timing repair on the finished tree

# Reads the tree stage's database, estimates its parasitics and only then reads the constraints with the tree
# built, so that the reference register of the port budgets is chosen on the tree as the clock repair and the
# skew pass left it (flow/amm_top/post_cts.tcl says why). It writes the stage's database and constraints again
# (4_1_cts.odb, 4_cts.sdc), which every later stage reads.
source $::env(SCRIPTS_DIR)/load.tcl

# The design is loaded with constraints that hold nothing, since the real ones must wait for the parasitics
set empty $::env(RESULTS_DIR)/4_2_tree_empty.sdc
set handle [open $empty w]
puts $handle "# No constraints: flow/amm_top/tree_repair.tcl reads them once the parasitics are estimated"
close $handle
load_design 4_1_cts.odb [file tail $empty]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(AMM_TIMING_SDC)
set_propagated_clock [all_clocks]
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "tree_repair.tcl: the constraints chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "tree_repair: [lindex [split $key ,] 0] port budgets count from [get_full_name $::clock_arrival::chosen($key)]"
}

# Free the cells that AMM_HOLD_CELLS names for this repair. The platform's *xp* pattern bars the kit's HB delay
# cells, and without them hold repair builds delay out of buffers.
if {[info exists ::env(AMM_HOLD_CELLS)] && [string trim $::env(AMM_HOLD_CELLS)] ne ""} {
  set freed [get_lib_cells $::env(AMM_HOLD_CELLS)]
  if {![llength $freed]} {
    error "tree_repair.tcl: AMM_HOLD_CELLS matches no cell: $::env(AMM_HOLD_CELLS)"
  }
  unset_dont_use $freed
  puts "tree_repair: [llength $freed] cells freed for repair"
}

# Repair setup and hold on the placement estimate, then legalize
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "tree_repair: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Report the clock tree as built
report_clock_skew
report_clock_latency -include_internal_latency

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
file delete $empty
