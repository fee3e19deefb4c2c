# amm_top flow settings (ORFS, asap7)

AMM_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(AMM_FLOW_DIR)/../..)
export AMM_FLOW_DIR
export PROJECT_ROOT

export DESIGN_NAME = amm_top
export PLATFORM = asap7

# Design: the sign-off file list without the slice's own top, which its Liberty view replaces
TOP_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/amm_top.json)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/amm_slice.sv,$(TOP_SOURCES)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/amm_top.func.sdc

# Slice views: its abstract and a Liberty view for each corner
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/amm_slice/views
export SLICE_LEF = $(SLICE_VIEWS)/amm_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/amm_slice_slow.lib

# Synthesis at the slow corner. The slang reader black-boxes amm_slice from its Liberty view. Without the stock
# adder map and the generic ABC pass the landing-buffer counters lost 345 ps of logic at the floorplan.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Timing corners for repair: the kit's slow and fast cells with the slice's views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/amm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/amm_slice_fast.lib
export LAYER_PARASITICS_FILE = $(AMM_FLOW_DIR)/setup.tcl

# Constraints in the flow. One session holds both corners, so the long-life script takes the larger derate of
# each kind. The functional constraints hold scan_en at 0 in the flow too, so its shift paths get their hold
# delay in the ECO stage (flow/amm_top/eco_scan_enable.tcl).
export SIGNOFF_MODE = flow
export SIGNOFF_ROLE = flow

