# Routed database ECO: slew repair by choice, sourced by flow/common/eco.tcl where ECO_SLEW_CHOICE_BUFFERS is set

# Slew repair of the nets on setup-critical paths, one net at a time and by choice. On such a net
# repair_design builds a chain of small repeaters that costs more than the slew it mends, and no single
# remedy served every net. On R-16's top, in scratch sessions on its routed database (figures at the slow
# corner, on the placement estimate of the nets built; runs/r17_top_eco.rst, trials T-7):
#   - the slew repair of all 494 nets took setup from -39.5 to -192.4 ps. The worst paths of all 204
#     endpoints that failed at sign-off after the ECO (-82.1 ps) ran through cells that the ECO added,
#     201 of them through buffers that the slew repair added. The AOI221x1 output _27479_ (7.7 fF,
#     121.6 ps at its loads before the ECO) got seven BUFx3 in a row, 141 ps against 104 ps before;
#   - leaving out the 141 nets within 100 ps of a setup miss kept setup at -39.5 ps, with 307 slew pins;
#   - one BUFx12f beside the driver of each of those 141 nets gave -62.3 ps and 108 slew pins, and
#     -48.7 ps and 87 slew pins after the setup repair (commit 341644f built that in the stage): the big
#     buffer's input loads a weak driver, so its slew moves to the driver's side;
#   - repair_design on those nets with the buffers below BUFx8 set do-not-use built chains of BUFx8
#     (-797.8 ps).
# So each such net gets the candidate that serves it best: every candidate is built, timed and taken back, and
# the chosen one is built again. The candidates: one buffer beside the driver, of each cell that
# ECO_SLEW_CHOICE_BUFFERS names; repair_design's repair of that net alone (rsz::repair_net_cmd, 20% margins);
# the timer-driven rebuffering of repair_timing's setup moves (rsz::rebuffer_net); and nothing. A candidate
# may not take the net's worst setup slack below the slack that it has unrepaired, or below
# ECO_SLEW_CHOICE_GUARD ps where it has more; of those left, the one with the fewest pins over
# ECO_SLEW_CHOICE_TARGET ps in the tree (the driver's inputs, the driver, the buffers built and the loads)
# wins, then the one with the most slack. The unrepaired net is timed last, on its placement estimate as the
# candidates are, so that all are compared on one footing: the resizer's commands estimate the nets that they
# change, and a net is never estimated by hand (est::estimate_parasitic_net, called from Tcl on the slice's
# routed database and extraction, crashed in computeAverageCutResistance). The driver cell is held during the
# repair candidates: a cell that they resize cannot be taken back here, since the timer's own replace_cell
# leaves the estimates in a state that the repair commands then refuse (EST-0104), and the setup repair that
# follows resizes where it pays. remove_buffers is given each instance as an argument of its own and its count
# is checked: given none that it finds, it removes every buffer of the design (seen on the slice's placed
# database in a scratch session, 27,317 cells to 21,516).
#
# In a scratch ECO session on the slice's routed database with its two slew-missing nets taken as critical,
# the rebuffering was chosen on both: +26.3 and +55.6 ps with no pin over 48 ps, where unrepaired they read
# +25.7 and +24.0 ps with 5 and 19 pins over; one BUFx12f read +16.8 and +24.3 ps, and repair_design on the
# net alone -4.9 and -44.9 ps.

# The named nets that carry no clock: a net belongs to the clock tree where the timer finds a clock at any of
# its pins. The slew choice never rebuffers the tree. A name that the timer does not find once stops the stage.
proc choice_data_nets {names} {
    set data {}
    foreach name $names {
        set nets [get_nets -quiet $name]
        if {[llength $nets] != 1} {
            error "eco: net $name matches [llength $nets] nets in the timer"
        }
        set clock 0
        foreach pin [get_pins -quiet -of_objects $nets] {
            if {[sta::is_clock $pin]} {
                set clock 1
                break
            }
        }
        if {!$clock} {
            lappend data $name
        }
    }
    return $data
}

