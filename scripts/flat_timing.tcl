# Flat timing of amm_top with its slices

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
suppress_msg 1212

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc step {text} {
  puts "flat timing: $text"
  flush stdout
}

proc seconds {script} {
  set start [clock milliseconds]
  uplevel 1 $script
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Run a command and return what it printed
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Read a SPEF at the divider that its header names
proc read_parasitics {file args} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $handle
  sta::set_path_divider $divider
  set failed [catch {captured {read_spef {*}$args $file}} text]
  sta::set_path_divider /
  if {$failed} {
    error "read_spef $args $file: $text"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    error "read_spef $args $file: [llength $warnings] warnings, such as\n[join [lrange $warnings 0 4] \n]"
  }
}

# A driver counts when its pin drives a wire to some load
proc drives_load {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Worst slack and total negative slack of one side (max or min)
proc slack_totals {side} {
  set worst_text [captured {report_worst_slack -$side -digits 3}]
  set total_text [captured {report_tns -$side -digits 3}]
  if {![regexp {worst slack \S+ (\S+)} $worst_text -> worst] || ![regexp {tns \S+ (\S+)} $total_text -> total]} {
    error "cannot read the $side slack: $worst_text $total_text"
  }
  if {![string is double -strict $worst]} {
    error "no timed path for the $side check: $worst_text"
  }
  return [list $worst $total]
}

proc path_line {end} {
  format "%10.2f  %s -> %s" [sta::time_sta_ui [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc slack_text {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.2f $value]
}

set started [clock seconds]
set failures {}
set status [catch {
  # Read the settings
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  if {$corner ni {slow fast}} {
    error "FLAT_CORNER is slow or fast, not $corner"
  }
  if {$mode ni {func shift}} {
    error "FLAT_MODE is func or shift, not $mode"
  }
  set top_netlist [setting FLAT_TOP_NETLIST]
  set slice_netlist [setting FLAT_SLICE_NETLIST]
  set reports [setting FLAT_REPORTS build/own_checks/flat/${mode}_$corner]
  file mkdir $reports

  # A placed design has no clock tree, so its clocks stay ideal and it may go without parasitics.
  # Such a run only previews the routed one.
  set placed [expr {[setting FLAT_PLACED 0] eq "1"}]
  if {$placed} {
    set top_spef [setting FLAT_TOP_SPEF none]
    set slice_spef [setting FLAT_SLICE_SPEF none]
    step "placed design: ideal clocks, not a sign-off result"
  } else {
    set top_spef [setting FLAT_TOP_SPEF]
    set slice_spef [setting FLAT_SLICE_SPEF]
  }
  foreach file [list $top_netlist $slice_netlist] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Read the corner's Liberty
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach part {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      regexp {^(\w+)_(\w+\.lib.*)$} $part -> group release
      lappend libraries $kit/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  lappend libraries $kit/fakeram_256x128.lib $kit/fakeregfile_128x64.lib
  step "reading [llength $libraries] Liberty files ($tag)"

  # Drop the condition on the clock gates' falling arc, as sign-off does. OpenSTA otherwise passes no rising edge
  # through a gate held open by ENA or SE, which leaves the registers behind it unclocked in shift mode.
  file mkdir $reports/liberty
  foreach library $libraries {
    if {[string match *_SEQ_* $library]} {
      set handle [open $library]
      set text [read $handle]
      close $handle
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$mended} {
        error "found no clock-gate arc to mend in $library"
      }
      set library $reports/liberty/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $library
  }

  # Link both levels
  step "reading $top_netlist and $slice_netlist"
  set time [seconds {
    read_verilog $top_netlist
    read_verilog $slice_netlist
    link_design -no_black_boxes amm_top
  }]
  set slices {}
  foreach instance [get_cells u_slice*] {
    if {[get_property $instance ref_name] eq "amm_slice" && ![$instance is_leaf]} {
      lappend slices [get_full_name $instance]
    }
  }
  set slices [lsort $slices]
  if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
    error "expected u_slice0 to u_slice7 linked to the slice netlist, found: $slices"
  }
  step "linked amm_top with [llength $slices] slices, [sta::network_leaf_instance_count] cells, in $time s"

  # Read the parasitics, the slice's once for each copy
  if {$top_spef ne "none" || $slice_spef ne "none"} {
    step "reading $top_spef"
    set time [seconds {read_parasitics $top_spef}]
    step "read in $time s"
    foreach slice $slices {
      step "reading $slice_spef for $slice"
      read_parasitics $slice_spef -path $slice
    }
  }

  # Constrain with the top's SDC
  # The slices' memories have only a typical view, so they get the 10% derate that the slice's own SDC gives them.
  # The top's SDC reads the variable through the long-life script.
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $corner
  set ::env(SIGNOFF_CORNER) $tag
  set ::typical_only_cells {fakeram_256x128 fakeregfile_128x64}
  if {!$placed} {
    set ::clock_tree_built 1
  }
  # The port budgets count from the mean clock arrival at the registers. In a flat netlist the sign-off helper
  # that the constraints source takes that mean over every register, the slices' own included, where the top's
  # sign-off takes it over the top's registers (a slice is a macro there). On R-11 the flat mean at SS sat
  # 25.5 ps before the top's (the reference register's arrival 612.5 ps against 638.0 ps), which moved every
  # port path by as much: flat hold from dispatch1_ready read -24.9 ps where sign-off read +0.6 ps. So the
  # budgets are read from the top's hand-off SDC of this mode and corner (FLAT_TOP_SDC), which holds them
  # resolved to numbers on the routed top, as an integrator gets them, and the long-life script is sourced
  # after it for the memories' typical-only derates, which that SDC cannot name. With FLAT_TOP_SDC set to
  # "constraints" the top's own constraints are sourced as before.
  set sdc [setting FLAT_TOP_SDC]
  if {$sdc eq "constraints"} {
    set sdc constraints/amm_top.$mode.sdc
    step "reading $sdc"
    set time [seconds {uplevel #0 [list source $sdc]}]
  } else {
    if {![file readable $sdc]} {
      error "cannot read $sdc"
    }
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp "^# amm_top constraints, $mode mode, $corner corner\n" $text]} {
      error "$sdc is not the top's hand-off SDC of the $mode mode at the $corner corner"
    }
    step "reading $sdc, then flow/common/longlife.tcl at the $corner role"
    set time [seconds {
      uplevel #0 [list source $sdc]
      set ::longlife_role $corner
      uplevel #0 [list source flow/common/longlife.tcl]
    }]
  }
  step "constrained in $time s"
  if {!$placed} {
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Tighten the core clock to see how much margin is left. Only a shorter period is taken.
  if {[setting FLAT_CORE_PERIOD none] ne "none"} {
    set period $::env(FLAT_CORE_PERIOD)
    set written [get_property [get_clocks core_clk] period]
    if {![string is double -strict $period] || $period >= $written} {
      error "FLAT_CORE_PERIOD $period must be below the SDC's [format %g $written] ps"
    }
    create_clock -name core_clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports core_clk]
    if {!$placed} {
      set_propagated_clock [get_clocks core_clk]
    }
    step "core_clk tightened from [format %g $written] to $period ps, not a sign-off result"
  }

  # Check the annotation
  if {$top_spef eq "none" && $slice_spef eq "none"} {
    step "parasitics: none read (placed run)"
  } else {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set unloaded 0
    set missing {}
    set counted 0
    set partial 0
    foreach line [split $text \n] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
        incr counted
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        # A partly annotated driver is followed by its loads that lack parasitics, indented once more.
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          set port [get_ports -quiet [list $name]]
          if {[llength $port]} {
            set pin [sta::get_port_pin $port]
          }
        }
        if {$partial eq "" && $pin ne "NULL" && ![drives_load $pin]} {
          incr unloaded
        } else {
          lappend missing $name
        }
      } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
        error "cannot read report_parasitic_annotation: $line"
      }
    }
    if {$counted != 2} {
      error "cannot read report_parasitic_annotation:\n$text"
    }
    set handle [open $reports/unannotated.txt w]
    puts $handle $text
    close $handle
    step "parasitics: [llength $missing] drivers with no or partial parasitics, and $unloaded without any that load nothing"
    if {[llength $missing]} {
      puts "  [join [lrange $missing 0 9] "\n  "]"
      lappend failures "[llength $missing] drivers have no parasitics"
    }
  }

  # Report the slack
  step "timing the paths"
  set time [seconds {
    lassign [slack_totals max] setup_worst setup_total
    lassign [slack_totals min] hold_worst hold_total
  }]
  step "timed in $time s"
  puts [format "  %-6s %10s %14s" check "WNS (ps)" "TNS (ps)"]
  puts [format "  %-6s %10.2f %14.2f" setup $setup_worst $setup_total]
  puts [format "  %-6s %10.2f %14.2f" hold $hold_worst $hold_total]
  if {$setup_worst < 0} {
    lappend failures "setup slack $setup_worst ps"
  }
  if {$hold_worst < 0} {
    lappend failures "hold slack $hold_worst ps"
  }

  # Report the worst paths
  foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 > $reports/$check.rpt
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
    puts "  worst $check paths (ps):"
    foreach end [lrange $ends 0 9] {
      puts "  [path_line $end]"
    }
  }

  # Report the paths across each slice's edge
  # One search for each direction and check serves all eight slices. A path into a slice is counted at its endpoint,
  # one out of a slice at its startpoint.
  step "timing the paths across the slice boundaries"
  set worst {}
  set time [seconds {
    foreach {direction role} {input endpoint output startpoint} {
      set pins [get_pins u_slice*/* -filter "direction==$direction"]
      foreach {side check} {max setup min hold} {
        set ranked {}
        foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          set slice [lindex [split [get_full_name [get_property $end $role]] /] 0]
          set key $slice,$direction,$check
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
          lappend ranked [list $slack $end]
        }
        set ranked [lsort -real -index 0 $ranked]
        sta::redirect_file_begin $reports/boundary_${check}_$direction.rpt
        sta::report_path_ends [lmap pair [lrange $ranked 0 9] {lindex $pair 1}]
        sta::redirect_file_end
      }
    }
  }]
  puts [format "  %-9s %12s %12s %12s %12s" slice "setup in" "hold in" "setup out" "hold out"]
  foreach slice $slices {
    set row [list $slice]
    foreach key {input,setup input,hold output,setup output,hold} {
      lappend row [slack_text [expr {[dict exists $worst $slice,$key] ? [dict get $worst $slice,$key] : ""}]]
    }
    puts [format "  %-9s %12s %12s %12s %12s" {*}$row]
  }
  step "boundaries timed in $time s"

  # Check that every register inside a slice is clocked and every endpoint there constrained
  set text [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]
  set section ""
  set inside {}
  set outside {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    if {[string trim $line] eq ""} continue
    if {$section eq "" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      error "cannot read check_setup: $line"
    }
    if {[string match u_slice* $name]} {
      dict lappend inside $section $name
    } else {
      dict lappend outside $section $name
    }
  }
  set handle [open $reports/unconstrained.txt w]
  puts $handle $text
  close $handle
  if {[dict size $inside]} {
    dict for {section names} $inside {
      step "inside the slices, [llength $names] $section, such as [join [lrange $names 0 4] ", "]"
      lappend failures "[llength $names] $section inside the slices"
    }
  } else {
    step "inside the slices, every register is clocked and every endpoint constrained"
  }
  dict for {section names} $outside {
    step "note: [llength $names] $section in the top's own logic, such as [lindex $names 0] (judged by sign-off at the top)"
  }

  # Report the case analysis on slice pins
  # On a hierarchical pin, sta holds the loads beyond the pin at the value and cuts every path through it, but leaves
  # the driver inside the slice alone. Each such pin must be driven by a constant of the same value, or real paths
  # are hidden.
  set held 0
  set live 0
  set held_drivers {}
  foreach pin [get_pins u_slice*/*] {
    set value [sta::pin_case_logic_value $pin]
    if {$value ni {0 1}} continue
    incr held
    set drivers {}
    set inner [get_nets -quiet [get_full_name $pin]]
    foreach net [concat [get_nets -of_objects $pin] $inner] {
      foreach other [get_pins -quiet -of_objects $net] {
        if {![$other is_hierarchical] && [get_property $other direction] eq "output"} {
          lappend drivers $other
        }
      }
    }
    set constant [expr {[llength $drivers] > 0}]
    foreach driver $drivers {
      lappend held_drivers [get_property [get_cells -of_objects $driver] ref_name]
      if {[sta::pin_sim_logic_value $driver] ne $value} {
        set constant 0
      }
    }
    if {!$constant} {
      incr live
      step "case analysis holds [get_full_name $pin] at $value, but its driver [lmap driver $drivers {get_full_name $driver}] is not constant"
    }
  }
  if {$live} {
    lappend failures "case analysis holds $live slice outputs that are not constant"
  } elseif {$held} {
    step "case analysis holds $held hierarchical slice pins, each driven by a constant of its value ([lsort -unique $held_drivers])"
  }
} message]

step "finished in [expr {[clock seconds] - $started}] s"
if {$status} {
  puts "flat timing: ERROR: $message"
  puts "FLAT TIMING ERROR"
  exit 2
}
if {[llength $failures]} {
  puts "flat timing: [join $failures "; "]"
  puts "FLAT TIMING FAIL ($mode, $corner)"
  exit 1
}
if {$placed || [info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
  puts "FLAT TIMING PASS ($mode, $corner; preview only)"
} else {
  puts "FLAT TIMING PASS ($mode, $corner)"
}
exit 0
