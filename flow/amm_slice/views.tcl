# Slice abstract and timing views

# One corner per session (VIEW_CORNER: slow, typical or fast), since with several corners loaded every view
# gets the slow corner's clock-to-output. The constraints are read without their driving cells, which
# write_timing_model would otherwise count into every arc.
source flow/common/session.tcl
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) $corner
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "views.tcl: unknown mode $mode"
}
set ::env(SIGNOFF_MODE) $mode
set ::env(AMM_NO_DRIVING_CELL) 1
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Time a routed slice on its extracted parasitics with the tree propagated, and a placed one on estimates
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    report_parasitic_annotation
} else {
    read_sdc $::env(SDC_FILE)
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# Count the clock's source latency out of the model. The model goes to raw/, and make adds the derate margins
# to it from there (scripts/liberty_margins.py). The shift mode's views go to shift/, since the functional
# ones hold scan_en at 0 and so have no check on it or on the scan inputs.
set_clock_latency -source 0 [all_clocks]
set folder [expr {$mode eq "func" ? $::env(VIEW_DIR) : "$::env(VIEW_DIR)/$mode"}]
set view [expr {$mode eq "func" ? "amm_slice_$corner" : "amm_slice_${mode}_$corner"}]
file mkdir $folder/raw
write_timing_model -library_name $view $folder/raw/amm_slice_$corner.lib
puts "views: wrote $folder/raw/amm_slice_$corner.lib"

# Write the abstract once, from the functional slow session
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/amm_slice.lef
    puts "views: wrote $::env(VIEW_DIR)/amm_slice.lef"
}

# Measure the derate margins of the inputs last, since it changes the constraints
set margins_output $folder/raw/amm_slice_$corner.margins.tsv
source flow/common/view_margins.tcl
