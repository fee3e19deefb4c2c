# Flat timing and the targets that sign-off does not measure

OWN_BUILD = $(BUILD)/own_checks
OWN_THREADS ?= 3
OWN_PYTHON = $(or $(PYTHON_EXE),python3)
STA ?= sta

# Level builds and sign-off runs that the checks read
OWN_SLICE_FINAL ?= $(BUILD)/amm_slice/results/asap7/amm_slice/base/6_final.odb
OWN_TOP_FINAL ?= $(BUILD)/amm_top/results/asap7/amm_top/base/6_final.odb
OWN_SLICE_PLACED ?= $(BUILD)/amm_slice/results/asap7/amm_slice/base/3_place.odb
OWN_TOP_PLACED ?= $(BUILD)/amm_top/results/asap7/amm_top/base/3_place.odb
OWN_SLICE_SIGNOFF ?= $(BUILD)/signoff/amm_slice
OWN_TOP_SIGNOFF ?= $(BUILD)/signoff/amm_top
# The top's hand-off SDC, whose port budgets flat timing reads (scripts/flat_timing.tcl says why)
OWN_TOP_HANDOFF ?= $(BUILD)/handoff/amm_top

# Sign-off names its corners after the kit's libraries
CORNER ?= slow
MODE ?= func
corner_tag.slow = SS
corner_tag.fast = FF

# make flat-timing CORNER=slow|fast MODE=func|shift
# Times the top flat with its eight slices in sta. Reads from each level's sign-off run its netlist
# (OUT/layout/final.v) and the corner's parasitics (OUT/parasitics/SS.spef or FF.spef), and the top's hand-off
# SDC of the mode and corner (make handoff). The script takes these as FLAT_CORNER, FLAT_MODE, FLAT_TOP_NETLIST,
# FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF, FLAT_TOP_SDC and FLAT_REPORTS. Reports go to
# build/own_checks/flat/MODE_CORNER/.
.PHONY: flat-timing
flat-timing:
	@test -n "$(corner_tag.$(CORNER))" || { echo "flat-timing: CORNER is slow or fast"; exit 1; }
	@mkdir -p $(OWN_BUILD)/flat
	@set -o pipefail; \
	FLAT_CORNER=$(CORNER) FLAT_MODE=$(MODE) \
	FLAT_TOP_NETLIST=$(OWN_TOP_SIGNOFF)/layout/final.v FLAT_SLICE_NETLIST=$(OWN_SLICE_SIGNOFF)/layout/final.v \
	FLAT_TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/$(corner_tag.$(CORNER)).spef \
	FLAT_SLICE_SPEF=$(OWN_SLICE_SIGNOFF)/parasitics/$(corner_tag.$(CORNER)).spef \
	FLAT_TOP_SDC=$(OWN_TOP_HANDOFF)/amm_top.$(MODE).$(CORNER).sdc \
	FLAT_REPORTS=$(OWN_BUILD)/flat/$(MODE)_$(CORNER) \
	$(STA) -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
	    | tee $(OWN_BUILD)/flat/$(MODE)_$(CORNER).log

# Every mode at both corners, reporting each before failing
.PHONY: flat-timing-all
flat-timing-all:
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory flat-timing CORNER=$$corner MODE=$$mode || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed in$$failed"; exit 1; fi; \
	echo "flat-timing: every mode and corner passed"

