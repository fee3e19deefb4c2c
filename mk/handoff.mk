# Hand-off views

ifdef PLATFORM_DIR

# Run one hand-off script inside ORFS (make -f $(FLOW_HOME)/Makefile -f mk/handoff.mk), in openroad or sta,
# with the level's libraries of one corner
handoff_libs.slow = $(SLOW_LIB_FILES)
handoff_libs.fast = $(FAST_LIB_FILES)

# The top lists the slice's slow view among its additional libraries, so the typical corner takes the slice's
# typical view in its place.
handoff_libs.typical = $(TC_NLDM_LIB_FILES) $(subst _slow.lib,_typical.lib,$(ADDITIONAL_LIBS))

# The top's shift mode times its slices by their shift-mode views, which have the checks on scan_en, in its
# model, its constraints' figures and their check alike
handoff_libs.shift.slow = $(subst /amm_slice_slow.lib,/shift/amm_slice_slow.lib,$(handoff_libs.slow))
handoff_libs.shift.typical = $(subst /amm_slice_typical.lib,/shift/amm_slice_typical.lib,$(handoff_libs.typical))
handoff_libs.shift.fast = $(subst /amm_slice_fast.lib,/shift/amm_slice_fast.lib,$(handoff_libs.fast))
handoff_libs.func.slow = $(handoff_libs.slow)
handoff_libs.func.typical = $(handoff_libs.typical)
handoff_libs.func.fast = $(handoff_libs.fast)

HANDOFF_TOOL ?= openroad
HANDOFF_MODE ?= func
export HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_DIR HANDOFF_OUTPUT \
    HANDOFF_FIGURES HANDOFF_NETLIST HANDOFF_CHECK_SDC HANDOFF_MARGINS

.PHONY: do-handoff
do-handoff:
	HANDOFF_LIBS="$(handoff_libs.$(HANDOFF_MODE).$(HANDOFF_CORNER))" $(HANDOFF_TOOL) -threads $(NUM_CORES) -no_init \
	    -no_splash -exit $(HANDOFF_SCRIPT)

else

# Each level's views come from its routed database of record. HANDOFF_SLICE_DIR and HANDOFF_TOP_DIR can name
# another folder of 6_final files, and HANDOFF_SLICE_VIEWS the slice's LEF and Liberty that the top reads.
HANDOFF = $(BUILD)/handoff
HANDOFF_SLICE_DIR ?= $(BUILD)/amm_slice/results/asap7/amm_slice/base
HANDOFF_TOP_DIR ?= $(BUILD)/amm_top/results/asap7/amm_top/base
HANDOFF_SLICE_VIEWS ?= $(SIGNOFF_SLICE_VIEWS)
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS = amm_slice amm_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f mk/handoff.mk

# Sources, constraints and ORFS settings of each level
handoff_source.amm_slice = $(HANDOFF_SLICE_DIR)
handoff_source.amm_top = $(HANDOFF_TOP_DIR)
handoff_sdc.amm_slice.func = constraints/amm_slice.sdc
handoff_sdc.amm_slice.shift = constraints/amm_slice.sdc
handoff_sdc.amm_top.func = constraints/amm_top.func.sdc
handoff_sdc.amm_top.shift = constraints/amm_top.shift.sdc
handoff_args.amm_slice = $(amm_slice_ORFS_ARGS) NUM_CORES=$(HANDOFF_THREADS)
handoff_args.amm_top = $(amm_top_ORFS_ARGS) NUM_CORES=$(HANDOFF_THREADS) SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS))
handoff_scripts = flow/common/handoff_figures.tcl flow/common/longlife.tcl

# Build each level's final stage first, unless its folder was given. The top is built on the slice's routed
# views, as for sign-off.
handoff_given = $(filter command line environment,$(origin $(1)))
.PHONY: handoff handoff-views handoff-slice-final handoff-top-final
handoff: $(if $(call handoff_given,HANDOFF_SLICE_DIR),,handoff-slice-final) \
    $(if $(call handoff_given,HANDOFF_TOP_DIR),,handoff-top-final)
	@$(MAKE) --no-print-directory handoff-views

