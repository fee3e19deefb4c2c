# Clock-gate skew after the tree

# The tree builder clocks each clock gate earlier than its registers by the depth of the tree under the
# gate, so an enable that arrives late, such as one from a budgeted input, misses setup at the gate even
# where the registers that the gate clocks have time to spare. This pass moves such a gate and all of its
# registers later together: it puts a chain of buffers ahead of the gate's clock pin, which delays the
# gate's clock and everything below it by the same amount. The delay asked of a gate is its enable's miss
# plus CLOCK_GATE_SKEW_MARGIN, and it is never more than the worst setup slack of the paths that its
# registers launch, less the same margin (the first buffer's delay may reach into that margin), so no path
# leaving the group is made to miss. Paths into the group gain setup time and lose hold time, which the hold
# repair that follows restores. Each chain drives only the gate's clock pin, beside it.
#
# Settings (environment):
#   CLOCK_GATE_SKEW_MARGIN  margin in ps, by default 20
#   CLOCK_GATE_SKEW_CELL    the chain's buffer, by default BUFx4f_ASAP7_75t_L
#   CLOCK_GATE_SKEW_MAX     the most delay put ahead of one gate, in ps, by default 200
#   CLOCK_GATE_SKEW_PORT_ROOM  how far a port register may be clocked after the mean register arrival of its
#                           clock, in ps; unset, port registers are not looked at
#
# The constraints' reference register. The port budgets count from the register whose clock arrives nearest
# the mean (at_mean_arrival in the constraints), chosen when they are read. On R-11, where the tree stage
# repaired in the same session, that register (gen_ingress[1] entry 1, stored[37]) sat under a gate that
# this pass then delayed by 37 ps, so every port budget of the flow from the tree on counted from a clock 37
# ps later than the one it was chosen at. The top's tree stage now repairs in a second session that reads
# the constraints on the finished tree (flow/amm_top/post_cts.tcl), so the pass may move the reference; it
# reports where the reference ends up against the mean, since its own readings of the enables after the
# move count from it. (R-12 left alone any gate that clocked the reference; in the release run that held
# back dispatch channel 1's load gate with its enable at -222.1 ps, and the guard was taken out.)
#
# Port registers. Sign-off holds every register on a port path (one that captures from an input with an
# input delay or launches to an output with an output delay) within the port-skew limit of the mean clock
# arrival of all registers. On R-11's top this pass delayed the four dispatch load gates by 93 to 126 ps,
# and their 512 output registers then sat up to 121.9 ps after the mean at SS against 62.5 ps, while every
# other port register lay within 55.6 ps. With CLOCK_GATE_SKEW_PORT_ROOM set, a gate's delay is also capped
# at that room less the latest of its port registers' offsets from the mean, as the tree stands before the
# pass. The chains only raise the mean, which makes the late offsets smaller than the cap assumed; the
# early side is reported after the pass.

proc skew_env {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    return $default
}

set skew_margin [sta::time_sta_ui [expr {[skew_env CLOCK_GATE_SKEW_MARGIN 20] * 1e-12}]]
set skew_max [sta::time_sta_ui [expr {[skew_env CLOCK_GATE_SKEW_MAX 200] * 1e-12}]]
set skew_cell [skew_env CLOCK_GATE_SKEW_CELL BUFx4f_ASAP7_75t_L]
if {[get_lib_cells -quiet */$skew_cell] eq ""} {
    error "clock_gate_skew.tcl: no cell $skew_cell"
}
set ::skew_block [ord::get_db_block]
set skew_dbu [$::skew_block getDbUnitsPerMicron]

proc skew_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The registers below a clock pin's cell, through buffers, inverters and further gates
proc skew_registers {inst depth} {
    if {$depth > 64} {
        error "clock_gate_skew.tcl: clock network deeper than 64 cells below [$inst getName]"
    }
    set net [skew_output_net $inst]
    if {$net eq ""} {
        return {}
    }
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        set load [$iterm getInst]
        if {[get_property $pin is_register_clock] && ![string match ICG* [[$load getMaster] getName]]} {
            lappend registers $load
        } elseif {[skew_output_net $load] ne ""} {
            lappend registers {*}[skew_registers $load [expr {$depth + 1}]]
        }
    }
    return $registers
}