# Floorplan: outline from the slice's size, pins, slices and keep-out, then the grid
ifeq ($(wildcard $(SLICE_LEF)),)
$(error amm_top: no slice abstract at $(SLICE_LEF); set SLICE_VIEWS)
endif
AMM_OUTLINE := $(shell tclsh $(AMM_FLOW_DIR)/outline.tcl $(SLICE_LEF))
export DIE_AREA = $(wordlist 1,4,$(AMM_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(AMM_OUTLINE))
export FOOTPRINT_TCL = $(AMM_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(AMM_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
# Rows end 1.3 um from the slices above and below them. With 1 um, pdngen started the M5 straps at the second
# rail over the slices' M5 pin range, so the first VSS rail above the lower slices and the last below the
# upper slices ran 86.4 um without a via (R-11, make check-rails-top), and the IR drop on VSS read 2.57%. A
# scratch floorplan at 1.3 um joined every rail within 10.8 um of a via.
export MACRO_ROWS_HALO_Y = 1.3
export PDN_TCL = $(AMM_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: every flop becomes a scan flop after the floorplan, and the top's own flops are stitched by location
# after global placement, core_clk flops in chains 32 to 35 and reg_clk flops in chain 36. Chains 0 to 31 are
# the slices', which the RTL brings to the top's pins. Bands of two rows gave the shortest chain wiring on
# the first placement.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export SCAN_ENABLE = scan_en
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_MAP = core_clk:32-35 reg_clk:36
export SCAN_NO_CHAIN_END = *_sync.stage1*
export SCAN_BAND = 2.16

# Placement. Setup is repaired after the stock slew repair, so that long scan links between distant flops
# are buffered for timing before the tree.
# The top's own cells cover about a tenth of the spine. At a target density of 0.55 the placer packed the
# landing and ingress entries into clumps whose densest 10 um square held 0.65 of its area in cells, and the
# router's violations sat there (C-2). 0.35 took that square to 0.43 and read +4.9 ps placed (C-2; R-8 was
# placed at 0.55).
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(AMM_FLOW_DIR)/place_repair.tcl
# Global placement and the placement repair time each clock gate's enable 250 ps early, where R-14's tree put
# its worst gates' clock pins against the constraints' reference register (flow/amm_top/gate_latency.tcl
# says why, and why the gates' registers are left on time).
export PLACE_GATE_LATENCY = 250
export PRE_GLOBAL_PLACE_TCL = $(AMM_FLOW_DIR)/gate_latency.tcl
export PRE_RESIZE_TCL = $(AMM_FLOW_DIR)/gate_latency.tcl

# Clock tree
# Timing is repaired after the tree in an own hook, which reads the constraints again so that the port
# budgets count from the mean clock arrival at the registers. The slices' clock pins are sinks whose
# insertion delay the tree builder takes from their timing views.
export SKIP_CTS_REPAIR_TIMING = 1
# The top's hook does the clock work only, and a second session of the stage repairs timing on budgets read
# from the finished tree (flow/amm_top/post_cts.tcl, tree_repair.tcl).
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/amm_top/post_cts.tcl
export AMM_TIMING_SDC = $(PROJECT_ROOT)/constraints/amm_top.func.sdc
# Hold repair after the tree may use the kit's HB delay cells, which the platform's *xp* pattern bars. With
# buffers alone, the first tree stage stopped after 13,143 hold buffers (RSZ-0060); with the delay cells
# and the other small cells freed it needed 866 (run R-2).
export AMM_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# Before the tree is built, every clock gate whose registers lie more than 40 um apart in x or in y, the
# specification's leaf length, gets copies of itself by location (flow/common/clock_gate_split.tcl), so that
# the tree under each gate is shallow and its clock pin is clocked nearer its registers. On R-13's tree the
# dispatch load gates' clock pins were clocked 404.8 ps before the constraints' reference register in the
# enable's setup check (the gate early, the reference late) under nine levels of buffers, and their enables
# missed by 112.5 ps after repair. In a scratch tree on R-13's placement the pass split 69 of 87 gates into
# 246 (177 copies), and the channel 0 load gate's clock pin read 246.9 ps before the reference, 157.9 ps
# later than on R-13's tree (first session of the stage, before repair). R-14's tree stage then ended with
# the dispatch enables at -36.1 ps and better (runs/r14_top.rst).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/clock_gate_split.tcl
export CLOCK_GATE_SPLIT_SPAN = 40
# The top's 449 ungated registers are sparse along the spine, and the builder's own clustering left leaf
# nets up to 128 um wide. In R-3 the two registers at the far ends of such leaves had 257 ps of clock slew and
# missed hold by up to 60 ps at FF. In a trial tree on R-5's placement, leaves of at most ten sinks within
# 20 um took every leaf of that tree under 60 um of half-perimeter (four stock leaves were 73 to 117 um).
# Leaves of the gated spine trees up to 142 um wide remained with either setting.
# Above the leaves, buffers every 30 um along the tree's branches and at branch points over 15 um: on R-8's
# placement this took the raw tree from 173 to 132 clock nets over 32 ps on the placement estimate, and the
# slew repair below from 1,198 clones to 319, with 2 nets left after 16 rounds where 5 were left before
# (scratch trials on a copy of the placed database).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20 -sink_clustering_size 10 \
    -distance_between_buffers 30 -branching_point_buffers_distance 15

# The tree is then repaired to a clock slew of 32 ps on the placement estimate, as in the slice, and each
# slice's clock pin gets a BUFx24 of its own beside it. Until the repair rebuilt the timing graph after each
# round, it read stale slews on the top and diverged (R-8, and 3,382 repeaters on the 0.35 placement). With the
# rebuild, seven rounds on the raw tree of the 0.35 placement left 12 clock pins over 32 ps, register arrivals
# at SS from 735.8 to 903.5 ps against 750.2 to 889.0 on the raw tree, and setup and hold at -208.9 and -155.6
# ps against -238.9 and -179.3 before any timing repair (C-3).
export CLOCK_SLEW_TARGET = 32

# A clock gate is clocked earlier than its registers by the depth of the tree under it. After the repair,
# each gate whose enable misses gets a chain of buffers ahead of its clock pin, as far as the paths that its
# registers launch leave room (flow/common/clock_gate_skew.tcl). On R-9's placement this took the tree
# stage's closing setup from -91.8 ps on 21 endpoints to -34.6 ps on 32, and its hold buffers from 2,386 to
# 1,473 (R-9, R-11).
export CLOCK_GATE_SKEW = 1
# The pass delays no gate so far that one of its port registers would be clocked more than 42 ps after its
# clock's mean register arrival: the sign-off limit is 62.5 ps (5% of 1.25 ns), and the other 20.5 ps are
# left to routing and repair. R-11's pass, without the cap, delayed the four dispatch load gates by 93 to
# 126 ps, and their 512 output registers missed the port skew by up to 59.4 ps at SS.
export CLOCK_GATE_SKEW_PORT_ROOM = 42
# After the skew pass, a port register still clocked more than that room after the mean has the top buffer
# of the single-load run above its leaf taken out, step by step, while the clock slew holds
# (flow/common/port_register_pull.tcl). On the scratch tree of R-13's placement with clock gates split, the
# core reset synchronizer's first stage at the west edge went from 75.3 to 19.7 ps after the mean with two
# buffers taken out; the 32 other registers over the room (the dispatch channel 3 outputs at 50.4 to 52.6
# ps, inside the 62.5 ps limit) hang on leaves whose net above has other loads.
export PORT_REGISTER_PULL = 1
export CLOCK_MEMORY_DRIVER = BUFx24_ASAP7_75t_L
export CLOCK_PORT_DRIVER = BUFx24_ASAP7_75t_L

# Global route
# Clock nets above the leaf level route on the trunk layers only, and legalization after repair may move a
# buffer far enough to leave the area over a slice.
export CLOCK_TRUNK_LAYERS = M6-M7
export PRE_GLOBAL_ROUTE_TCL = $(AMM_FLOW_DIR)/global_route.tcl
# R-11's global routing stopped after the stock 30 rounds of rip-up with 21 overflows left, at gcells over
# the corners of the slices where nets from the spine turn into the channels (u_slice1's corner at 214.3,
# 136.2 um); its congestion reports shrank from 110 KB after 5 rounds to 0.6 KB after 30, and R-9 on the
# same placement needed 15. The top allows 50.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/clock_trunk_guides.tcl

# Detailed route and final
# ASAP7 has no antenna rules, so antenna repair is skipped. The slices' layout comes from their GDS, and
# the memories inside them have none.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ADDITIONAL_GDS = $(SLICE_VIEWS)/amm_slice.gds
export GDS_ALLOW_EMPTY = fake.*