handoff-slice-final:
	@$(MAKE) --no-print-directory amm_slice-final

handoff-top-final: $(if $(call handoff_given,HANDOFF_SLICE_DIR),,handoff-slice-final)
	@$(MAKE) --no-print-directory slice-final-views
	@$(MAKE) --no-print-directory amm_top-final SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS))

# Hand-off files of each level
handoff_files = $(foreach level,$(HANDOFF_LEVELS), \
    $(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v .lvs.v .spef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib \
        $(HANDOFF)/$(level)/$(level)_shift_$(corner).lib \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)))
handoff_checks = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/checks/$(level).$(mode).$(corner).pass)))

handoff-views: $(HANDOFF)/manifest.json

# Time one step of a level and keep its log: $(1) level, $(2) step, $(3) ORFS command line
define handoff_step
@mkdir -p $(HANDOFF)/logs
@echo "$(1): $(2)"
@start=$$(date +%s); \
$(HANDOFF_MAKE) $(handoff_args.$(1)) $(3) > $(HANDOFF)/logs/$(1).$(2).log 2>&1 \
    || { tail -20 $(HANDOFF)/logs/$(1).$(2).log; echo "$(1): $(2) failed, see $(HANDOFF)/logs/$(1).$(2).log"; exit 1; }; \
echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"
endef

# $(1) level
define handoff_level
# Layout, merged with its blocks' by the flow
$(HANDOFF)/$(1)/$(1).gds: $(handoff_source.$(1))/6_final.gds
	@mkdir -p $$(@D)
	@echo "$(1): layout copied from $$<"
	@cp $$< $$@

# Abstract, netlists and parasitics in one session
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lvs.v $(HANDOFF)/$(1)/$(1).spef &: \
    $(handoff_source.$(1))/6_final.odb flow/common/handoff_layout.tcl
	$$(call handoff_step,$(1),layout,do-handoff HANDOFF_SCRIPT=flow/common/handoff_layout.tcl \
	    HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(abspath $(handoff_source.$(1)))/6_final.odb HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)))

# Timing model of a corner in each mode, written to raw/ and then given the derate margins of its inputs
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1).spef flow/common/handoff_model.tcl $(handoff_scripts) \
    $(handoff_sdc.$(1).func) flow/common/view_margins.tcl scripts/liberty_margins.py
	@mkdir -p $(HANDOFF)/raw
	$$(call handoff_step,$(1),model_$$*,do-handoff HANDOFF_SCRIPT=flow/common/handoff_model.tcl \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=func HANDOFF_CORNER=$$* HANDOFF_ODB=$(abspath $(handoff_source.$(1)))/6_final.odb \
	    HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1).spef) HANDOFF_SDC="$(handoff_sdc.$(1).func)" \
	    HANDOFF_OUTPUT=$(abspath $(HANDOFF))/raw/$(1)_$$*.lib HANDOFF_MARGINS=$(abspath $(HANDOFF))/raw/$(1)_$$*.margins.tsv)
	$$(PYTHON) scripts/liberty_margins.py --model $(HANDOFF)/raw/$(1)_$$*.lib \
	    --margins $(HANDOFF)/raw/$(1)_$$*.margins.tsv --output $$@

$(HANDOFF)/$(1)/$(1)_shift_%.lib: $(HANDOFF)/$(1)/$(1).spef flow/common/handoff_model.tcl $(handoff_scripts) \
    $(handoff_sdc.$(1).shift) flow/common/view_margins.tcl scripts/liberty_margins.py
	@mkdir -p $(HANDOFF)/raw
	$$(call handoff_step,$(1),model_shift_$$*,do-handoff HANDOFF_SCRIPT=flow/common/handoff_model.tcl \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=shift HANDOFF_CORNER=$$* HANDOFF_ODB=$(abspath $(handoff_source.$(1)))/6_final.odb \
	    HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1).spef) HANDOFF_SDC="$(handoff_sdc.$(1).shift)" \
	    HANDOFF_OUTPUT=$(abspath $(HANDOFF))/raw/$(1)_shift_$$*.lib \
	    HANDOFF_MARGINS=$(abspath $(HANDOFF))/raw/$(1)_shift_$$*.margins.tsv)
	$$(PYTHON) scripts/liberty_margins.py --model $(HANDOFF)/raw/$(1)_shift_$$*.lib \
	    --margins $(HANDOFF)/raw/$(1)_shift_$$*.margins.tsv --output $$@

