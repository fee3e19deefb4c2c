# Setup repair at placement (POST_RESIZE_TCL)

# Buffer the scan enable with its case analysis lifted. Held constant, it has no slew to repair, and in run
# R-5 the stock repair left it one net of 9,155 pins into global routing. No stage repairs it after this one.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_enable
set scan_net [get_nets scan_en]
set scan_loads [llength [get_pins -of_objects $scan_net -filter "direction == input"]]
puts "place_repair.tcl: scan_en drives $scan_loads pins after repair"
if {$scan_loads > 100} {
  error "place_repair.tcl: scan_en still drives $scan_loads pins"
}

# The stock placement stage repairs only slew, capacitance and fanout, so a long scan link between two
# flops far apart stays a string of small wire buffers, which reads as a setup miss at the placed stage.
estimate_parasitics -placement
repair_timing_helper -setup
