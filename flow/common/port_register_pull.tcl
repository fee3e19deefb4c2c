# Port registers clocked late: their branch of the tree is taken up a level

# Sign-off holds every port register within the port-skew limit of its clock's mean register arrival. The
# tree builder reaches a register far from the middle of its tree late: on the scratch tree of R-13's
# placement with clock gates split, the core reset synchronizer's first stage at the west edge hung on a
# leaf 140 um from the nearest branch point, through a run of five buffers that each drive only the next,
# and was clocked 75.8 ps after the mean, against 62.5 ps.
#
# For each port register later than CLOCK_GATE_SKEW_PORT_ROOM after the mean, this pass walks up from its
# leaf driver through the run of buffers that each drive one load, and takes one buffer of the run out: the
# buffer below it is moved onto the net above, which saves the removed buffer's delay and gives that net's
# driver the wire to the next buffer. It tries the run's buffers from the top down and takes the first whose
# removal leaves the net above no worse than CLOCK_SLEW_TARGET at its pins, undoing each that would break
# it. It repeats while the register is late and the run keeps at least its leaf driver. Buffers of the
# clock-gate skew pass are kept.
#
# It runs after the clock-gate skew pass, in the same session, and uses that pass's port-register list and
# means (flow/common/clock_gate_skew.tcl).

foreach needed {skew_port_registers skew_means skew_register_clock skew_arrival skew_refresh} {
    if {[info procs $needed] eq ""} {
        error "port_register_pull.tcl: source flow/common/clock_gate_skew.tcl first (no $needed)"
    }
}
foreach name {CLOCK_GATE_SKEW_PORT_ROOM CLOCK_SLEW_TARGET} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "port_register_pull.tcl: $name must be set to a number of ps"
    }
}
set pull_room [sta::time_sta_ui [expr {$::env(CLOCK_GATE_SKEW_PORT_ROOM) * 1e-12}]]
set pull_slew [sta::time_sta_ui [expr {$::env(CLOCK_SLEW_TARGET) * 1e-12}]]
set ::pull_block [ord::get_db_block]

proc pull_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pull_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A plain clock buffer's input pin, or nothing for any other cell
proc pull_buffer_input {inst} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match clock_gate_skew_* [$inst getName]]} {
        return ""
    }
    return [$inst findITerm A]
}

# The run above a clock pin: the buffers from the leaf driver up, while each buffer's input net has that
# buffer as its only load. Returns the buffers, the leaf driver first.
proc pull_run {clock_iterm} {
    set run {}
    set driver [pull_driver [$clock_iterm getNet]]
    while {$driver ne ""} {
        set inst [$driver getInst]
        set input [pull_buffer_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        lappend run $inst
        if {[llength [pull_loads [$input getNet]]] != 1} break
        set driver [pull_driver [$input getNet]]
        if {[llength $run] > 64} {
            error "port_register_pull.tcl: a run of more than 64 buffers above [$clock_iterm getName]"
        }
    }
    return $run
}

proc pull_worst_slew {net} {
    set worst 0
    foreach iterm [pull_loads $net] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

skew_refresh
set pull_ports [skew_port_registers]
set pull_means [skew_means]
set pull_removed 0
set pull_leaves [dict create]
set pull_registers 0
foreach name [dict keys $pull_ports] {
    set inst [$::pull_block findInst $name]
    if {$inst eq "NULL"} continue
    set clock [skew_register_clock $inst]
    if {![llength $clock] || ![dict exists $pull_means [lindex $clock 0]]} continue
    lassign $clock clock_name clock_pin
    set mean [dict get $pull_means $clock_name]
    set before [expr {[skew_arrival $clock_pin] - $mean}]
    if {$before <= $pull_room} continue
    incr pull_registers
    set clock_iterm [$::pull_block findITerm $clock_pin]
    if {$clock_iterm eq "NULL"} {
        error "port_register_pull.tcl: no pin $clock_pin in the database"
    }
    set offset $before
    set steps 0
    set reason "within the room"
    # Registers on one leaf share its run: the first of them decides for all
    set leaf [pull_driver [$clock_iterm getNet]]
    set leaf_name [expr {$leaf eq "" ? "" : [[$leaf getInst] getName]}]
    if {$leaf_name ne "" && [dict exists $pull_leaves $leaf_name]} {
        puts [format "port_register_pull: %s %.1f ps after %s's mean, on leaf %s, which %s decided" \
            $name $before $clock_name $leaf_name [dict get $pull_leaves $leaf_name]]
        continue
    }
    dict set pull_leaves $leaf_name $name
    while {$offset > $pull_room} {
        set run [pull_run $clock_iterm]
        if {[llength $run] < 2} {
            set reason "no buffer left to take out"
            break
        }
        # Take out one buffer of the run, the highest whose removal keeps the slew: the buffer below it
        # moves onto its input net
        set taken ""
        set blocked {}
        for {set k [expr {[llength $run] - 1}]} {$k >= 1} {incr k -1} {
            set candidate [lindex $run $k]
            set below_input [pull_buffer_input [lindex $run [expr {$k - 1}]]]
            set above_net [[pull_buffer_input $candidate] getNet]
            set candidate_net [$below_input getNet]
            $below_input disconnect
            $below_input connect $above_net
            skew_refresh
            if {[pull_worst_slew $above_net] <= $pull_slew} {
                set taken $candidate
                break
            }
            $below_input disconnect
            $below_input connect $candidate_net
            skew_refresh
            lappend blocked [$candidate getName]
        }
        if {$taken eq ""} {
            set reason "taking out any of [join $blocked {, }] would break the clock slew"
            break
        }
        # The buffer taken out now drives nothing
        odb::dbInst_destroy $taken
        if {![llength [$candidate_net getITerms]] && ![llength [$candidate_net getBTerms]]} {
            odb::dbNet_destroy $candidate_net
        }
        skew_refresh
        incr steps
        incr pull_removed
        set offset [expr {[skew_arrival $clock_pin] - $mean}]
        set reason "within the room"
    }
    puts [format "port_register_pull: %s %.1f -> %.1f ps after %s's mean, %d buffers taken out (%s)" \
        $name $before $offset $clock_name $steps $reason]
}
set pull_means [skew_means]
lassign [skew_port_offsets $pull_ports $pull_means] late early count
puts [format "port_register_pull: %d port registers late, %d buffers taken out; %d port registers %.1f to %.1f ps from their clock's mean" \
    $pull_registers $pull_removed $count $early $late]