# make flat-timing-placed CORNER=slow|fast MODE=func|shift
# A preview on the placed levels, before sign-off has run: netlists and estimated parasitics are written from
# OWN_SLICE_PLACED and OWN_TOP_PLACED, and the clocks stay ideal (FLAT_PLACED=1), since there is no tree yet.
# Sign-off never rests on it.
OWN_PLACED = $(OWN_BUILD)/placed
define own_placed_export
foreach library $$::env(EXPORT_LIBS) {
  read_liberty $$library
}
read_db $$::env(EXPORT_ODB)
source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Leave out cells without signal pins, as sign-off's netlist does
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$$inst getMaster]
  set signals 0
  foreach pin [$$master getMTerms] {
    incr signals [expr {[$$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$$signals} {
    lappend physical [$$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $$physical] $$::env(EXPORT_OUT).v
estimate_parasitics -placement -spef_file $$::env(EXPORT_OUT).spef
endef
export own_placed_export

# The kit has one set of RC rules, so the slow corner's estimate serves both corners.
OWN_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach part,AO_SS_nldm_211120.lib.gz INVBUF_SS_nldm_220122.lib.gz \
    OA_SS_nldm_211120.lib.gz SEQ_SS_nldm_220123.lib SIMPLE_SS_nldm_211120.lib.gz,$(OWN_KIT)/asap7sc7p5t_$(subst _SS,_$(vt)_SS,$(part)))) \
    $(OWN_KIT)/fakeram_256x128.lib $(OWN_KIT)/fakeregfile_128x64.lib

$(OWN_PLACED)/slice.v: $(OWN_SLICE_PLACED)
	@mkdir -p $(@D)
	@echo "flat-timing-placed: writing the placed slice's netlist and parasitics"
	@echo "$$own_placed_export" > $(@D)/export.tcl
	@EXPORT_LIBS="$(OWN_KIT_LIBS)" EXPORT_ODB=$< EXPORT_OUT=$(@D)/slice \
	    openroad -threads $(OWN_THREADS) -no_init -no_splash -exit $(@D)/export.tcl > $(@D)/slice_export.log 2>&1 \
	    || { tail -20 $(@D)/slice_export.log; exit 1; }

$(OWN_PLACED)/top.v: $(OWN_TOP_PLACED)
	@mkdir -p $(@D)
	@echo "flat-timing-placed: writing the placed top's netlist and parasitics"
	@echo "$$own_placed_export" > $(@D)/export.tcl
	@EXPORT_LIBS="$(OWN_KIT_LIBS)" EXPORT_ODB=$< EXPORT_OUT=$(@D)/top \
	    openroad -threads $(OWN_THREADS) -no_init -no_splash -exit $(@D)/export.tcl > $(@D)/top_export.log 2>&1 \
	    || { tail -20 $(@D)/top_export.log; exit 1; }

.PHONY: flat-timing-placed
flat-timing-placed: $(OWN_PLACED)/slice.v $(OWN_PLACED)/top.v
	@set -o pipefail; \
	FLAT_PLACED=1 FLAT_CORNER=$(CORNER) FLAT_MODE=$(MODE) \
	FLAT_TOP_NETLIST=$(OWN_PLACED)/top.v FLAT_SLICE_NETLIST=$(OWN_PLACED)/slice.v \
	FLAT_TOP_SPEF=$(OWN_PLACED)/top.spef FLAT_SLICE_SPEF=$(OWN_PLACED)/slice.spef FLAT_TOP_SDC=constraints \
	FLAT_REPORTS=$(OWN_PLACED)/$(MODE)_$(CORNER) \
	$(STA) -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
	    | tee $(OWN_PLACED)/$(MODE)_$(CORNER).log

# make check-targets
# Slice utilization and SLVT share on the routed slice (OWN_SLICE_FINAL), SLVT share and the channels between
# slices on the routed top (OWN_TOP_FINAL), and the IR-drop split from both levels' sign-off reports
# (OWN_SLICE_SIGNOFF/report.json, OWN_TOP_SIGNOFF/report.json), and the supply rails' feed at both levels.
# Each target also runs alone.
OWN_TARGETS = check-utilization check-slvt-slice check-slvt-top check-channels check-ir-split \
    check-rails-slice check-rails-top

.PHONY: check-targets $(OWN_TARGETS)
check-targets:
	@failed=""; \
	for target in $(OWN_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets: failed:$$failed"; exit 1; fi; \
	echo "check-targets: every target met"

check-utilization:
	$(OWN_PYTHON) scripts/check_targets.py utilization $(OWN_SLICE_FINAL)

check-slvt-slice:
	$(OWN_PYTHON) scripts/check_targets.py slvt $(OWN_SLICE_FINAL)

check-slvt-top:
	$(OWN_PYTHON) scripts/check_targets.py slvt $(OWN_TOP_FINAL)

check-channels:
	$(OWN_PYTHON) scripts/check_targets.py channels $(OWN_TOP_FINAL)

check-ir-split:
	$(OWN_PYTHON) scripts/check_targets.py ir-split $(OWN_SLICE_SIGNOFF)/report.json $(OWN_TOP_SIGNOFF)/report.json

# The top's ECO stage against the routed database that it starts from: no setup or hold slack that ends below
# zero and below its figure before the stage (scripts/check_eco_figures.py, on the stage's 5_4_eco_figures.tsv)
OWN_TOP_ECO_FIGURES ?= $(BUILD)/amm_top/reports/asap7/amm_top/base/5_4_eco_figures.tsv
.PHONY: check-eco-top
check-eco-top:
	$(OWN_PYTHON) scripts/check_eco_figures.py --figures $(OWN_TOP_ECO_FIGURES)

# Keep-out and pin sides of the placed and the routed top, each reported before failing
.PHONY: check-floorplan-top
check-floorplan-top:
	@failed=""; \
	$(OWN_PYTHON) scripts/check_top_floorplan.py $(OWN_TOP_PLACED) || failed="$$failed placed"; \
	$(OWN_PYTHON) scripts/check_top_floorplan.py --routed $(OWN_TOP_FINAL) || failed="$$failed final"; \
	if [ -n "$$failed" ]; then echo "check-floorplan-top: failed on$$failed"; exit 1; fi

# Every followpin rail must reach a strap within twice the level's M5 strap pitch (2.7 um in the slice,
# 10.8 um at the top), since a rail is joined at each strap it crosses and one crossing missed doubles the span
check-rails-slice:
	@mkdir -p $(OWN_BUILD)
	RAILS_ODB=$(OWN_SLICE_FINAL) RAILS_LIMIT=5.4 RAILS_REPORT=$(OWN_BUILD)/rails_amm_slice.txt \
	    openroad -threads 1 -no_init -no_splash -exit flow/common/check_rails.tcl

check-rails-top:
	@mkdir -p $(OWN_BUILD)
	RAILS_ODB=$(OWN_TOP_FINAL) RAILS_LIMIT=21.6 RAILS_REPORT=$(OWN_BUILD)/rails_amm_top.txt \
	    openroad -threads 1 -no_init -no_splash -exit flow/common/check_rails.tcl
