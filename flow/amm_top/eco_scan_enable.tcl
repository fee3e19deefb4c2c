# Scan-enable hold delay

# The flow's constraints hold scan_en at 0, so no flow stage repairs its hold. Sign-off's shift mode leaves it
# free, and on R-11's routed top it missed hold by 184.1 ps at SS, 117.0 ps at TT and 113.3 ps at FF, every
# miss from scan_en, at the scan-mux selects of u_request_xbar.gen_slice[0].spine_data and the two stages of
# u_core_reset_sync. Their clock arrives up to 222 ps after the port register that scan_en's minimum input
# delay of 0 counts from. At the shift period the worst setup from scan_en had 2,129 ps of slack, so a chain
# of buffers between the port and its tree gives every load the delay that the latest of them needs.
#
# The chain grows one buffer at a time until the worst hold from scan_en, timed with its case analysis
# lifted in the loaded constraints (the shift mode's minimum input delay), clears ECO_SCAN_ENABLE_MARGIN ps
# at every loaded corner. On R-11's routed database ahead of its ECO this read -149.5 ps at the slow corner
# and -105.2 ps at the fast one, where sign-off read -184.1 ps at SS and -113.3 ps at FF on the same clock
# tree, so the default margin of 50 ps covers the 35 ps between the two and a hold margin of 10 ps.

proc scan_enable_worst_hold {corner} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner \
        -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "eco: no timed hold path from scan_en at the $corner corner"
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc scan_enable_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        lappend figures $corner [scan_enable_worst_hold $corner]
    }
    return $figures
}

proc scan_enable_delay {} {
    set margin [expr {[info exists ::env(ECO_SCAN_ENABLE_MARGIN)] ? $::env(ECO_SCAN_ENABLE_MARGIN) : 50}]
    set most [expr {[info exists ::env(ECO_SCAN_ENABLE_MAX)] ? $::env(ECO_SCAN_ENABLE_MAX) : 40}]
    set cell [expr {[info exists ::env(ECO_SCAN_ENABLE_CELL)] ? $::env(ECO_SCAN_ENABLE_CELL) : "BUFx2_ASAP7_75t_R"}]
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        error "eco: no scan_en port"
    }
    set held ""
    foreach {kind name value} [case_objects $::env(RESULTS_DIR)/5_1_grt.sdc] {
        if {$kind eq "ports" && $name eq "scan_en"} {
            set held $value
        }
    }
    if {$held eq ""} {
        error "eco: the loaded constraints do not hold scan_en"
    }
    unset_case_analysis [get_ports scan_en]
    est::set_parasitics_src placement

    # Place the chain at the first cell that the port drives, which the legalizer then spreads around it
    set loads [[$port getNet] getITerms]
    if {[llength $loads] == 0} {
        error "eco: scan_en drives no cell"
    }
    set first [[lindex $loads 0] getInst]
    set dbu [$block getDefUnits]
    set location [lmap value [$first getLocation] { expr {double($value) / $dbu} }]

    set added 0
    while 1 {
        set figures [scan_enable_figures]
        set line {}
        set short 0
        foreach {corner slack} $figures {
            lappend line [format "%s %.1f ps" $corner $slack]
            if {$slack < $margin} {
                set short 1
            }
        }
        puts "eco: scan enable, $added buffers: worst hold from scan_en [join $line {, }]"
        if {!$short} {
            break
        }
        if {$added >= $most} {
            error "eco: the scan enable's hold misses $margin ps after $most buffers"
        }
        insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] -location $location \
            -buffer_name scan_en_hold_$added -net_name scan_en_hold_net_$added
        incr added
    }

    # Hold the chain's nets, not its cells: global_connect passes over a cell marked do-not-touch, which on
    # R-11's third ECO attempt left the 14 buffers' supply pins on no net (sign-off's grid check)
    foreach inst [$block getInsts] {
        if {[string match scan_en_hold_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    $net setDoNotTouch 1
                }
            }
        }
    }
    set_case_analysis $held [get_ports scan_en]
    puts "eco: scan enable: $added buffers of $cell between the port and its tree"
    return $added
}

scan_enable_delay
