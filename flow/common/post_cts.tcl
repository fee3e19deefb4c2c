# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port budgets count from the mean clock
# arrival at the registers rather than from the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(AMM_TIMING_SDC)
set_propagated_clock [all_clocks]

# Repair the clock slew to its target
estimate_parasitics -placement
if {[info exists ::env(CLOCK_SLEW_TARGET)]} {
  source [file join [file dirname [info script]] clock_repair.tcl]
}

# Delay the clock gates whose enables miss, where the paths that their registers launch leave room
if {[info exists ::env(CLOCK_GATE_SKEW)] && $::env(CLOCK_GATE_SKEW)} {
  source [file join [file dirname [info script]] clock_gate_skew.tcl]
}

# Free the cells that AMM_HOLD_CELLS names for this repair. The platform's *xp* pattern bars the kit's HB delay
# cells, and without them hold repair builds delay out of buffers.
if {[info exists ::env(AMM_HOLD_CELLS)] && [string trim $::env(AMM_HOLD_CELLS)] ne ""} {
  set freed [get_lib_cells $::env(AMM_HOLD_CELLS)]
  if {![llength $freed]} {
    error "post_cts.tcl: AMM_HOLD_CELLS matches no cell: $::env(AMM_HOLD_CELLS)"
  }
  unset_dont_use $freed
  puts "post_cts.tcl: [llength $freed] cells freed for repair"
}

# Reorder the scan chains along the clock leaves
source [file join [file dirname [info script]] scan_reorder.tcl]

# Repair setup and hold on the placement estimate, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the clock tree as built
report_clock_skew
report_clock_latency -include_internal_latency