# The worst setup slack of the paths that a group of registers launches
proc skew_launch_slack {registers} {
    set worst ""
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc skew_arrival {name} {
    get_property [sta::find_pin $name] arrival_max_rise
}

proc skew_refresh {} {
    sta::network_changed_non_sdc
    estimate_parasitics -placement
}

proc skew_chain {inst count} {
    set box [[$inst findITerm CLK] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $::skew_dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $::skew_dbu}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -net [[[$inst findITerm CLK] getNet] getName] -load_pins [list [$inst getName]/CLK] \
            -buffer_cell $::skew_cell -location [list $x $y] -buffer_name "clock_gate_skew_[incr ::skew_buffers]"
    }
}

# The port registers, as instance names: the registers that capture a timed path from an input or launch
# one to an output, read from the timer's paths (up to 1,000 startpoints an output) on the port's own clock,
# so that a port held by case analysis has none and a crossing to another clock's budget (the register
# port's read data, bounded by a maximum delay) does not count; the slices are left out.
proc skew_same_clock {path} {
    set start [get_property $path startpoint_clock]
    set end [get_property $path endpoint_clock]
    return [expr {$start ne "" && $end ne "" && [sta::get_name $start] eq [sta::get_name $end]}]
}
proc skew_port_registers {} {
    set registers [dict create]
    set pins {}
    set inputs [all_inputs -no_clocks]
    foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[skew_same_clock $path]} {
            lappend pins [get_property $path endpoint]
        }
    }
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        if {[skew_same_clock $path]} {
            lappend pins [get_property $path startpoint]
        }
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        # The timer names an instance without the database's escapes on its brackets
        set name [get_full_name $pin]
        set inst [$::skew_block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
        if {$inst eq "NULL"} {
            error "clock_gate_skew.tcl: no instance for pin $name"
        }
        if {[[$inst getMaster] isBlock]} continue
        dict set registers [$inst getName] 1
    }
    return $registers
}

