# Slice level

amm_slice_CONFIG = flow/amm_slice/config.mk
amm_slice_WORK = $(BUILD)/amm_slice

# The platform sets the unusable cells itself, so the scan-less DFFHQx4 is added on the command line.
amm_slice_ARGS = NUM_CORES=8 PLATFORM_TCL=flow/common/session.tcl \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# Files that no setting names: the constraints and what they source, read from the floorplan stage on
amm_slice_FILES.floorplan = constraints/amm_slice.sdc flow/common/longlife.tcl /opt/signoff/sdc.tcl flow/common/stages.mk
amm_slice_FILES.grt = flow/common/clock_trunk_nets.tcl
amm_slice_FILES.cts = constraints/amm_slice.sdc flow/common/longlife.tcl /opt/signoff/sdc.tcl flow/common/clock_repair.tcl flow/common/scan_reorder.tcl

$(eval $(call orfs_block,amm_slice))

.PHONY: slice-synth slice-floorplan slice-globalplace slice-place slice-cts slice-grt slice-route slice-final
slice-synth: amm_slice-synth
slice-floorplan: amm_slice-floorplan
slice-globalplace: amm_slice-globalplace
slice-place: amm_slice-place
slice-cts: amm_slice-cts
slice-grt: amm_slice-grt
slice-route: amm_slice-route
slice-final: amm_slice-final

