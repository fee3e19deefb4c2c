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
