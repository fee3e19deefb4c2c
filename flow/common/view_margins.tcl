# Derate margins of a timing model's inputs

# The model folds the block's clock insertion and input paths into its setup and hold values, where the level
# above does not derate them. Each input's margin is its worst slack without the derates less its worst slack
# with them, for each check and transition, and scripts/liberty_margins.py adds it to the model's tables.
# Source this after write_timing_model with margins_output set. It changes the input delays and takes the
# derates away, so write nothing else from the session after it.

if {![info exists margins_output]} {
    error "view_margins.tcl: set margins_output before sourcing"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "view_margins.tcl: the session's time unit is not 1 ps"
}

proc worst_input_slack {port delay transition} {
    set paths [find_timing_paths -${transition}_from $port -path_delay $delay -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Find each timed input's clock from its worst path under the constraints as read
set margin_ports {}
set margin_clocks [dict create]
foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -from $port -path_delay min_max -sort_by_slack]
    if {![llength $paths]} {
        continue
    }
    set clock [get_property [lindex $paths 0] startpoint_clock]
    if {$clock eq ""} {
        error "view_margins.tcl: no launch clock on [get_full_name $port]"
    }
    lappend margin_ports $port
    dict set margin_clocks [get_full_name $port] [get_full_name $clock]
}
if {![llength $margin_ports]} {
    error "view_margins.tcl: no input has a timed path"
}
puts "view margins: [llength $margin_ports] of [llength [all_inputs -no_clocks]] inputs have timed paths"

# Launch every timed input at its clock's edge. An input delay with a reference pin would take the derated
# clock arrival at that pin into the margin, which belongs to the level above.
unset_input_delay $margin_ports
foreach port $margin_ports {
    set_input_delay -clock [get_clocks [dict get $margin_clocks [get_full_name $port]]] 0 $port
}

# Time every input with the derates, then without them
set checks {setup max hold min}
foreach state {derated underated} {
    if {$state eq "underated"} {
        unset_timing_derate
    }
    foreach port $margin_ports {
        set name [get_full_name $port]
        dict for {check delay} $checks {
            foreach transition {rise fall} {
                dict set slacks $state $name $check $transition [worst_input_slack $port $delay $transition]
            }
        }
    }
    puts "view margins: timed $state"
}

# Write one row a port, check and transition
set channel [open $margins_output w]
puts $channel "# Derate margins of the inputs, written by flow/common/view_margins.tcl (ps)"
puts $channel "# port\tcheck\ttransition\tderated_slack\tunderated_slack\tmargin"
set rows 0
foreach port $margin_ports {
    set name [get_full_name $port]
    dict for {check delay} $checks {
        foreach transition {rise fall} {
            set derated [dict get $slacks derated $name $check $transition]
            set underated [dict get $slacks underated $name $check $transition]
            if {$derated eq "" && $underated eq ""} {
                continue
            }
            if {$derated eq "" || $underated eq ""} {
                error "view_margins.tcl: $name $check $transition is timed in one state only"
            }
            set margin [expr {$underated - $derated}]
            puts $channel [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $check $transition $derated $underated $margin]
            incr rows
        }
    }
}
close $channel
puts "view margins: wrote $rows rows to $margins_output"
