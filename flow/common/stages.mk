# ORFS additions

# Copy the constraints where the netlist's conversion to a database reads them, so that a change of the
# constraints alone restarts the flow there rather than at synthesis
.PHONY: do-copy-sdc
do-copy-sdc:
	mkdir -p $(RESULTS_DIR)
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Run the placement gate checks: constraints in each mode and the placed macros and supply pins on the
# globally placed database, the grid on the floorplan
CI_MODES ?= flow func
CI_PLACED ?= $(RESULTS_DIR)/3_3_place_gp.odb
CI_FLOORPLAN ?= $(RESULTS_DIR)/2_floorplan.odb
CI_CHECK = $(OPENROAD_CMD) -no_splash flow/common/ci_checks.tcl
.PHONY: do-ci-checks
do-ci-checks:
	@status=0; \
	for mode in $(CI_MODES); do \
	    CHECK=constraints SIGNOFF_MODE=$$mode CHECK_ODB=$(CI_PLACED) $(CI_CHECK) || status=1; \
	done; \
	CHECK=macros CHECK_ODB=$(CI_PLACED) $(CI_CHECK) || status=1; \
	CHECK=supplies CHECK_ODB=$(CI_PLACED) $(CI_CHECK) || status=1; \
	CHECK=grid CHECK_ODB=$(CI_FLOORPLAN) $(CI_CHECK) || status=1; \
	exit $$status

.PHONY: do-ci-check-one
do-ci-check-one:
	$(CI_CHECK)

# Report the worst paths of a database at one corner and mode
REPORT_ODB ?= $(RESULTS_DIR)/3_place.odb
REPORT_CORNER ?= slow
REPORT_MODE ?= func
REPORT_PATHS ?= 20
.PHONY: do-timing-report
do-timing-report:
	REPORT_ODB=$(REPORT_ODB) REPORT_CORNER=$(REPORT_CORNER) SIGNOFF_MODE=$(REPORT_MODE) REPORT_PATHS=$(REPORT_PATHS) \
	    $(OPENROAD_CMD) -no_splash flow/common/report_timing.tcl \
	    > $(REPORTS_DIR)/timing_$(notdir $(basename $(REPORT_ODB)))_$(REPORT_MODE)_$(REPORT_CORNER).rpt

# Write one corner's timing view of a block, and at the slow corner its abstract
VIEW_ODB ?= $(RESULTS_DIR)/3_place.odb
VIEW_SPEF ?=
VIEW_DIR ?= $(RESULTS_DIR)/views
VIEW_LIBS.slow = $(SLOW_LIB_FILES)
VIEW_LIBS.fast = $(FAST_LIB_FILES)
VIEW_LIBS.typical = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
.PHONY: do-view
do-view:
	VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(VIEW_CORNER) VIEW_LIB_FILES="$(VIEW_LIBS.$(VIEW_CORNER))" \
	    $(OPENROAD_CMD) -no_splash $(VIEW_SCRIPT)

# Repair the routed database by script (flow/common/eco.tcl), in two sessions: one extracts the routed
# database and the other repairs it on that extraction. It reads the route stage's database ahead of its
# copy and writes 5_route.odb and 5_route.sdc, which the final stage reads.
.PHONY: do-eco
do-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	set -o pipefail; for step in extract repair; do \
	    ECO_STEP=$$step $(TIME_CMD) $(OPENROAD_CMD) -no_splash flow/common/eco.tcl \
	        -metrics $(LOG_DIR)/5_4_eco_$$step.json 2>&1 | tee $(LOG_DIR)/5_4_eco_$$step.log || exit 1; \
	done
