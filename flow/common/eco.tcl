# Routed database ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Start from the route stage's database ahead of its copy to 5_route.odb, so that a rerun starts from the same
# database and never repairs twice. The constraints are read only once the routed extraction is annotated
# (below): they count the port budgets from the register whose clock arrives nearest the mean
# (at_mean_arrival), chosen when they are read, and the written SDC of the stages before names the one
# chosen on the placement estimate after the tree. Sign-off chooses it on the extracted layout.
#
# With ECO_STEP=round (and ECO_ROUND, the round's number from 2), a further round starts from the repaired
# database that the round before it wrote, on that round's extraction, and repairs setup and hold alone where
# a corner's slack is below zero and below its figure before the stage; where none is, it changes nothing.
set step $::env(ECO_STEP)
if {$step ni {extract repair round}} {
    error "eco: unknown step $step"
}
if {$step eq "round" && ![regexp {^[2-9]$} [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : ""}]]} {
    error "eco: a further round needs ECO_ROUND, its number from 2 to 9"
}
set empty $::env(RESULTS_DIR)/5_4_eco_empty_$step.sdc
set handle [open $empty w]
puts $handle "# No constraints: flow/common/eco.tcl reads them once the extraction is annotated"
close $handle
load_design [expr {$step eq "round" ? "5_route.odb" : "5_3_fillcell.odb"}] [file tail $empty]
file delete $empty
set block [ord::get_db_block]

# Extract the routed wires into a SPEF
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
}

# Extraction rewrites the wires in memory, after which the router and check_drc read tens of thousands of
# false violations (71,022 on R-4's slice against 366 before). The routed database is therefore extracted in
# a session of its own, and the repair reads that SPEF.
set routed_spef $::env(OBJECTS_DIR)/5_4_eco_routed.spef
if {$step eq "extract"} {
    puts "eco: extracting the routed database"
    extract $routed_spef
    exit
}

# Annotate both corners with a SPEF
proc annotate {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Report electrical misses and the worst slack of each corner, and return the count of slew misses
proc report_figures {when} {
    puts "eco: figures $when"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set misses 0
    foreach corner $::env(CORNERS) {
        set file $::env(REPORTS_DIR)/5_4_eco_${when}_slew_$corner.rpt
        report_check_types -max_slew -violators -digits 2 -scenes $corner > $file
        report_check_types -max_capacitance -violators -digits 2 -scenes $corner \
            > $::env(REPORTS_DIR)/5_4_eco_${when}_cap_$corner.rpt
        set handle [open $file]
        set count [regexp -all {VIOLATED} [read $handle]]
        close $handle
        incr misses $count
        set setup [worst_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        set ::figures($when,$corner) [list $count $setup $hold]
        puts [format "eco: %s, %s corner: %d slew pins over the limit, worst setup %.1f ps, worst hold %.1f ps" \
            $when $corner $count $setup $hold]
    }
    puts [format "eco: %s: %d capacitance and %d fanout misses" $when \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $misses
}

# The nets with a pin over a slew or capacitance limit, read from the figures' reports of each corner. A pin
# is named as the timer prints it; the database escapes the brackets of an instance's name, and neither a
# port's nor a cell pin's. A line that names a pin the database does not hold stops the stage.
proc missing_nets {when} {
    set nets [dict create]
    foreach corner $::env(CORNERS) {
        foreach kind {slew cap} {
            set file $::env(REPORTS_DIR)/5_4_eco_${when}_${kind}_$corner.rpt
            set handle [open $file]
            set text [read $handle]
            close $handle
            set lines [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text]
            if {[llength $lines] / 2 != [regexp -all {VIOLATED} $text]} {
                error "eco: unparsed lines in $file"
            }
            foreach {line pin} $lines {
                set slash [string last / $pin]
                if {$slash < 0} {
                    set term [$::block findBTerm $pin]
                } else {
                    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} [string range $pin 0 [expr {$slash - 1}]]]]
                    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
                }
                if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                    error "eco: no net for pin $pin in $file"
                }
                dict set nets [[$term getNet] getName] 1
            }
        }
    }
    return [lsort [dict keys $nets]]
}

