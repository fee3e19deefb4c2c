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
# Where the run is spent and the register is still late, the pass takes the branch up the tree: the top
# buffer of the run (the leaf driver, if the run is that alone) moves from the net of the buffer that drives
# it onto that buffer's input net, which saves that buffer's delay for the branch. It does so up to
# PORT_REGISTER_PULL_LEVELS times a register (4 unless set), and undoes a move that breaks CLOCK_SLEW_TARGET
# on the net it moves to or on the branch's own net, or that clocks any port register below the branch more
# than the room before the mean. Only the registers below the branch are timed again for that guard, so a
# move costs one parasitics estimate. On T-4's tree stage the run pass could not take the register port's
# request synchronizer in from 104.1 ps after the mean; moving its branch up took it to 17.6 ps in a scratch
# session (without the early guard, other port registers then fell to 83.3 ps before the mean).
#
# It runs after the clock-gate skew pass, in the same session, and uses that pass's port-register list and
# means (flow/common/clock_gate_skew.tcl).

foreach needed {skew_port_registers skew_means skew_register_clock skew_arrival skew_refresh skew_registers skew_output_net skew_env} {
    if {[info procs $needed] eq ""} {
        error "port_register_pull.tcl: source flow/common/clock_gate_skew.tcl first (no $needed)"
    }
}
foreach name {CLOCK_GATE_SKEW_PORT_ROOM CLOCK_SLEW_TARGET} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "port_register_pull.tcl: $name must be set to a number of ps"
    }
}
set pull_levels [skew_env PORT_REGISTER_PULL_LEVELS 4]
if {![string is integer -strict $pull_levels] || $pull_levels < 0} {
    error "port_register_pull.tcl: PORT_REGISTER_PULL_LEVELS must be a count, 0 or more"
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

# The clock pins of the port registers below a clock buffer
proc pull_branch_ports {inst ports} {
    set pins {}
    foreach register [skew_registers $inst 0] {
        if {![dict exists $ports [$register getName]]} continue
        set clock [skew_register_clock $register]
        if {[llength $clock]} {
            lappend pins [lindex $clock 1]
        }
    }
    return $pins
}

# Move the top of the register's run onto the input net of the buffer that drives it. Returns "" when moved,
# or why not, with the move undone.
proc pull_branch_up {clock_iterm ports mean room slew} {
    set run [pull_run $clock_iterm]
    if {![llength $run]} {
        return "no plain buffer drives its clock"
    }
    set top [lindex $run end]
    set top_input [pull_buffer_input $top]
    set from_net [$top_input getNet]
    set driver [pull_driver $from_net]
    if {$driver eq ""} {
        return "the net above [$top getName] has no driver"
    }
    set driver_input [pull_buffer_input [$driver getInst]]
    if {$driver_input eq "" || [$driver_input getNet] eq "NULL"} {
        return "[$top getName] hangs on [[$driver getInst] getName], not a plain clock buffer"
    }
    set to_net [$driver_input getNet]
    set branch [pull_branch_ports $top $ports]
    $top_input disconnect
    $top_input connect $to_net
    skew_refresh
    set why ""
    if {[pull_worst_slew $to_net] > $slew} {
        set why [format "moving %s onto %s would break the clock slew there (%.1f ps)" [$top getName] \
            [$to_net getName] [pull_worst_slew $to_net]]
    } elseif {[pull_worst_slew [skew_output_net $top]] > $slew} {
        set why [format "moving %s up would break the clock slew below it (%.1f ps)" [$top getName] \
            [pull_worst_slew [skew_output_net $top]]]
    } else {
        foreach pin $branch {
            set offset [expr {[skew_arrival $pin] - $mean}]
            if {$offset < -$room} {
                set why [format "moving %s up would clock %s %.1f ps before the mean" [$top getName] $pin [expr {-$offset}]]
                break
            }
        }
    }
    if {$why ne ""} {
        $top_input disconnect
        $top_input connect $from_net
        skew_refresh
    }
    return $why
}

skew_refresh
set pull_ports [skew_port_registers]
set pull_means [skew_means]
set pull_removed 0
set pull_moved 0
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
    # The run is spent: take the branch up the tree
    set levels 0
    while {$offset > $pull_room && $levels < $pull_levels} {
        set why [pull_branch_up $clock_iterm $pull_ports $mean $pull_room $pull_slew]
        if {$why ne ""} {
            append reason "; $why"
            break
        }
        incr levels
        incr pull_moved
        set offset [expr {[skew_arrival $clock_pin] - $mean}]
    }
    if {$offset <= $pull_room} {
        set reason "within the room"
    } elseif {$levels == $pull_levels && $levels > 0} {
        append reason "; $levels levels up, the most allowed"
    }
    puts [format "port_register_pull: %s %.1f -> %.1f ps after %s's mean, %d buffers taken out, %d levels up (%s)" \
        $name $before $offset $clock_name $steps $levels $reason]
}
set pull_means [skew_means]
lassign [skew_port_offsets $pull_ports $pull_means] late early count
puts [format "port_register_pull: %d port registers late, %d buffers taken out, %d branches moved up; %d port registers %.1f to %.1f ps from their clock's mean" \
    $pull_registers $pull_removed $pull_moved $count $early $late]
