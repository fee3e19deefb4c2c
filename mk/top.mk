# Top level

amm_top_CONFIG = flow/amm_top/config.mk
amm_top_WORK = $(BUILD)/amm_top

# The slice's abstract and Liberty views (amm_slice.lef, amm_slice_slow.lib, amm_slice_fast.lib)
SLICE_VIEWS ?= $(BUILD)/amm_slice/views

# The platform sets the unusable cells itself, so the scan-less DFFHQx4 is added on the command line.
amm_top_ARGS = NUM_CORES=8 PLATFORM_TCL=flow/common/session.tcl SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# Detailed routing is most of the top's run time and scales with threads (R-11's first iteration kept eight
# threads busy for 72 min), so the route and ECO stages take 13 of the machine's 15 cores. The count is pinned,
# since the router's result depends on it, and it counts in those two stages' manifests only.
amm_top_ARGS.route = NUM_CORES=13
amm_top_ARGS.eco = NUM_CORES=13 HOLD_SLACK_MARGIN=10 ECO_PLANNED_DELAY_TCL=flow/amm_top/eco_scan_enable.tcl \
    ECO_SLEW_CRITICAL_SLACK=100 ECO_SLEW_CHOICE_BUFFERS='BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
    ECO_SLEW_CHOICE_TARGET=48 ECO_SLEW_CHOICE_GUARD=10 ECO_SETUP_MARGIN=20 ECO_HOLD_AFTER_SETUP=1 ECO_ROUNDS=2

# The ECO stage repairs hold to 10 ps inside the limit, as the slice's stages do: on R-11's top its repair
# ended at +0.072 ps on the placement estimate of the nets it built, and the extraction after the route read
# -9.3 ps at the fast corner (sign-off -7.7 ps, 81 endpoints, input ports to their registers). The setting
# counts in the ECO stage's manifest only, so no earlier stage reruns. The ECO stage also builds the scan
# enable's planned hold delay (flow/amm_top/eco_scan_enable.tcl), which the shift mode needs and the flow's
# constraints, holding scan_en at 0, do not time.
#
# The ECO stage repairs the slew of each net on a path within 100 ps of a setup miss by choice, one net at a
# time (choose_slew_repairs in flow/common/eco_slew_choice.tcl, which gives the trials on R-16's routed top
# that led to it): of nothing, one buffer beside the net's driver (a cell or an input port) of each of the
# three cells named, repair_design's repair of the net alone and the timer-driven rebuffering, it builds the
# one that leaves the fewest pins over 48 ps (the 60 ps limit less the repairs' 20% margin) without taking the
# net's setup slack below its own or below 10 ps. Setup is then repaired to 20 ps of slack, and every net
# still over a limit gets the same choice on the slack that leaves it (flow/common/eco.tcl says why). Setup
# is repaired once more where it misses, and hold last. These settings count in the ECO stage's manifest
# only; the slice's ECO stage, given none of them, runs as before.
#
# Each repair is judged on placement estimates of the nets that it builds, and the stage's own extraction
# of the repaired database reads them otherwise: on R-16's top the setup repair stopped at -77.2 ps on its
# estimate and the extraction after the route read -84.1 ps. So where the extraction after the route reads
# a corner's setup or hold below zero and below its figure before the stage, a second round repairs setup
# and hold alone on that extraction, and routes and extracts again (ECO_ROUNDS, flow/common/eco_rounds.mk).

# The tree stage's timing repair keeps 20 ps of setup slack, which its hold repair also leaves to every
# path it delays. On R-12 the tree stage ended at -41.3 ps with hold buffers of up to 122 ps (HB4) placed on
# paths at no setup margin, and global routing started at -215.5 ps on 821 endpoints. The setting counts in
# the tree stage's manifest only.
amm_top_ARGS.cts = SETUP_SLACK_MARGIN=20

# Files that no setting names: the constraints and what they source, and the outline that the floorplan
# scripts source
amm_top_FILES.floorplan = constraints/amm_top.func.sdc flow/common/longlife.tcl /opt/signoff/sdc.tcl \
    flow/common/stages.mk flow/common/session.tcl flow/amm_top/outline.tcl

amm_top_FILES.grt = flow/common/clock_layers.tcl flow/common/clock_trunk_nets.tcl
amm_top_FILES.eco = flow/amm_top/eco_scan_enable.tcl flow/common/eco_slew_choice.tcl flow/common/eco_rounds.mk
amm_top_FILES.cts = constraints/amm_top.func.sdc flow/common/longlife.tcl /opt/signoff/sdc.tcl flow/common/clock_repair.tcl flow/common/scan_reorder.tcl \
    flow/common/clock_gate_skew.tcl flow/common/port_register_pull.tcl flow/amm_top/tree_repair.tcl flow/amm_top/tree.mk

# The tree stage repairs timing in a second session (flow/amm_top/post_cts.tcl says why)
amm_top_STEPS.cts = do-4_1_cts do-tree-repair do-4_cts
amm_top_STEPS.eco = do-eco do-eco-rounds

$(eval $(call orfs_block,amm_top))

# Placed timing at the slow corner as sign-off reads the constraints, utilization by region, and a picture
amm_top_REPORT = $(amm_top_WORK)/report
$(amm_top_REPORT)/placed.txt: $(amm_top_WORK)/stamps/place.done flow/amm_top/report_place.tcl flow/amm_top/picture.tcl
	@mkdir -p $(@D)
	@rm -f $(@D)/placed.png
	@echo "amm_top: reporting the placed design"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(amm_top_ORFS_ARGS) run \
	    RUN_SCRIPT=$(abspath flow/amm_top/report_place.tcl) AMM_REPORT_DIR=$(abspath $(@D)) \
	    > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	@echo "amm_top: drawing the placement"
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(amm_top_RESULTS) AMM_REPORT_DIR=$(@D) \
	    openroad -gui -no_splash flow/amm_top/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $(@D)/placed.png || { echo "amm_top: no picture written"; exit 1; }
	@cat $@

.PHONY: top-synth top-floorplan top-globalplace top-place top-cts top-grt top-route top-final top-report
top-synth: amm_top-synth
top-floorplan: amm_top-floorplan
top-globalplace: amm_top-globalplace
top-place: amm_top-place
top-cts: amm_top-cts
top-grt: amm_top-grt
top-route: amm_top-route
top-final: amm_top-final
top-report: $(amm_top_REPORT)/placed.txt

# Keep-out and pin sides of a floorplan built from the top's settings alone, then the bad settings of
# tests/cases/top_floorplan, each of which must fail on its own check
TOP_FLOORPLAN_CASES = tests/cases/top_floorplan
.PHONY: top-floorplan-settings
top-floorplan-settings:
	$(PYTHON) scripts/check_top_floorplan.py
	@mkdir -p $(BUILD)/top_floorplan_cases
	@grep -v '^#' $(TOP_FLOORPLAN_CASES)/cases.txt | while read -r file setting expected; do \
	    log=$(BUILD)/top_floorplan_cases/$${file%.tcl}.log; \
	    echo "top-floorplan-settings: $$setting=$$file must fail on '$$expected'"; \
	    if $(PYTHON) scripts/check_top_floorplan.py --set $$setting=$(TOP_FLOORPLAN_CASES)/$$file > $$log 2>&1; then \
	        echo "top-floorplan-settings: $$file passed, log $$log"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expected" $$log || { tail -20 $$log; echo "top-floorplan-settings: $$file did not fail on '$$expected'"; exit 1; }; \
	done
	@echo "top-floorplan-settings: every bad case failed on its check"
