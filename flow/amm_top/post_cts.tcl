# The top's tree hook: the clock work of the tree stage, with its timing repair left to a session of its own

# The slice's hook (flow/common/post_cts.tcl) repairs timing in the tree stage's session. The top's cannot:
# the constraints count the port budgets from the register whose clock arrives nearest the mean
# (at_mean_arrival), chosen when they are read, and the sign-off helper cannot replace a delay with a
# reference pin in the same session. The clock repair and the clock-gate skew pass below move the mean (on
# R-12's placement the pass left the reference 26.1 ps before the mean at the slow corner), so a repair in
# this session would work to budgets that sign-off does not read. flow/amm_top/tree_repair.tcl repairs in a
# new session, which reads the constraints on the finished tree (do-tree-repair, flow/amm_top/tree.mk).

# Read the constraints with the tree built, so that the skew pass sees the port budgets from the mean
set ::clock_tree_built 1
read_sdc $::env(AMM_TIMING_SDC)
set_propagated_clock [all_clocks]

# Repair the clock slew to its target
estimate_parasitics -placement
if {[info exists ::env(CLOCK_SLEW_TARGET)]} {
  source $::env(PROJECT_ROOT)/flow/common/clock_repair.tcl
}

# Delay the clock gates whose enables miss, where the paths that their registers launch leave room
if {[info exists ::env(CLOCK_GATE_SKEW)] && $::env(CLOCK_GATE_SKEW)} {
  source $::env(PROJECT_ROOT)/flow/common/clock_gate_skew.tcl
}

# Take late port registers' branches up the tree, within the port-skew room
if {[info exists ::env(PORT_REGISTER_PULL)] && $::env(PORT_REGISTER_PULL)} {
  source $::env(PROJECT_ROOT)/flow/common/port_register_pull.tcl
}

# Reorder the scan chains along the clock leaves
source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl

# Legalize what the passes added
detailed_placement
check_placement -verbose
