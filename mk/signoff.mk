# Sign-off of both levels

# The top is built on the routed slice's views for sign-off
SIGNOFF_SLICE_VIEWS = $(BUILD)/amm_slice/final_views
SIGNOFF_JOBS ?= 8
# More options for both sign-off runs: the release run gives --record, which writes each level's figures to
# runs/signoff.csv for the record check of later runs
SIGNOFF_ARGS ?=

# Build every level to GDS, run the sign-off command on each, build the hand-off views and then run the
# project's own checks, whose flat timing reads the top's hand-off SDC. Each part runs even when one before it
# failed, and the target fails at the end if any did.
.PHONY: signoff
signoff:
	@failed=""; \
	for part in signoff-slice signoff-top handoff signoff-own; do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed in$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Slice to GDS, its routed views, and its sign-off run
.PHONY: signoff-slice
signoff-slice: amm_slice-final
	$(MAKE) --no-print-directory slice-final-views
	signoff run signoff/amm_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Top to GDS on the routed slice's views, and its sign-off run
.PHONY: signoff-top
signoff-top:
	$(MAKE) --no-print-directory slice-final-views
	$(MAKE) --no-print-directory amm_top-final SLICE_VIEWS=$(abspath $(SIGNOFF_SLICE_VIEWS))
	signoff run signoff/amm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The project's own checks on the routed levels
own_checks = clock-checks.amm_slice clock-checks.amm_top scan-flush.amm_slice scan-flush.amm_top xcheck \
    flat-timing-all check-targets check-floorplan-top
.PHONY: signoff-own
signoff-own:
	@failed=""; \
	for check in $(own_checks); do \
	    echo "signoff: $$check"; \
	    target=$${check%%.*}; level=$${check#*.}; \
	    if [ "$$level" = "$$check" ]; then level=; fi; \
	    $(MAKE) --no-print-directory $$target $${level:+LEVEL=$$level} || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; exit 1; fi
