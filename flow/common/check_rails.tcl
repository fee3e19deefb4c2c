# Supply rail feed check

# A followpin rail that pdngen does not join to the straps above is fed only along its own M1 and M2, and
# its cells drop far more than their neighbours: on R-11's top the first VSS rail above each row of slices
# had no via up for 86.4 um, since pdngen keeps the M5 straps clear of the slices' M5 pins there, and its
# cells read 2.57% against 1.07% elsewhere. This finds the longest span of every rail without a via to M3
# and fails where one is longer than RAILS_LIMIT um.

read_db $::env(RAILS_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit [expr {round($::env(RAILS_LIMIT) * $dbu)}]
set report [open $::env(RAILS_REPORT) w]
set failed 0

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "check_rails: no supply net $name"
    }

    # Rails on M2 and the vias from M2 to M3, by the rail's centre line
    set rails [dict create]
    set vias [dict create]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    dict lappend vias $y [expr {([$shape xMin] + [$shape xMax]) / 2}]
                }
            } elseif {[[$shape getTechLayer] getName] eq "M2" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
                dict lappend rails $y [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    if {[dict size $rails] == 0} {
        error "check_rails: $name has no followpin rail on M2"
    }

    # Longest span of each rail segment between its ends and its vias
    set spans {}
    dict for {y segments} $rails {
        set xs [expr {[dict exists $vias $y] ? [lsort -integer [dict get $vias $y]] : {}}]
        foreach segment $segments {
            lassign $segment x0 x1
            set previous $x0
            set longest 0
            foreach x $xs {
                if {$x < $x0 || $x > $x1} {
                    continue
                }
                set longest [expr {max($longest, $x - $previous)}]
                set previous $x
            }
            set longest [expr {max($longest, $x1 - $previous)}]
            lappend spans [list $longest $y $x0 $x1]
        }
    }
    set spans [lsort -integer -decreasing -index 0 $spans]
    set over 0
    foreach span $spans {
        if {[lindex $span 0] > $limit} {
            incr over
        }
    }

    puts $report "$name: [llength $spans] rail segments, $over with a span over $::env(RAILS_LIMIT) um"
    foreach span [lrange $spans 0 9] {
        lassign $span longest y x0 x1
        puts $report [format "  %.2f um without a via at y = %.3f um (rail from x = %.2f to %.2f um)" \
            [expr {double($longest) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
    }
    set worst [lindex $spans 0]
    puts [format "check_rails: %s, %d rail segments, longest span %.2f um at y = %.3f um, %d over %s um" \
        $name [llength $spans] [expr {double([lindex $worst 0]) / $dbu}] [expr {double([lindex $worst 1]) / $dbu}] \
        $over $::env(RAILS_LIMIT)]
    if {$over > 0} {
        set failed 1
    }
}
close $report

if {$failed} {
    puts "check_rails: FAIL, see $::env(RAILS_REPORT)"
    exit 1
}
puts "check_rails: PASS"
