# Clock-gate split by location, before the tree is built

# The tree builder gives each clock gate's output net a tree of its own and then balances the gate's clock
# pin against the other sinks of its parent tree. A gate whose registers are spread far gets a deep tree
# under it, so its clock pin is clocked early by that depth while its registers are clocked at the common
# latency, and its enable loses the same time. On the release run's tree (R-13) the four dispatch load gates
# each clocked 128 registers spread over up to 63 by 130 um through nine levels of BUFx24 under the gate: in
# the enable's setup check the gate's clock pin was clocked 404.8 ps before the constraints' reference
# register (the gate at its early arrival, the reference at its late one), and the enable from the budgeted
# dispatch ready input missed by up to 112.5 ps after repair. A later clock at the gate would make
# its registers late too, and those are port registers held to the port-skew limit.
#
# The specification's leaf limits hold a leaf to about 40 um. This pass gives every clock gate whose
# registers lie farther apart than CLOCK_GATE_SPLIT_SPAN (um, in x or in y) copies of itself by location:
# the loads are halved along the longer side of their bounding box, at the median, until every group fits
# the span, and each group gets its own copy of the gate on the same clock, enable and test enable, placed
# at the group's centre, with a gated net of its own. The tree under each copy is then shallow, and the
# builder balances the copies' clock pins against the rest of the tree from above. Every copy computes the
# same gated clock as the original, so each register keeps its clock and enable.
#
# Settings (environment):
#   CLOCK_GATE_SPLIT_SPAN  the largest extent of one gate's loads in x and in y, in um (required)

if {![info exists ::env(CLOCK_GATE_SPLIT_SPAN)] || ![string is double -strict $::env(CLOCK_GATE_SPLIT_SPAN)] ||
    $::env(CLOCK_GATE_SPLIT_SPAN) <= 0} {
    error "clock_gate_split.tcl: CLOCK_GATE_SPLIT_SPAN must be a positive number of um"
}
set ::split_block [ord::get_db_block]
set split_span [expr {round($::env(CLOCK_GATE_SPLIT_SPAN) * [$::split_block getDbUnitsPerMicron])}]
set split_dbu [$::split_block getDbUnitsPerMicron]

# Centre of a pin's shape
proc split_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Extent of a group of {iterm x y} items: {xmin ymin xmax ymax}
proc split_extent {items} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

# Halve a group along its longer side at the median until each part fits the span
proc split_groups {items span} {
    lassign [split_extent $items] x0 y0 x1 y1
    if {($x1 - $x0 <= $span && $y1 - $y0 <= $span) || [llength $items] < 2} {
        return [list $items]
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_groups [lrange $sorted $half end] $span]
}

proc split_centre {items} {
    set sx 0
    set sy 0
    foreach item $items {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
    }
    list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

# The clock gates, found by their output pin, and their loads
set split_gates {}
foreach inst [$::split_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$inst findITerm ENA] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [$gclk getNet]
    if {$net eq "NULL"} continue
    lappend split_gates $inst
}
if {![llength $split_gates]} {
    error "clock_gate_split.tcl: the design has no clock gate"
}

set split_copies 0
set split_count 0
foreach inst $split_gates {
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend items [list $iterm {*}[split_point $iterm]]
    }
    if {[llength $items] < 2} continue
    lassign [split_extent $items] x0 y0 x1 y1
    set groups [split_groups $items $split_span]
    if {[llength $groups] < 2} continue
    incr split_count

    # The original keeps the first group; each other group gets a copy
    set k 0
    foreach group $groups {
        lassign [split_centre $group] cx cy
        if {$k == 0} {
            $inst setLocation $cx $cy
            incr k
            continue
        }
        set name "[$inst getName]_split$k"
        set copy [odb::dbInst_create $::split_block [$inst getMaster] $name]
        if {$copy eq "NULL"} {
            error "clock_gate_split.tcl: could not create $name"
        }
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm isOutputSignal]} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
        set copy_net [odb::dbNet_create $::split_block "[$net getName]_split$k"]
        if {$copy_net eq "NULL"} {
            error "clock_gate_split.tcl: could not create the net of $name"
        }
        $copy_net setSigType [$net getSigType]
        [$copy findITerm GCLK] connect $copy_net
        foreach item $group {
            set load [lindex $item 0]
            $load disconnect
            $load connect $copy_net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr split_copies
        incr k
    }
    puts [format "clock_gate_split: %s, %d loads over %.1f x %.1f um, in %d groups" [$inst getName] \
        [llength $items] [expr {($x1 - $x0) / double($split_dbu)}] [expr {($y1 - $y0) / double($split_dbu)}] \
        [llength $groups]]
}
global_connect
puts "clock_gate_split: [llength $split_gates] clock gates, $split_count split, $split_copies copies added"