# The driver pin (a cell output or an input port) of a timer net, or "" where it has none or several
proc choice_driver {net} {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers $port
        }
    }
    return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

# Whether a timer object is a port: the timer has no is_port property on ports, only on pins
proc choice_is_port {object} {
    return [string match *_p_Port $object]
}

# The timer net on a driver pin or port. The timer gives no net of a port, so a port's is found by name
# through the database.
proc choice_net {driver} {
    if {[choice_is_port $driver]} {
        set bterm [$::block findBTerm [get_full_name $driver]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: no net on port [get_full_name $driver]"
        }
        return [get_nets [[$bterm getNet] getName]]
    }
    return [get_nets -quiet -of_objects $driver]
}

# The pins and ports that a net loads
proc choice_loads {net driver} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        # The ports come below, as ports; their top-level pins are left out here
        if {$pin ne $driver && ![get_property $pin is_port]} {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {$port ne $driver} {
            lappend loads $port
        }
    }
    return $loads
}

# The tree between a driver and the loads named: its nets, and the cells on it that are not among the loads'
# cells (the buffers that a candidate built). A cell of the tree has one output.
proc choice_tree {driver load_cells} {
    set nets {}
    set cells {}
    set todo [list [choice_net $driver]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "" || $net in $nets} {
            continue
        }
        lappend nets $net
        foreach pin [choice_loads $net $driver] {
            if {[choice_is_port $pin] || [get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] in $load_cells || $cell in $cells} {
                continue
            }
            lappend cells $cell
            foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend todo [get_nets -quiet -of_objects $out]
            }
        }
    }
    return [list $nets $cells]
}

