# Clock slew repair

# The tree builder sizes leaves to the library's limits, not to the specification's 40 ps clock transition,
# and it leaves memory clock pins (25 fF) on shared nets. This pass works on the built tree with the current
# parasitics: every memory clock pin gets its own driver beside it, a driver port gets a buffer beside the
# port, and any clock net whose worst pin slew is above CLOCK_SLEW_TARGET gets its driver sized up or, at the
# largest size, cloned by location so that each copy drives the loads on its own side, or given a repeater
# halfway along the wire to a single load. Clones stay on the driver's level, so the loads keep their latency.

set clock_target_ps $::env(CLOCK_SLEW_TARGET)
set clock_target [sta::time_sta_ui [expr {$clock_target_ps * 1e-12}]]
set ::clock_block [ord::get_db_block]
set clock_dbu [$::clock_block getDbUnitsPerMicron]
set clock_memory_driver $::env(CLOCK_MEMORY_DRIVER)
set clock_port_driver $::env(CLOCK_PORT_DRIVER)
# Rounds of repair: each round works on the nets that the last one left over. The slice's tree needs fewer
# than 16; on R-8's placement the top's count still fell by two to four nets a round at round 16.
set clock_rounds 32

# Sizes that a driver can grow to, smallest first, by cell family
# Flow hooks are sourced inside a procedure, so what the procedures below share is global.
set ::clock_size_ladders [list \
    [list BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24] \
    [list ICGx1 ICGx2 ICGx3 ICGx4 ICGx5] \
    [list CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20]]

proc clock_worst_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc clock_pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the clock network's driver pins and their loads
proc clock_network_nets {} {
    set nets {}
    foreach net [$::clock_block getNets] {
        set sig [$net getSigType]
        if {$sig in {POWER GROUND}} continue
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} continue
        set port ""
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {![llength $bterms]} continue
            set port [lindex $bterms 0]
        }
        lappend nets [list $net $driver $port $loads]
    }
    return $nets
}

# The worst slew at a cell's clock inputs
proc clock_input_worst {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        set worst [expr {max($worst, [clock_worst_slew $pin])}]
    }
    return $worst
}

proc clock_net_worst {loads} {
    set worst 0.0
    foreach iterm $loads {
        set worst [expr {max($worst, [clock_worst_slew [sta::find_pin [$iterm getName]]])}]
    }
    return $worst
}

# Find the next size of a driver, or nothing at the top of its ladder
proc clock_next_size {master_name} {
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
        return ""
    }
    foreach ladder $::clock_size_ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            return "[lindex $ladder [expr {$index + 1}]]_$suffix"
        }
    }
    return ""
}

# Split loads into two groups across the longer side of their box
proc clock_split_loads {loads} {
    set points {}
    foreach iterm $loads {
        lappend points [list $iterm {*}[clock_pin_point $iterm]]
    }
    set xs [lmap entry $points {lindex $entry 1}]
    set ys [lmap entry $points {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    list [lmap entry [lrange $points 0 [expr {$half - 1}]] {lindex $entry 0}] \
        [lmap entry [lrange $points $half end] {lindex $entry 0}]
}

proc clock_centroid {loads} {
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [clock_pin_point $iterm] px py
        incr x $px
        incr y $py
    }
    list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Clone a driver onto the same inputs, and move one group of its loads to the clone
proc clock_clone {driver loads} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set count [incr ::clock_clones]
    set clone [odb::dbInst_create $::clock_block $master "clock_clone_$count"]
    set net [odb::dbNet_create $::clock_block "clock_clone_net_$count"]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_net [$iterm getNet]
        if {$iterm eq $driver} {
            [$clone findITerm [$mterm getName]] connect $net
        } elseif {$pin_net ne "NULL"} {
            [$clone findITerm [$mterm getName]] connect $pin_net
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [clock_centroid $loads] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
}

# Give each memory clock pin a driver of its own
set clock_memory_pins {}
foreach inst [$::clock_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            lappend clock_memory_pins $iterm
        }
    }
}
set clock_memory_buffers 0
foreach iterm $clock_memory_pins {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads == 1 && $driver ne "" && [string match clock_memory_driver_* [$driver getName]]} continue

    # Put the driver just outside the macro, across the edge nearest the pin
    lassign [clock_pin_point $iterm] x y
    set box [$inst getBBox]
    set gap [expr {2 * $clock_dbu}]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    insert_buffer -net [$net getName] -load_pins [list [$iterm getName]] -buffer_cell $clock_memory_driver \
        -location [list [expr {double($bx) / $clock_dbu}] [expr {double($by) / $clock_dbu}]] \
        -buffer_name "clock_memory_driver_[incr clock_memory_buffers]"
}
puts "clock_repair: [llength $clock_memory_pins] memory clock pins, $clock_memory_buffers given their own driver"

