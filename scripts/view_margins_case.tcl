# Margin case sessions

# Take the step and corner from the environment
set step $::env(CASE_STEP)
set corner $::env(CASE_CORNER)
set cases tests/cases/view_margins
set longlife_role $corner
set kit_corner [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib

# Write the block's model and its margins as the slice's views are written
if {$step eq "model"} {
    read_verilog $cases/block.v
    link_design margin_block
    read_sdc $cases/block.sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name margin_block_$corner $::env(CASE_DIR)/margin_block_$corner.raw.lib
    puts "case: wrote $::env(CASE_DIR)/margin_block_$corner.raw.lib"
    set margins_output $::env(CASE_DIR)/margin_block_$corner.margins.tsv
    source flow/common/view_margins.tcl
    exit
}

# Read the top on the block's netlist, or on its model
if {$step eq "flat"} {
    read_verilog $cases/block.v
} elseif {$step eq "model_top"} {
    read_liberty $::env(CASE_MODEL)
} else {
    error "view_margins_case.tcl: unknown step $step"
}
read_verilog $cases/top.v
link_design margin_top
read_sdc $cases/top.sdc

# Take the derates away for the reading of the model's own error
if {[info exists ::env(CASE_UNDERATED)] && $::env(CASE_UNDERATED) eq "1"} {
    unset_timing_derate
    set step ${step}_underated
}

# Report the worst setup and hold slack from the launch register
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_pins launch/CLK] -path_delay $delay]
    if {![llength $paths]} {
        error "view_margins_case.tcl: no $check path from launch/CLK"
    }
    puts [format "case: %s %s %s slack %.2f" $step $corner $check [get_property [lindex $paths 0] slack]]
}