# Figures of the tree under a driver: the driver's worst setup slack (ps) and the pins over the slew target,
# the driver cell's inputs among them
proc choice_figures {driver load_cells target} {
    lassign [choice_tree $driver $load_cells] nets cells
    set pins {}
    if {![choice_is_port $driver]} {
        set pins [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    foreach net $nets {
        set pins [concat $pins [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    }
    set over 0
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            continue
        }
        if {$slew > $target} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
        }
    }
    set slack [get_property $driver slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        set slack 1e9
    }
    return [list $slack $over $worst]
}

# The masters of the driver's cell and of the loads' cells, to take a candidate's resizing back
proc choice_masters {driver load_cells} {
    set masters {}
    if {![choice_is_port $driver]} {
        set cell [get_cells -of_objects $driver]
        lappend masters [get_full_name $cell] [get_property $cell ref_name]
    }
    foreach name $load_cells {
        set cell [get_cells $name]
        lappend masters $name [get_property $cell ref_name]
    }
    return $masters
}

proc choice_restore {driver load_cells masters} {
    lassign [choice_tree $driver $load_cells] nets cells
    if {[llength $cells]} {
        # remove_buffers takes each instance as an argument of its own; given none that it finds, it removes
        # every buffer of the design, so the count is checked around it
        set before [llength [get_cells -quiet $cells]]
        if {$before != [llength $cells]} {
            error "eco: [llength $cells] cells to take back, [llength $before] found"
        }
        set total [$::block getInsts]
        set total [llength $total]
        remove_buffers {*}$cells
        set removed [expr {$total - [llength [$::block getInsts]]}]
        if {$removed != [llength $cells]} {
            error "eco: remove_buffers took $removed cells for [llength $cells]"
        }
    }
    foreach {name master} $masters {
        set cell [get_cells $name]
        if {[get_property $cell ref_name] ne $master} {
            error "eco: a candidate resized $name from $master to [get_property $cell ref_name]"
        }
    }
    lassign [choice_tree $driver $load_cells] nets cells
    if {[llength $cells]} {
        error "eco: [llength $cells] cells left under [get_full_name $driver] after taking a candidate back"
    }
}

# Build one candidate on the tree under a driver
proc choice_build {driver kind arg} {
    set net [choice_net $driver]
    switch -- $kind {
        none {}
        buffer {
            set db [expr {[choice_is_port $driver] ? [sta::sta_to_db_port $driver] : [sta::sta_to_db_pin $driver]}]
            # Beside a port's pin, a block's pin (a slice's output: the block's middle is no place for a
            # buffer) or a standard cell
            if {[choice_is_port $driver]} {
                set box [[lindex [$db getBPins] 0] getBBox]
            } elseif {[[[$db getInst] getMaster] isBlock]} {
                set box [$db getBBox]
            } else {
                set box [[$db getInst] getBBox]
            }
            set dbu [$::block getDefUnits]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr ::choice_count
            insert_buffer -buffer_cell $arg -net $net -location [list $x $y] \
                -buffer_name eco_choice_$::choice_count -net_name eco_choice_net_$::choice_count
        }
        repair - rebuffer {
            # The driver is held, since a resized cell cannot be taken back here: the timer's own resizing
            # leaves the estimates in a state that the repair commands refuse (EST-0104)
            set cell [expr {[choice_is_port $driver] ? "" : [get_cells -of_objects $driver]}]
            if {$cell ne ""} {
                set_dont_touch $cell
            }
            if {$kind eq "repair"} {
                rsz::repair_net_cmd $net 0 20 20
            } else {
                rsz::rebuffer_net $driver
            }
            if {$cell ne ""} {
                unset_dont_touch $cell
            }
        }
        default {
            error "eco: unknown candidate $kind"
        }
    }
}

# Choose and build the slew repair of each named net. Returns the count of nets by the kind of candidate
# taken. guard is the slack (ps) down to which a candidate may take a net with more slack; below it, no
# candidate may lower the net's slack.
proc choose_slew_repairs {names buffers target guard} {
    set taken [dict create]
    foreach name $names {
        set net [get_nets $name]
        set driver [choice_driver $net]
        if {$driver eq ""} {
            error "eco: net $name has no single driver"
        }
        set load_cells {}
        foreach pin [choice_loads $net $driver] {
            if {![choice_is_port $pin]} {
                lappend load_cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set load_cells [lsort -unique $load_cells]
        set masters [choice_masters $driver $load_cells]
        # The unrepaired net comes last: by then a candidate taken back has left it on its placement
        # estimate, as the candidates are, so that all are compared on one footing
        set candidates {}
        foreach cell $buffers {
            lappend candidates buffer $cell
        }
        lappend candidates repair {} rebuffer {} none {}
        set results {}
        set tried {}
        foreach {kind arg} $candidates {
            set label $kind[expr {$arg eq "" ? "" : " $arg"}]
            # A candidate that its command refuses is taken back and left out (its message is logged)
            if {[catch {choice_build $driver $kind $arg} message]} {
                lappend tried "$label refused: $message"
                choice_restore $driver $load_cells $masters
                continue
            }
            lassign [choice_figures $driver $load_cells $target] slack over worst
            lappend tried [format "%s slack %.1f over %d worst %.1f" $label $slack $over $worst]
            lappend results [list $kind $arg $slack $over $worst]
            choice_restore $driver $load_cells $masters
        }
        set floor [expr {min([lindex $results end 2], $guard)}]
        # Among equals the unrepaired net wins, then the candidates in the order tried
        set best ""
        foreach result [concat [lrange $results end end] [lrange $results 0 end-1]] {
            lassign $result kind arg slack over worst
            if {$slack >= $floor
                    && ($best eq "" || $over < [lindex $best 3] || ($over == [lindex $best 3] && $slack > [lindex $best 2]))} {
                set best $result
            }
        }
        set results $tried
        lassign $best kind arg slack over worst
        choice_build $driver $kind $arg
        lassign [choice_figures $driver $load_cells $target] slack2 over2 worst2
        puts [format "eco: choice %s: %s%s, slack %.1f ps, %d pins over %.0f ps (worst %.1f ps); tried: %s" \
            $name $kind [expr {$arg eq "" ? "" : " $arg"}] $slack2 $over2 $target $worst2 [join $results "; "]]
        dict incr taken $kind
    }
    return $taken
}
