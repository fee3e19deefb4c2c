# amm_top pin placement

source $::env(AMM_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster amm_slice]
set plan [top_outline [expr {[$slice getWidth] / double($dbu)}] [expr {[$slice getHeight] / double($dbu)}]]

# Spread a bundle of pins evenly over an edge segment, in their order, on slots two tracks apart on each layer.
# A vertical layer serves the south and north edges, a horizontal one the west and east edges.
proc place_bundle {pins edge layers from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    set first [expr {int(ceil(($from * $dbu - $origin) / double(2 * $step)))}]
    for {set track $first} {$origin + $track * 2 * $step <= $to * $dbu} {incr track} {
      lappend slots [list [expr {($origin + $track * 2 * $step) / double($dbu)}] $layer_name [$layer getWidth]]
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < [llength $pins]} {
    utl::error FLW 901 "[llength $pins] pins do not fit the [llength $slots] slots of $layers on the $edge edge from $from to $to"
  }

  set stride [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int($index * $stride)}]] position layer_name width
    set width [expr {$width / double($dbu)}]
    set depth [expr {4 * $width}]
    switch $edge {
      south { set location [list $position [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $position] }
    }
    set size [list $width $depth]
    if {$edge in {west east}} {
      set size [list $depth $width]
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# Name a channel's pins in bus order: valid, data, then the handshake back
proc channel_pins {name width} {
  set pins [list ${name}_valid]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "${name}_data\[$bit\]"
  }
  lappend pins ${name}_ready
}

# Place ingress and dispatch in the strips either side of the monitor keep-out, each dispatch channel next to
# the ingress port of its number, ports 0 and 1 west and 2 and 3 east.
# The strips stop 1.5 um short of the keep-out: in run R-3 the pins on its edges (x = 212.6 and 252.6 um)
# left four spacing markers between their wires and the keep-out's routing obstruction on M2 to M5.
set south_layers {M3 M5 M7}
set keepout_margin 1.5
foreach {strip ports} {strip_west {0 1} strip_east {2 3}} {
  lassign [dict get $plan $strip] from to
  if {$strip eq "strip_west"} {
    set to [expr {$to - $keepout_margin}]
  } else {
    set from [expr {$from + $keepout_margin}]
  }
  set quarter [expr {($to - $from) / 4}]
  set at $from
  foreach port $ports {
    foreach channel [list ingress$port dispatch$port] {
      place_bundle [channel_pins $channel 128] south $south_layers $at [expr {$at + $quarter}]
      set at [expr {$at + $quarter}]
    }
  }
}

# Place completions on the north edge above the completion ports
lassign [dict get $plan north_east] from - to
set half [expr {($to - $from) / 2}]
place_bundle [channel_pins completion0 32] north {M5 M7} $from [expr {$from + $half}]
place_bundle [channel_pins completion1 32] north {M5 M7} [expr {$from + $half}] $to

# Place the core clock at the north centre, over the middle channel of the top row
set centre [dict get $plan centre]
place_bundle core_clk north M7 [expr {$centre - 1}] [expr {$centre + 1}]

# Place the register port, its clock and reset on the west edge of the north-west region
set register {reg_clk reg_rst_n reg_req reg_write}
foreach {bus width} {reg_addr 16 reg_wdata 32 reg_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend register "$bus\[$bit\]"
  }
}
lappend register reg_ack
lassign [dict get $plan north_west] - from - to
place_bundle $register west {M4 M6} [expr {$from + 5}] [expr {$to - 5}]

# Place the core reset, the test controls and the chains of the western slices (0, 1, 4 and 5) and of the top
# itself on the west end of the spine. The chains of the eastern slices leave at the east end, since a scan
# output from u_slice3 to the west edge took 660 ps against the 587 ps that its budget leaves.
set west_test {core_rst_n test_mode scan_en}
set east_test {}
for {set chain 0} {$chain < 37} {incr chain} {
  set slice_number [expr {$chain / 4}]
  if {$slice_number in {2 3 6 7}} {
    lappend east_test "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend west_test "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
lassign [dict get $plan spine] - from - to
place_bundle $west_test west {M4 M6} [expr {$from + 5}] [expr {$to - 5}]
place_bundle $east_test east {M4 M6} [expr {$from + 5}] [expr {$to - 5}]

# Check that every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "pins.tcl: port [$bterm getName] has no place"
  }
}
