# Hand-off timing model of one corner

suppress_msg 1212
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "handoff_model.tcl: unknown mode $mode"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Read the constraints of this mode and corner with the tree built
set ::clock_tree_built 1
set names [dict create SIGNOFF_MODE $mode SIGNOFF_ROLE $corner SIGNOFF_CORNER [dict get {slow SS typical TT fast FF} $corner]]
dict for {name value} $names {
  set ::$name $value
  set ::env($name) $value
}

# Leave out the driving cells, which write_timing_model would count into every arc. The slice's constraints
# drop them under AMM_NO_DRIVING_CELL, and the top's set them in every session, so the command does nothing here.
set ::env(AMM_NO_DRIVING_CELL) 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
foreach file $::env(HANDOFF_SDC) {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Read the parasitics after the constraints, as the slice's views are written. Timing on the parasitics that
# is cached before write_timing_model puts part of the derates into the model's arcs (13 ps more clock to
# output at the slow corner on the slice of run R-4), and the level above derates the whole cell itself.
read_spef $::env(HANDOFF_SPEF)

# Count the clock's source latency out of the model. make adds the derate margins to it
# (scripts/liberty_margins.py).
set_clock_latency -source 0 [all_clocks]
set library [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $library $::env(HANDOFF_OUTPUT)
puts "handoff: wrote $::env(HANDOFF_OUTPUT)"

# Measure the derate margins of the inputs last, since it changes the constraints
set margins_output $::env(HANDOFF_MARGINS)
source flow/common/view_margins.tcl
