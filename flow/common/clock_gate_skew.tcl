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

# Choose the gates and the delay that each may take, on the tree as it stands
skew_refresh
set ::skew_dbu $skew_dbu
set ::skew_cell $skew_cell
set ::skew_buffers 0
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
    puts [format "clock_gate_skew: %s enable %.1f -> %.1f, %d registers launching at worst %.1f: %d buffers, clock %.1f later" \
        [$inst getName] $enable_slack [get_property [sta::find_pin [$inst getName]/ENA] slack_max] $nregs $launch \
        $count [expr {[skew_arrival [$inst getName]/CLK] - $start}]]
}
puts "clock_gate_skew: $skew_gates clock gates delayed with $::skew_buffers buffers ($skew_cell)"
