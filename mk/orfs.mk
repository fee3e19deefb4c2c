# ORFS stage driver

# A level sets NAME_CONFIG (its ORFS design config), NAME_WORK (its build folder) and NAME_ARGS (settings for
# make's command line), with NAME_FILES.STAGE for files that a stage reads beyond those its settings name,
# then calls $(eval $(call orfs_block,NAME)). NAME_ARGS.STAGE adds settings to one stage only (they follow
# NAME_ARGS on make's command line, so they win) and count in that stage's manifest alone. That gives a
# target NAME-STAGE for each stage below.

# Each stage has a manifest of its settings and the hash of every file it reads, rewritten only when its
# content changes. A stage reruns when its manifest or the stage before it is newer than its stamp, so a
# date alone never reruns anything, and ORFS's own date checks are bypassed by its do- targets.

PYTHON ?= $(or $(PYTHON_EXE),python3)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/common/stages.mk -f flow/amm_top/tree.mk \
    -f flow/common/eco_rounds.mk
ORFS_STAGES = synth floorplan globalplace place cts grt route eco final

# ORFS steps, the setting group and the result of each stage. A level may give a stage steps of its own as
# NAME_STEPS.STAGE.
orfs_steps.synth = do-yosys-canonicalize do-yosys
orfs_steps.floorplan = do-copy-sdc do-1_synth do-floorplan
orfs_steps.globalplace = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
orfs_steps.place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
orfs_steps.cts = do-4_1_cts do-4_cts
orfs_steps.grt = do-5_1_grt
orfs_steps.route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
orfs_steps.eco = do-eco
orfs_steps.final = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
orfs_group.synth = synth
orfs_group.floorplan = floorplan
orfs_group.globalplace = place
orfs_group.place = place
orfs_group.cts = cts
orfs_group.grt = grt
orfs_group.route = route
orfs_group.eco = route
orfs_group.final = final
orfs_result.synth = 1_2_yosys.v
orfs_result.floorplan = 2_floorplan.odb
orfs_result.globalplace = 3_3_place_gp.odb
orfs_result.place = 3_place.odb
orfs_result.cts = 4_cts.odb
orfs_result.grt = 5_1_grt.odb
orfs_result.route = 5_route.odb
orfs_result.eco = 5_route.odb
orfs_result.final = 6_final.gds
orfs_before.floorplan = synth
orfs_before.globalplace = floorplan
orfs_before.place = globalplace
orfs_before.cts = place
orfs_before.grt = cts
orfs_before.route = grt
orfs_before.eco = route
orfs_before.final = eco
orfs_tool.synth = yosys -V
orfs_tool.floorplan = openroad -version
orfs_tool.globalplace = openroad -version
orfs_tool.place = openroad -version
orfs_tool.cts = openroad -version
orfs_tool.grt = openroad -version
orfs_tool.route = openroad -version
orfs_tool.eco = openroad -version
orfs_tool.final = openroad -version

# The constraints are read when the netlist becomes a database, at the start of the floorplan stage. The
# project's own settings count in every stage unless listed here as read by the tree stage only.
orfs_tree_only = CLOCK_GATE_SKEW CLOCK_GATE_SKEW_PORT_ROOM CLOCK_GATE_SPLIT_SPAN PORT_REGISTER_PULL
orfs_skip.synth = SDC_FILE $(orfs_tree_only)
orfs_skip.floorplan = $(orfs_tree_only)
orfs_skip.globalplace = $(orfs_tree_only)
orfs_skip.place = $(orfs_tree_only)

# Scripts that a stage runs beyond those its settings name
orfs_files.eco = flow/common/eco.tcl

# $(1) level, $(2) stage
define orfs_stage
$(1)_STAMPS = $$($(1)_WORK)/stamps

$$($(1)_STAMPS)/$(2).inputs: FORCE $$(if $$(orfs_before.$(2)),$$($(1)_STAMPS)/$$(orfs_before.$(2)).inputs)
	@mkdir -p $$(@D)
	@$$(PYTHON) flow/common/stage_inputs.py --stage $$(orfs_group.$(2)) --config $$($(1)_CONFIG) \
	    --skip $$(orfs_skip.$(2)) --file $$($(1)_FILES.$(2)) $$(orfs_files.$(2)) --tool "$$(orfs_tool.$(2))" \
	    $$(if $$(orfs_before.$(2)),--previous $$($(1)_STAMPS)/$$(orfs_before.$(2)).inputs) \
	    -- $$($(1)_ORFS_ARGS) $$($(1)_ARGS.$(2)) > $$@.new
	@if cmp -s $$@.new $$@ && [ -f $$($(1)_RESULTS)/$$(orfs_result.$(2)) ]; then \
	    rm $$@.new; \
	else \
	    echo "$(1) $(2): inputs changed"; mv $$@.new $$@; \
	fi

$$($(1)_STAMPS)/$(2).done: $$($(1)_STAMPS)/$(2).inputs $$(if $$(orfs_before.$(2)),$$($(1)_STAMPS)/$$(orfs_before.$(2)).done)
	@echo "$(1) $(2): running $$(or $$($(1)_STEPS.$(2)),$$(orfs_steps.$(2)))"
	@start=$$$$(date +%s); \
	$$(ORFS_MAKE) $$($(1)_ORFS_ARGS) $$($(1)_ARGS.$(2)) $$(or $$($(1)_STEPS.$(2)),$$(orfs_steps.$(2))) > $$($(1)_WORK)/$(2).log 2>&1 \
	    || { grep -E 'ERROR|Error' $$($(1)_WORK)/$(2).log | tail -10; echo "$(1) $(2): failed, see $$($(1)_WORK)/$(2).log"; exit 1; }; \
	echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_STAMPS)/$(2).done
endef

define orfs_block
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/$(1)/base
$(1)_ORFS_ARGS = DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) $$($(1)_ARGS)
$(foreach stage,$(ORFS_STAGES),$(eval $(call orfs_stage,$(1),$(stage))))
endef

.PHONY: FORCE
FORCE:
