# Global route hook (PRE_GLOBAL_ROUTE_TCL)

source $::env(PROJECT_ROOT)/flow/common/clock_layers.tcl

# Keep more of M2 and M3 free for pin access. T-2's first detailed-route iteration left 17,857 violations, two
# thirds of them on M2 (eolKeepOut 5,952, shorts 2,230) while M2 held 19.7% of its global-route capacity. On
# T-2's tree, 0.5 on M2 and 0.35 on M3 (the platform sets 0.25 on every layer) moved a fifth of M2's wire to
# M4 and M5 at 1.2% more wirelength, with no overflow, and the first iteration had 3,036 violations at 30%
# where T-2 had 4,326 (scratch runs on a copy of T-2's tree database).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Widen legalization after repair. Repair buffers long nets along their global routes, some of which cross
# a slice on M7, and the stock window of 27 um could not move such a buffer out from over the slice
# (DPL-0036 in run R-3).
if {[info commands ::amm_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::amm_stock_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {1500 300}
        }
        uplevel 1 [list ::amm_stock_detailed_placement {*}$args]
    }
}

# The slew repair of this stage legalizes some of the buffers it adds from inside repair_design, with the
# placer's stock window of 500 sites and 100 rows (27 um each way), and stops the stage when one of them has
# no free site that near: on R-14's tree a BUFx6f put at (412.78, 390.96) um, over u_slice7 by the north
# edge, ended the stage with DPL-0036 (reproduced in a scratch run). When repair_design stops so, the
# placement is legalized with the wide window above and the repair runs again on the nets still left.
if {[info commands ::amm_stock_repair_design] eq ""} {
    rename ::repair_design ::amm_stock_repair_design
    proc ::repair_design {args} {
        for {set attempt 1} {1} {incr attempt} {
            if {![catch {uplevel 1 [list ::amm_stock_repair_design {*}$args]} message options]} {
                return
            }
            if {![string match "*DPL-0036*" $message] || $attempt >= 4} {
                return -options $options $message
            }
            puts "global_route.tcl: repair_design stopped on DPL-0036 (attempt $attempt); legalizing with the wide window and repairing again"
            ::detailed_placement
        }
    }
}