# Constraints of a mode and corner (stem MODE.CORNER), with the figures that the original constraints give
$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/$(1).spef flow/common/handoff_sdc.tcl $(handoff_scripts) \
    $(sort $(handoff_sdc.$(1).func) $(handoff_sdc.$(1).shift))
	@mkdir -p $(HANDOFF)/figures
	$$(call handoff_step,$(1),sdc_$$*,do-handoff HANDOFF_SCRIPT=flow/common/handoff_sdc.tcl \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(basename $$*) HANDOFF_CORNER=$$(subst .,,$$(suffix $$*)) \
	    HANDOFF_ODB=$(abspath $(handoff_source.$(1)))/6_final.odb HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1).spef) \
	    HANDOFF_SDC="$$(handoff_sdc.$(1).$$(basename $$*))" HANDOFF_OUTPUT=$$(abspath $$@) \
	    HANDOFF_FIGURES=$(abspath $(HANDOFF))/figures/$(1).$$*.txt)

# Read the constraints again in a fresh sta session on the hand-off netlist and parasitics, without the
# sign-off helper, and hold each worst slack to the figures of the original constraints
$(HANDOFF)/checks/$(1).%.pass: $(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/$(1)/$(1).v flow/common/handoff_check.tcl \
    flow/common/handoff_figures.tcl
	@mkdir -p $$(@D)
	$$(call handoff_step,$(1),check_$$*,do-handoff HANDOFF_SCRIPT=flow/common/handoff_check.tcl HANDOFF_TOOL=sta \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(basename $$*) HANDOFF_CORNER=$$(subst .,,$$(suffix $$*)) \
	    HANDOFF_CHECK_SDC=$$(abspath $$<) \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(1)/$(1).v) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1).spef) \
	    HANDOFF_FIGURES=$(abspath $(HANDOFF))/figures/$(1).$$*.txt)
	@grep -h "handoff check: PASS" $(HANDOFF)/logs/$(1).check_$$*.log > $$@ \
	    || { rm -f $$@; echo "$(1): no PASS line in $(HANDOFF)/logs/$(1).check_$$*.log"; exit 1; }
	@cat $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# make handoff-check LEVEL=amm_slice|amm_top MODE=func|shift CORNER=slow|typical|fast SDC=file
# Holds another constraints file to the figures that the original constraints gave for that mode and corner
.PHONY: handoff-check
handoff-check:
	@test -s "$(SDC)" || { echo "handoff-check: no file SDC=$(SDC)"; exit 1; }
	@test -s $(HANDOFF)/figures/$(LEVEL).$(MODE).$(CORNER).txt \
	    || { echo "handoff-check: no figures for $(LEVEL) $(MODE) $(CORNER); run make handoff first"; exit 1; }
	$(call handoff_step,$(LEVEL),check_own,do-handoff HANDOFF_SCRIPT=flow/common/handoff_check.tcl HANDOFF_TOOL=sta \
	    HANDOFF_LEVEL=$(LEVEL) HANDOFF_MODE=$(MODE) HANDOFF_CORNER=$(CORNER) HANDOFF_CHECK_SDC=$(abspath $(SDC)) \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(LEVEL)/$(LEVEL).v) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(LEVEL)/$(LEVEL).spef) \
	    HANDOFF_FIGURES=$(abspath $(HANDOFF))/figures/$(LEVEL).$(MODE).$(CORNER).txt)
	@grep -h "handoff check: PASS" $(HANDOFF)/logs/$(LEVEL).check_own.log

# Manifest of every file, once every constraints file has passed its check
$(HANDOFF)/manifest.json: $(handoff_files) $(handoff_checks) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(handoff_source.$(level))) --output $@

endif