# Rebuild the timing graph after a round of edits, then estimate the parasitics again. Without the rebuild the
# top's repair read, at a load moved behind a new repeater, the slew from before the edit in every later round
# (246.6 ps, the raw tree's worst, where a fresh session read 11 ps), took the repeater's pins for pins outside
# the clock network, and grew chains of up to 24 repeaters (C-3).
proc clock_refresh {} {
    sta::network_changed_non_sdc
    estimate_parasitics -placement
}

# Repair nets over the target, several rounds, since a clone loads the net above it
clock_refresh
set ::clock_clones 0
set clock_resized 0
set clock_port_buffers 0
set clock_repeaters 0
set over {}
set held {}
set round 0
for {set round 1} {$round <= $clock_rounds} {incr round} {
    set over {}
    set held {}
    foreach entry [clock_network_nets] {
        lassign $entry net driver port loads
        set worst [clock_net_worst $loads]
        if {$worst <= $clock_target} continue
        # A driver whose own clock input is over the target passes that slew on, whatever it drives: the net
        # above it is repaired first. Without this rule a repeater went in below such a driver in every round,
        # and on one placement 163 chains of up to 24 repeaters grew under clones of one overloaded net.
        if {$driver ne "" && [clock_input_worst [$driver getInst]] > $clock_target} {
            lappend held [list $worst $net $driver $port $loads]
            continue
        }
        lappend over [list $worst $net $driver $port $loads]
    }
    puts "clock_repair: round $round, [expr {[llength $over] + [llength $held]}] clock nets over $clock_target_ps ps,\
        [llength $held] of them behind a driver whose input is over"
    if {![llength $over]} break

    # Sort the nets by repair. Buffers are inserted first, since insert_buffer stops (EST-0104) once sizing and
    # cloning have left parasitics to update.
    set ports {}
    set repeats {}
    set resizes {}
    set clones {}
    foreach entry $over {
        lassign $entry worst net driver port loads
        if {$port ne ""} {
            if {[llength $loads] == 1 && [string match clock_port_driver_* [[[lindex $loads 0] getInst] getName]]} {
                puts "clock_repair: port [$port getName] at [format %.1f $worst] ps already drives its own buffer"
            } else {
                lappend ports $entry
            }
            continue
        }
        set bigger [clock_next_size [[[$driver getInst] getMaster] getName]]
        if {$bigger ne "" && [get_lib_cells -quiet */$bigger] ne ""} {
            lappend resizes [list $driver $bigger]
        } elseif {[llength $loads] >= 2} {
            lappend clones $entry
        } else {
            lappend repeats $entry
        }
    }

    # Buffer each port where it enters
    foreach entry $ports {
        lassign $entry worst net driver port loads
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $clock_dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $clock_dbu}]
        insert_buffer -net [$net getName] -buffer_cell $clock_port_driver -location [list $x $y] \
            -buffer_name "clock_port_driver_[incr clock_port_buffers]"
    }

    # Put a repeater halfway along a long wire to a single load, a BUFx24 behind a clock gate
    foreach entry $repeats {
        lassign $entry worst net driver port loads
        set load [lindex $loads 0]
        lassign [clock_pin_point $driver] dx dy
        lassign [clock_pin_point $load] lx ly
        set cell [[[$driver getInst] getMaster] getName]
        if {![get_property [lindex [get_lib_cells */$cell] 0] is_buffer]} {
            set cell $clock_port_driver
        }
        insert_buffer -net [$net getName] -load_pins [list [$load getName]] -buffer_cell $cell \
            -location [list [expr {($dx + $lx) / 2.0 / $clock_dbu}] [expr {($dy + $ly) / 2.0 / $clock_dbu}]] \
            -buffer_name "clock_repeater_[incr clock_repeaters]"
    }

    # Size up, or clone a driver at its largest size
    foreach resize $resizes {
        lassign $resize driver bigger
        replace_cell [[$driver getInst] getName] [lindex [get_lib_cells */$bigger] 0]
        incr clock_resized
    }
    foreach entry $clones {
        lassign $entry worst net driver port loads
        lassign [clock_split_loads $loads] near far
        clock_clone $driver $far
    }
    clock_refresh
}
puts "clock_repair: $clock_resized drivers sized up, $::clock_clones clones, $clock_repeaters repeaters,\
    $clock_port_buffers port buffers"
set over [concat $over $held]
if {[llength $over]} {
    puts "clock_repair: [llength $over] clock nets still over $clock_target_ps ps after round [expr {min($round, $clock_rounds)}]"
    foreach entry [lsort -real -decreasing -index 0 $over] {
        lassign $entry worst net driver port loads
        puts [format "clock_repair: left %s at %.1f ps, %d loads" [$net getName] $worst [llength $loads]]
    }
}