# The ports and pins that the loaded constraints hold at a constant value, as a list of kind (ports or
# pins), name and value. The timer still gives a net held constant its slew, which sign-off judges, but
# repair_design leaves such a net alone: on R-11's top the 20 landing-entry inputs that the top's slice pins
# dsp_data[11] and dsp_data[12] load, held at 0 by case analysis on those pins, read up to 152.2 ps at
# sign-off after an ECO that lifted only the ports. A set_case_analysis line that this does not read stops
# the stage.
proc case_objects {sdc} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set held {}
    foreach line [split $text \n] {
        if {![string match {set_case_analysis*} $line]} {
            continue
        }
        if {![regexp {^set_case_analysis ([01]) \[get_(ports|pins) (?:\{([^\s\{\}]+)\}|([^\s\[\]\{\}]+))\]$} $line \
                -> value kind braced bare]} {
            error "eco: unread case analysis in $sdc: $line"
        }
        lappend held $kind "$braced$bare" $value
    }
    return $held
}

# Lift or restore the case analysis that case_objects read
proc lift_case {held} {
    foreach {kind name value} $held {
        set objects [get_$kind $name]
        if {![llength $objects]} {
            error "eco: case analysis on $kind $name matches nothing"
        }
        unset_case_analysis $objects
    }
}
proc restore_case {held} {
    foreach {kind name value} $held {
        set_case_analysis $value [get_$kind $name]
    }
}

# Record each signal net's pins with their cells and places
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# The figures of each corner before the stage, read back from the figures file that the repair step wrote
# (the format that it writes below), into ::figures(before,CORNER). A line that this does not read, or a
# corner without its figures, stops the stage.
set figures_file $::env(REPORTS_DIR)/5_4_eco_figures.tsv
proc read_figures_before {file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "when\tcorner\tslew_pins\tsetup_ps\thold_ps"} {
        error "eco: $file has no header"
    }
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(before|after)\t(\w+)\t(\d+)\t(-?\d+\.\d+)\t(-?\d+\.\d+)$} $line -> when corner count setup hold]} {
            error "eco: unparsed line in $file: $line"
        }
        if {$when eq "before"} {
            set ::figures(before,$corner) [list $count $setup $hold]
        }
    }
    set misses 0
    foreach corner $::env(CORNERS) {
        if {![info exists ::figures(before,$corner)]} {
            error "eco: $file has no figures before the stage for the $corner corner"
        }
        incr misses [lindex $::figures(before,$corner) 0]
    }
    return $misses
}

# The slacks of the figures read at WHEN that are below zero and below their figures before the stage, each
# as a line of text
proc worse_figures {when} {
    set worse {}
    foreach corner $::env(CORNERS) {
        foreach kind {setup hold} index {1 2} {
            set before [lindex $::figures(before,$corner) $index]
            set now [lindex $::figures($when,$corner) $index]
            if {$now < 0 && $now < $before} {
                lappend worse [format "%s at the %s corner is worse after the stage: %.1f ps against %.1f ps before" \
                    $kind $corner $now $before]
            }
        }
    }
    return $worse
}

annotate [expr {$step eq "round" ? "$::env(OBJECTS_DIR)/5_4_eco_repaired.spef" : $routed_spef}]
set ::clock_tree_built 1
read_sdc $::env(AMM_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "eco: [lindex [split $key ,] 0] port budgets count from [get_full_name $::clock_arrival::chosen($key)]"
}
if {$step eq "round"} {
    set round $::env(ECO_ROUND)
    set misses_before [read_figures_before $figures_file]
    report_figures round$round
    set worse [worse_figures round$round]
    if {![llength $worse]} {
        puts "eco: round $round: no slack below zero and below its figure before the stage, nothing repaired"
        exit
    }
    foreach line $worse {
        puts "eco: round $round: $line"
    }
    file copy -force $figures_file $::env(REPORTS_DIR)/5_4_eco_figures_round[expr {$round - 1}].tsv
} else {
    set misses_before [report_figures before]
}