# The clock of a register, by its clock pin, and each clock's mean arrival over its registers' clock pins,
# clock gates and hardened blocks left out, as sign-off takes it
proc skew_register_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
            return [list [get_full_name [lindex [get_property $pin clocks] 0]] [$iterm getName]]
        }
    }
    return {}
}
proc skew_means {} {
    set sums [dict create]
    foreach inst [$::skew_block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set clock [skew_register_clock $inst]
        if {![llength $clock]} continue
        lassign $clock name pin
        dict lappend sums $name [skew_arrival $pin]
    }
    set means [dict create]
    dict for {name arrivals} $sums {
        dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

# The latest and earliest offsets of the port registers from their clock's mean, as a list of late, early
# and count
proc skew_port_offsets {ports means} {
    set late ""
    set early ""
    set count 0
    foreach name [dict keys $ports] {
        set inst [$::skew_block findInst $name]
        if {$inst eq "NULL"} continue
        set clock [skew_register_clock $inst]
        if {![llength $clock] || ![dict exists $means [lindex $clock 0]]} continue
        set offset [expr {[skew_arrival [lindex $clock 1]] - [dict get $means [lindex $clock 0]]}]
        if {$late eq "" || $offset > $late} { set late $offset }
        if {$early eq "" || $offset < $early} { set early $offset }
        incr count
    }
    return [list $late $early $count]
}

# Choose the gates and the delay that each may take, on the tree as it stands
skew_refresh
set ::skew_dbu $skew_dbu
set ::skew_cell $skew_cell
set ::skew_buffers 0
set port_room ""
if {[skew_env CLOCK_GATE_SKEW_PORT_ROOM ""] ne ""} {
    set port_room [sta::time_sta_ui [expr {$::env(CLOCK_GATE_SKEW_PORT_ROOM) * 1e-12}]]
    set skew_ports [skew_port_registers]
    set skew_mean [skew_means]
    if {![dict size $skew_ports]} {
        error "clock_gate_skew.tcl: no port register found"
    }
    lassign [skew_port_offsets $skew_ports $skew_mean] late early count
    puts [format "clock_gate_skew: %d port registers, %.1f to %.1f ps from their clock's mean before the pass" \
        $count $early $late]
}
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    error "clock_gate_skew.tcl: the loaded constraints chose no reference register; read them with the tree built"
}

set chosen {}
foreach inst [$::skew_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set enable_slack [get_property [sta::find_pin $name/ENA] slack_max]
    if {$enable_slack >= 0} continue
    set registers [skew_registers $inst 0]
    if {![llength $registers]} continue
    set launch [skew_launch_slack $registers]
    if {$launch eq ""} continue
    set want [expr {min(-$enable_slack + $skew_margin, $launch - $skew_margin, $skew_max)}]
    if {$port_room ne ""} {
        set group_ports [dict create]
        foreach register $registers {
            if {[dict exists $skew_ports [$register getName]]} {
                dict set group_ports [$register getName] 1
            }
        }
        if {[dict size $group_ports]} {
            set group_late [lindex [skew_port_offsets $group_ports $skew_mean] 0]
            set room [expr {$port_room - $group_late}]
            if {$room < $want} {
                puts [format "clock_gate_skew: %s: %d port registers up to %.1f ps after the mean, delay capped from %.1f to %.1f" \
                    $name [dict size $group_ports] $group_late $want $room]
                set want $room
            }
        }
    }
    if {$want <= 0} {
        puts [format "clock_gate_skew: %s enable %.1f, its %d registers launch at worst %.1f: no room" \
            $name $enable_slack [llength $registers] $launch]
        continue
    }
    lappend chosen [list $inst $enable_slack [llength $registers] $launch $want [skew_arrival $name/CLK]]
}

# One buffer ahead of each chosen gate gives the delay of a step there; the rest of each chain follows from
# it, rounded down, so that no gate passes the room its launched paths leave by more than one step
foreach entry $chosen {
    skew_chain [lindex $entry 0] 1
}
skew_refresh
set counts {}
foreach entry $chosen {
    lassign $entry inst enable_slack nregs launch want start
    set step [expr {[skew_arrival [$inst getName]/CLK] - $start}]
    if {$step <= 0} {
        error "clock_gate_skew.tcl: a buffer ahead of [$inst getName]/CLK added no delay"
    }
    set more [expr {max(0, int(floor(($want - $step) / $step)))}]
    if {$more > 63} {
        error "clock_gate_skew.tcl: [$inst getName] would need [expr {$more + 1}] buffers"
    }
    skew_chain $inst $more
    lappend counts [expr {$more + 1}]
}
skew_refresh
set skew_gates 0
foreach entry $chosen count $counts {
    lassign $entry inst enable_slack nregs launch want start
    incr skew_gates
    puts [format "clock_gate_skew: %s enable %.1f -> %.1f, %d registers launching at worst %.1f: %d buffers, clock %.1f later (%.1f asked)" \
        [$inst getName] $enable_slack [get_property [sta::find_pin [$inst getName]/ENA] slack_max] $nregs $launch \
        $count [expr {[skew_arrival [$inst getName]/CLK] - $start}] $want]
}
puts "clock_gate_skew: $skew_gates clock gates delayed with $::skew_buffers buffers ($skew_cell)"
set means_after [skew_means]
foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    if {[dict exists $means_after $clock]} {
        puts [format "clock_gate_skew: reference %s at %.1f ps from %s's mean after the pass" [get_full_name $pin] \
            [expr {[skew_arrival [get_full_name $pin]] - [dict get $means_after $clock]}] $clock]
    }
}
if {$port_room ne ""} {
    lassign [skew_port_offsets $skew_ports $means_after] late early count
    puts [format "clock_gate_skew: %d port registers, %.1f to %.1f ps from their clock's mean after the pass" \
        $count $early $late]
}
