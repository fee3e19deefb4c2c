# amm_top functional mode

source /opt/signoff/sdc.tcl
set root [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [pwd]}]

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold test_mode low, which puts both reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan enable low, since it never rises in functional operation. Its paths into the scan muxes and the
# clock gates' test enables are timed in the shift mode, which leaves it free.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limits
set_max_transition 60 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# Long-life derates
source $root/flow/common/longlife.tcl

# Ingress channels
set core [at_mean_arrival core_clk]
set ingress_in [get_ports {ingress*_valid ingress*_data[*]}]
set_input_delay {*}$core -max 500 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 625 [get_ports ingress*_ready]
set_output_delay {*}$core -min 0 [get_ports ingress*_ready]

# Dispatch channels
set dispatch_out [get_ports {dispatch*_valid dispatch*_data[*]}]
set_output_delay {*}$core -max 625 $dispatch_out
set_output_delay {*}$core -min 0 $dispatch_out
set_input_delay {*}$core -max 500 [get_ports dispatch*_ready]
set_input_delay {*}$core -min 0 [get_ports dispatch*_ready]

# Completion channels
set completion_in [get_ports {completion*_valid completion*_data[*]}]
set_input_delay {*}$core -max 560 $completion_in
set_input_delay {*}$core -min 0 $completion_in
set_output_delay {*}$core -max 625 [get_ports completion*_ready]
set_output_delay {*}$core -min 0 [get_ports completion*_ready]

# Core reset and test ports
set core_in [get_ports {core_rst_n scan_en test_mode}]
set core_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 625 $core_out
set_output_delay {*}$core -min 0 $core_out

# Register port and its reset
set register [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# Register clock scan chain
set_input_delay {*}$register -max 500 [get_ports {scan_in[36]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$register -max 625 [get_ports {scan_out[36]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[36]}]

# Bound the register-port crossing to one core cycle rather than timing it between unrelated clocks. Each path ends
# on a two-stage synchronizer or on a register held stable under a synchronized qualifier, so it needs only a wire
# bound.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Bound the read data to one reg_clk period, output delay included. The core loads it before it raises its
# acknowledge, which then takes two reg_clk cycles through the synchronizer before reg_ack rises.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_ports {reg_rdata[*]}]

# Drop hold on the same crossing, since the two clocks have no phase relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Slice dispatch bits driven by constants
# Result codes run 0 to 4, so the slice ties dispatch bits 12:11 low, and its timing model has no arc from those
# pins. Hold them at 0 so that the landing-buffer bits that they load are known constants rather than untimed
# endpoints.
set_case_analysis 0 [get_pins {u_slice*/dsp_data[11] u_slice*/dsp_data[12]}]