# Free the rows and track the changes for an incremental global route
remove_fillers
source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# Run repair_design on the named nets alone, every other signal net held do-not-touch for the while
proc repair_only {names args} {
    set marked {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]
            || [lsearch -exact -sorted $names [$net getName]] >= 0} {
            continue
        }
        $net setDoNotTouch 1
        lappend marked $net
    }
    puts "eco: repairing [llength $names] nets, [llength $marked] other nets held"
    repair_design {*}$args
    foreach net $marked {
        $net setDoNotTouch 0
    }
}

# The nets among those named that drive an output port
proc port_nets {names} {
    set ports {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports $name
                break
            }
        }
    }
    return [lsort $ports]
}

# The worst setup slack, in ps, of the paths through a net (at any of its pins or ports), or 1e9 where no
# constrained path passes. A net that the timer does not find once stops the stage.
proc net_setup_slack {name} {
    set nets [get_nets -quiet $name]
    if {[llength $nets] != 1} {
        error "eco: net $name matches [llength $nets] nets in the timer"
    }
    set worst 1e9
    foreach object [concat [get_pins -quiet -of_objects $nets] [get_ports -quiet -of_objects $nets]] {
        set slack [get_property $object slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Repair slew and capacitance on the nets with a pin over a limit, to 20% inside the limits. Unchanged nets
# are read from their extracted wires, which put the worst pin 2.6 ps above sign-off's reading, so a net
# under the limits here is left as it is. The nets that the repair builds are estimated from placement,
# which read the worst of their sinks at 86.5 ps on R-4's slice where extraction read 104.9 ps, 18% more,
# hence the margin. Every other signal net is marked do-not-touch for the repair alone: on R-11's top,
# repair_design on all nets counted 2,108 pins inside the margin against 1,099 over the limits (summed over
# the corners), inserted 2,782 buffers in 1,978 nets and took setup from +18.6 to -103.1 ps and hold from
# +5.6 to -27.6 ps. Left unset, the estimate comes from wire load models (EST-0027), and from global routes
# repair_design stopped on a net whose loaded route missed three of its four pins (RSZ-0074). Where
# nothing misses, the repair is left out: on R-7's slice it added 86 cells with no pin over a limit.
# A further round repairs no slew: it repairs setup and hold alone (below), on the repaired database's
# extraction, with the nets that its repairs build estimated from placement.
set cap_misses [sta::max_capacitance_violation_count]
if {$step eq "round"} {
    puts "eco: round $round repairs setup and hold only"
    est::set_parasitics_src placement
} elseif {$misses_before > 0 || $cap_misses > 0} {
    set repair_nets [missing_nets before]
    puts "eco: repairing slew and capacitance on [llength $repair_nets] nets ($misses_before slew and\
        $cap_misses capacitance misses)"
    # The constraints hold the scan enable (and at the top the test mode and two slice pins) at 0, so their
    # nets are repaired with that hold lifted. On R-11's top the scan-enable net of a clock-gate clone 200 um
    # from its original (net124363) read 342 ps before and after a repair that held it; lifted, in a scratch
    # session on the repaired database, repair_design buffered it to 51 ps on its estimate.
    # Nets on paths within ECO_SLEW_CRITICAL_SLACK ps of a setup miss, read with the constraints as loaded,
    # before the hold on the scan enable is lifted (lifted, the scan-enable paths read -4.8 ns at the
    # functional period). Such a net gets its repair by choice (choose_slew_repairs), with that hold back in
    # place, after the other nets.
    if {[env_var_exists_and_non_empty ECO_SLEW_CHOICE_BUFFERS]} {
        source flow/common/eco_slew_choice.tcl
        set ::choice_count 0
    }
    if {[env_var_exists_and_non_empty ECO_SLEW_CRITICAL_SLACK]} {
        if {![info exists ::choice_count]} {
            error "eco: ECO_SLEW_CRITICAL_SLACK is set without the slew choice (ECO_SLEW_CHOICE_BUFFERS)"
        }
        set critical_nets {}
        foreach name $repair_nets {
            if {[net_setup_slack $name] < $::env(ECO_SLEW_CRITICAL_SLACK)} {
                lappend critical_nets $name
            }
        }
        # A net of the clock tree is never rebuffered here; repair_design, which the other nets get, leaves it
        set critical_nets [choice_data_nets $critical_nets]
        puts "eco: [llength $critical_nets] of the nets, none of the clock tree, lie on paths within\
            $::env(ECO_SLEW_CRITICAL_SLACK) ps of a setup miss"
    }
    set held [case_objects $::env(RESULTS_DIR)/5_1_grt.sdc]
    lift_case $held
    est::set_parasitics_src placement

    # A net into an output port is not split for its slew, since the port has no slew limit of its own:
    # on R-11's repaired top, reg_rdata[3] (173 um from its BUFx16f, routed on M2 and M3) read 328 ps on the
    # estimate, and repair_design found the miss and inserted nothing. A limit on the wire length splits
    # such a net. On that net and two like it, in a scratch session, 60 um gave 87 ps at the slow corner,
    # 40 um 61 ps and 30 um 56 ps (with RSZ-0065: under 173 um the wires' delay grows). The limit is given
    # to those nets alone. Given to all 405 of R-11's repaired nets, with the scan-enable nets freed as well,
    # the repair inserted 831 buffers in 399 nets (396 in 371 without either change), and setup read
    # -166.7 ps when its repair began (-103.4 ps without either).
    set output_nets [port_nets $repair_nets]
    set other_nets {}
    foreach name $repair_nets {
        if {$name ni $output_nets} {
            lappend other_nets $name
        }
    }
    if {[llength $output_nets] > 0} {
        repair_only $output_nets -slew_margin 20 -cap_margin 20 -max_wire_length 30 -verbose
    }
    if {[info exists critical_nets]} {
        set buffered {}
        set rest {}
        foreach name $other_nets {
            if {$name in $critical_nets} {
                lappend buffered $name
            } else {
                lappend rest $name
            }
        }
        set other_nets $rest
    }
    if {[llength $other_nets] > 0} {
        repair_only $other_nets -slew_margin 20 -cap_margin 20 -verbose
    }
    restore_case $held
    if {[info exists critical_nets] && [llength $buffered] > 0} {
        set taken [choose_slew_repairs $buffered $::env(ECO_SLEW_CHOICE_BUFFERS) $::env(ECO_SLEW_CHOICE_TARGET) \
            $::env(ECO_SLEW_CHOICE_GUARD)]
        puts "eco: [llength $buffered] critical nets repaired by choice: $taken"
    }
} else {
    puts "eco: no slew or capacitance miss, no repair of either"
}

# Repair hold where it misses, and setup where it misses, keeping the buffers that repair_design has just
# inserted. On R-4's slice, setup repair otherwise removed two of them first, on scan-enable paths that only
# the flow's own mode times at the functional period, and the slew they had mended came back at 104.9 ps.
# A margin given, setup is repaired up to that many ps of slack.
proc repair_hold {} {
    if {[worst_slack -min] < 0} {
        puts "eco: repairing hold"
        if {[env_var_exists_and_non_empty AMM_HOLD_CELLS]} {
            unset_dont_use [get_lib_cells $::env(AMM_HOLD_CELLS)]
        }
        repair_timing_helper -hold
    }
}
proc repair_setup {{margin 0}} {
    if {[worst_slack -max] < $margin} {
        if {$margin > 0} {
            puts "eco: repairing setup to $margin ps"
            repair_timing_helper -setup -skip_buffer_removal -setup_margin $margin
        } else {
            puts "eco: repairing setup"
            repair_timing_helper -setup -skip_buffer_removal
        }
    }
}

# With ECO_SETUP_MARGIN set, the nets that the choice left over a limit get a second choice, on the slack that
# a setup repair to that margin leaves them. The choice's guard keeps the slack of a net's paths where they
# have none to spend: on R-18's placed top it left the slew misses of 12 of 20 nets on paths at +0.7 to
# +18.0 ps, where every candidate that mended them cost slack (runs/r18_top.rst). The setup repair to the
# margin gives such paths slack by sizing and threshold swaps, which the second choice may then spend down to
# its guard. The second choice takes every net over a limit on the estimate of that moment, so a net that a
# repair of the first pass left over one is taken as well; it runs before the planned delays below, whose
# chain it must not rebuffer.
if {$step eq "repair" && [env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    if {![env_var_exists_and_non_empty ECO_SLEW_CHOICE_BUFFERS]} {
        error "eco: ECO_SETUP_MARGIN is set without the slew choice (ECO_SLEW_CHOICE_BUFFERS)"
    }
    if {![info exists ::choice_count]} {
        source flow/common/eco_slew_choice.tcl
        set ::choice_count 0
    }
    repair_setup $::env(ECO_SETUP_MARGIN)
    if {[report_figures margin] > 0 || [sta::max_capacitance_violation_count] > 0} {
        set second [choice_data_nets [missing_nets margin]]
        set taken [choose_slew_repairs $second $::env(ECO_SLEW_CHOICE_BUFFERS) $::env(ECO_SLEW_CHOICE_TARGET) \
            $::env(ECO_SLEW_CHOICE_GUARD)]
        puts "eco: [llength $second] nets over a limit after the setup repair to $::env(ECO_SETUP_MARGIN) ps,\
            repaired by choice: $taken"
    }
}

# A level's own planned delays, which the loaded constraints do not time (the top's scan enable:
# flow/amm_top/eco_scan_enable.tcl). Its cells count as added below, so they are legalized and routed. A
# further round keeps those that the repair step built.
if {$step eq "repair" && [env_var_exists_and_non_empty ECO_PLANNED_DELAY_TCL]} {
    puts "eco: planned delays from $::env(ECO_PLANNED_DELAY_TCL)"
    source $::env(ECO_PLANNED_DELAY_TCL)
}

# With ECO_HOLD_AFTER_SETUP set, setup is repaired first, so that the hold repair, which keeps setup slack,
# comes last. On R-16's top the setup repair came second and resized 367 cells, among them the hold
# buffer hold141644 (HB4xp67 to BUFx4), which lies on the worst path of the fast corner's hold miss at
# sign-off (-4.6 ps, ingress entry stored[113] of port 1 to the request crossbar's spine_data[113] of
# slice 6), after the hold repair had ended at +8.9 ps on its estimate.
if {[env_var_exists_and_non_empty ECO_HOLD_AFTER_SETUP]} {
    repair_setup
    repair_hold
} else {
    repair_hold
    repair_setup
}

# List the cells that the repairs added or resized
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        dict set changed $name 1
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"

# Legalize only the changed cells. Every other placed cell is locked for the legalizer and freed again after.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved, so that the router builds them again
set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router can stop with DRT-1231 on a pin whose net kept its wires (R-10's slice, in its second
# iteration: u_tracker.g_entry[4].stored_window[4]/SI, and once that net was routed again, the next flop of
# the same column, stored_window[0]/SI). No added or resized cell lies within 6 um along the row or two
# rows up or down from either, and the router's pin access step reported no pin without an access point, so
# a neighbourhood of kept wires is at stake, not one net. The router names the pin only in its log, so each attempt's log is kept (a further round's under its own name); the wires of every net on a
# cell within ECO_ACCESS_BOX um of the named pin's cell are destroyed and the route runs again, at most
# ECO_ROUTE_ATTEMPTS times. Any other error, or a DRT-1231 whose pin is not found, stops the stage.
proc destroy_near {inst box} {
    set dbu [$::block getDefUnits]
    set reach [expr {round($box * $dbu)}]
    set center [$inst getBBox]
    set x0 [expr {[$center xMin] - $reach}]
    set x1 [expr {[$center xMax] + $reach}]
    set y0 [expr {[$center yMin] - $reach}]
    set y1 [expr {[$center yMax] + $reach}]
    set destroyed 0
    foreach other [$::block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
    }
    return $destroyed
}

proc route_changed_nets {route_args} {
    set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 3}]
    set box [expr {[info exists ::env(ECO_ACCESS_BOX)] ? $::env(ECO_ACCESS_BOX) : 10}]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set log $::env(LOG_DIR)/5_4_eco_[expr {$::step eq "round" ? "round${::round}_" : ""}]route_$attempt.log
        if {![catch {tee -file $log [list log_cmd detailed_route {*}$route_args]} message]} {
            puts "eco: detailed route done at attempt $attempt"
            return
        }
        if {$message ne "DRT-1231"} {
            error "eco: detailed route stopped with $message at attempt $attempt, see $log"
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$pins eq ""} {
            error "eco: DRT-1231 without a pin in $log"
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for pin $pin"
            }
            set destroyed [destroy_near $inst $box]
            puts "eco: attempt $attempt stopped at $pin without access point; $destroyed nets within $box um are routed again"
        }
    }
    error "eco: detailed route stopped with DRT-1231 in all $attempts attempts"
}

# The router narrows a net with a non-default rule to the default width and spacing near its pins, but the
# routed database does not keep which of its shapes were narrowed. Read back, those shapes are checked at the
# rule's double spacing: R-10's routed slice, clean when its route stage ended, read 1,070 violations in a
# first iteration on the same database with nothing changed, and its ECO route stopped at 1,104 of which
# 1,071 were metal spacing on a net with the rule (mostly a pin's via beside a supply rail), none of them
# cleared from the fifth iteration to the 64th. The wires of every net with a rule are therefore destroyed
# as well, so that the router builds them again in this session from their kept guides.
proc destroy_ruled_nets {} {
    set destroyed 0
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Route the changed nets. The router keeps every net that still has its wires through its first three passes.
if {$rerouted > 0} {
    puts "eco: [destroy_ruled_nets] nets with a non-default rule to route again"
    set thread_count $::env(NUM_CORES)
    set_thread_count $thread_count
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    puts "eco: detailed route on $thread_count threads"
    route_changed_nets $route_args
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "eco: the router left $violations violations, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted"
    }
}

# The supply pins of every cell that are on no net. global_connect passes over a cell marked do-not-touch
# with only a warning (ODB-0383), which left 28 pins of R-11's scan-enable chain on no net.
proc loose_supply_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend pins [$iterm getName]
            }
        }
    }
    return $pins
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set loose [loose_supply_pins]
if {[llength $loose] > 0} {
    error "eco: [llength $loose] supply pins on no net after global_connect: [lrange $loose 0 4]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Report the repaired database from its own extraction, which comes after the write for the reason above
puts "eco: extracting the repaired database"
extract $::env(OBJECTS_DIR)/5_4_eco_repaired.spef
annotate $::env(OBJECTS_DIR)/5_4_eco_repaired.spef
set misses_after [report_figures after]
puts "eco: slew pins over the limit went from $misses_before to $misses_after, summed over the corners"

# The stage may not leave setup or hold worse than the routed database that it starts from. Each corner's
# figures on the two extractions go to 5_4_eco_figures.tsv, which scripts/check_eco_figures.py judges
# (make check-eco-top): a slack that ends below zero and below its figure before the stage is a miss. After a
# further round, the figures before are still those of the routed database before the stage, and the file of
# the round before is kept as 5_4_eco_figures_roundN.tsv.
set handle [open $figures_file w]
puts $handle "when\tcorner\tslew_pins\tsetup_ps\thold_ps"
foreach when {before after} {
    foreach corner $::env(CORNERS) {
        lassign $::figures($when,$corner) count setup hold
        puts $handle [format "%s\t%s\t%d\t%.2f\t%.2f" $when $corner $count $setup $hold]
    }
}
close $handle
foreach line [worse_figures after] {
    puts "eco: $line"
}