# Gate for every landing: the flow through global placement, then its checks
.PHONY: slice-ci
slice-ci: amm_slice-globalplace
	@echo "amm_slice: placement gate checks"
	@$(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-ci-checks

# Floorplan, pin, layer and scan targets on the placed slice
.PHONY: slice-floorplan-check
slice-floorplan-check: amm_slice-place
	$(PYTHON) scripts/check_floorplan.py $(amm_slice_RESULTS)/3_place.odb --config $(amm_slice_CONFIG)

# Worst paths of the placed slice at the slow corner, functional mode
.PHONY: slice-timing
slice-timing: amm_slice-place
	@$(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-timing-report REPORT_CORNER=slow REPORT_MODE=func
	@sed -n '1,/^Startpoint/p' $(amm_slice_REPORTS)/timing_3_place_func_slow.rpt | grep -v '^Startpoint'

# Sign-off's early checks (constraints, exceptions, taps) on the placed slice
.PHONY: slice-early
slice-early: amm_slice-place
	signoff run signoff/amm_slice.toml --early $(amm_slice_RESULTS)/3_place.odb

# Abstract and timing views of the placed slice for the top, one corner per session, each with the derate
# margins of its inputs added to its setup and hold tables
amm_slice_VIEWS = $(amm_slice_WORK)/views
.PHONY: slice-views
slice-views: amm_slice-place
	@for corner in slow typical fast; do \
	    echo "amm_slice: $$corner view"; \
	    $(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-view VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(amm_slice_VIEWS)) \
	        VIEW_SCRIPT=flow/amm_slice/views.tcl > $(amm_slice_WORK)/view_$$corner.log 2>&1 \
	        || { tail -20 $(amm_slice_WORK)/view_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/liberty_margins.py --model $(amm_slice_VIEWS)/raw/amm_slice_$$corner.lib \
	        --margins $(amm_slice_VIEWS)/raw/amm_slice_$$corner.margins.tsv \
	        --output $(amm_slice_VIEWS)/amm_slice_$$corner.lib || exit 1; \
	done
	@for corner in slow typical fast; do \
	    echo "amm_slice: shift $$corner view"; \
	    $(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-view VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(amm_slice_VIEWS)) \
	        VIEW_SCRIPT=flow/amm_slice/views.tcl > $(amm_slice_WORK)/view_shift_$$corner.log 2>&1 \
	        || { tail -20 $(amm_slice_WORK)/view_shift_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/liberty_margins.py --model $(amm_slice_VIEWS)/shift/raw/amm_slice_$$corner.lib \
	        --margins $(amm_slice_VIEWS)/shift/raw/amm_slice_$$corner.margins.tsv \
	        --output $(amm_slice_VIEWS)/shift/amm_slice_$$corner.lib || exit 1; \
	done

# The same views of the routed slice, on its extracted parasitics, which the top is built on for sign-off
amm_slice_FINAL_VIEWS = $(amm_slice_WORK)/final_views
.PHONY: slice-final-views
slice-final-views: $(amm_slice_FINAL_VIEWS)/amm_slice.lef $(amm_slice_FINAL_VIEWS)/shift/amm_slice_fast.lib

# The views are written again when the final stage has run or the content of their scripts has changed,
# never for a file's date alone (a fresh checkout dates every script anew)
$(amm_slice_WORK)/stamps/final_views.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/amm_slice/views.tcl flow/common/view_margins.tcl scripts/liberty_margins.py flow/common/stages.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(amm_slice_FINAL_VIEWS)/amm_slice.lef: $(amm_slice_WORK)/stamps/final.done $(amm_slice_WORK)/stamps/final_views.inputs
	@for corner in slow typical fast; do \
	    echo "amm_slice: routed $$corner view"; \
	    $(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-view VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(amm_slice_FINAL_VIEWS)) \
	        VIEW_ODB=$(amm_slice_RESULTS)/6_final.odb VIEW_SPEF=$(amm_slice_RESULTS)/6_final.spef \
	        VIEW_SCRIPT=flow/amm_slice/views.tcl > $(amm_slice_WORK)/final_view_$$corner.log 2>&1 \
	        || { tail -20 $(amm_slice_WORK)/final_view_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/liberty_margins.py --model $(amm_slice_FINAL_VIEWS)/raw/amm_slice_$$corner.lib \
	        --margins $(amm_slice_FINAL_VIEWS)/raw/amm_slice_$$corner.margins.tsv \
	        --output $(amm_slice_FINAL_VIEWS)/amm_slice_$$corner.lib || exit 1; \
	done
	@cp $(amm_slice_RESULTS)/6_final.gds $(amm_slice_FINAL_VIEWS)/amm_slice.gds

# Shift-mode views of the routed slice in shift/, with checks on scan_en, for the top's shift mode. They are
# kept apart from the functional views, which the top's layout reads.
$(amm_slice_FINAL_VIEWS)/shift/amm_slice_fast.lib: $(amm_slice_WORK)/stamps/final.done $(amm_slice_WORK)/stamps/final_views.inputs
	@for corner in slow typical fast; do \
	    echo "amm_slice: routed shift $$corner view"; \
	    $(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-view VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(amm_slice_FINAL_VIEWS)) \
	        VIEW_ODB=$(amm_slice_RESULTS)/6_final.odb VIEW_SPEF=$(amm_slice_RESULTS)/6_final.spef \
	        VIEW_SCRIPT=flow/amm_slice/views.tcl > $(amm_slice_WORK)/final_view_shift_$$corner.log 2>&1 \
	        || { tail -20 $(amm_slice_WORK)/final_view_shift_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/liberty_margins.py --model $(amm_slice_FINAL_VIEWS)/shift/raw/amm_slice_$$corner.lib \
	        --margins $(amm_slice_FINAL_VIEWS)/shift/raw/amm_slice_$$corner.margins.tsv \
	        --output $(amm_slice_FINAL_VIEWS)/shift/amm_slice_$$corner.lib || exit 1; \
	done

# Picture of the placed slice
.PHONY: slice-picture
slice-picture: amm_slice-place
	PICTURE_ODB=$(amm_slice_RESULTS)/3_place.odb PICTURE_PNG=$(abspath $(amm_slice_WORK))/placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/amm_slice/picture.tcl > $(amm_slice_WORK)/picture.log 2>&1
	@test -s $(amm_slice_WORK)/placed.png || { echo "amm_slice: no picture written"; exit 1; }
