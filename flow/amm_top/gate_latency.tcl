# Clock gates timed early in placement (PRE_GLOBAL_PLACE_TCL, PRE_RESIZE_TCL)
#
# Before the tree the clock is ideal, so global placement and the placement repair time a clock gate's
# enable against the same edge as the registers and the port budgets. Once the tree is built, a gate is
# clocked ahead of its registers by the depth of the tree below it, and the check reads the gate's clock on
# the early derate against a launch on the late one. On R-14's tree the worst enables, the completion port 0
# entry gates' from the completion0_valid pin, read the gate's clock pin 254 ps before the constraints'
# reference register, and their paths (ten buffers from the north edge) missed by 58.2 ps after the tree
# stage's repair: placement had seen them with the whole period.
#
# This hook gives every clock gate's clock pin an ideal latency of -PLACE_GATE_LATENCY ps and the gate's
# output an ideal latency of 0, so that only the enable's check moves: the timer carries a latency set on a
# pin to the whole clock network below it, and without the second setting the gate's registers would be
# clocked early too (scratch trial T-4 set the first only, which moved every gated register). The setting
# lives in the session only: global placement and the placement repair read it, and every later stage
# reads the constraints again without it. Unset or 0, the hook does nothing.

if {![info exists ::env(PLACE_GATE_LATENCY)] || [string trim $::env(PLACE_GATE_LATENCY)] eq ""} {
    return
}
if {![string is double -strict $::env(PLACE_GATE_LATENCY)] || $::env(PLACE_GATE_LATENCY) < 0} {
    error "gate_latency.tcl: PLACE_GATE_LATENCY must be a number of ps, 0 or more"
}
if {$::env(PLACE_GATE_LATENCY) == 0} {
    return
}
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gate_cells]} {
    error "gate_latency.tcl: no clock gate found"
}
set gate_clocks [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"]
set gate_outputs [get_pins -of_objects $gate_cells -filter "lib_pin_name == GCLK"]
if {[llength $gate_clocks] != [llength $gate_cells] || [llength $gate_outputs] != [llength $gate_cells]} {
    error "gate_latency.tcl: [llength $gate_cells] clock gates, [llength $gate_clocks] CLK and [llength $gate_outputs] GCLK pins"
}
# The constraints are in ps
set_clock_latency [expr {-$::env(PLACE_GATE_LATENCY)}] $gate_clocks
set_clock_latency 0 $gate_outputs
puts [format "gate_latency: %d clock gates timed %s ps early in this session" [llength $gate_cells] $::env(PLACE_GATE_LATENCY)]
