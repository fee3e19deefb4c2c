# Further rounds of the ECO stage (flow/common/eco.tcl, ECO_STEP=round), after its extract and repair steps
# (do-eco in flow/common/stages.mk). Rounds 2 to ECO_ROUNDS each start from the repaired database that the
# round before wrote, on its extraction, and repair setup and hold alone where a corner's slack ends below zero
# and below its figure before the stage; a round that finds none changes nothing. A level names this target
# among its ECO stage's steps, with ECO_ROUNDS in that stage's settings.
ECO_ROUNDS ?= 1
.PHONY: do-eco-rounds
do-eco-rounds:
	set -o pipefail; for round in $$(seq 2 $(ECO_ROUNDS)); do \
	    ECO_STEP=round ECO_ROUND=$$round $(TIME_CMD) $(OPENROAD_CMD) -no_splash flow/common/eco.tcl \
	        -metrics $(LOG_DIR)/5_4_eco_round$$round.json 2>&1 | tee $(LOG_DIR)/5_4_eco_round$$round.log || exit 1; \
	done
