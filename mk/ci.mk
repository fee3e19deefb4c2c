# Landing checks

CI_LIST = mk/test.checks
CI_LOGS = $(BUILD)/ci
CI_RESULTS = $(CI_LOGS)/results
CI_SLICE_VIEWS = $(CI_LOGS)/slice_views
# Stop a hung check well inside CI's three hours. On a machine shared with two flow runs at CI_JOBS=4, both
# function runs were still in their mutant groups after an hour.
CI_TIMEOUT ?= 9000

# Share the threads out
# The two function runs get 7 and 4 of every 15 threads, and the slice flow and the short checks the rest. The
# flow keeps its own 8 threads (NUM_CORES in mk/slice.mk), of which it keeps one or two busy through
# placement. The early runs and the scan shift start after the slice's placement. The function runs are not on
# the longest path, so they run at a lower priority and take what the flow leaves idle.
CI_JOBS ?= $(shell nproc)
ci_share = $(shell jobs=$$(( ($(CI_JOBS) * $(1) + 7) / 15 )); echo $$(( jobs > 0 ? jobs : 1 )))
export CI_TOP_FUNCTION_JOBS := $(call ci_share,7)
export CI_SLICE_FUNCTION_JOBS := $(call ci_share,4)
export CI_EARLY_JOBS := $(call ci_share,4)
export CI_SIMS_JOBS := $(call ci_share,2)

# Read the list
# Each check becomes a result file that waits for the result files of the checks before it.
comma := ,
ci_names := $(shell awk '!/^\#/ && NF { print $$1 }' $(CI_LIST))
ci_orders := $(shell awk '!/^\#/ && NF && $$2 != "-" { print $$1 ":" $$2 }' $(CI_LIST))
$(foreach order,$(ci_orders),$(eval $(CI_RESULTS)/$(firstword $(subst :, ,$(order))).pass: \
    $(patsubst %,$(CI_RESULTS)/%.pass,$(subst $(comma), ,$(lastword $(subst :, ,$(order)))))))

# Run every check
# Each check logs to its own file and prints its log when it fails. A check whose order waits on a failed one
# never starts and counts as failed.
.PHONY: test
test:
	@[[ "$(CI_JOBS)" =~ ^[1-9][0-9]*$$ ]] || { echo "ci: CI_JOBS must be a count of threads, not '$(CI_JOBS)'"; exit 1; }
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS)
	@echo "ci: $(words $(ci_names)) checks on $(CI_JOBS) threads (top function $(CI_TOP_FUNCTION_JOBS), slice function $(CI_SLICE_FUNCTION_JOBS), early $(CI_EARLY_JOBS), scan shift $(CI_SIMS_JOBS)), logs in $(CI_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(ci_names)) --output-sync=target \
	    $(patsubst %,$(CI_RESULTS)/%.pass,$(ci_names)); \
	passed=0; failed=0; \
	echo "ci: results"; \
	for name in $(ci_names); do \
	    if [ -f $(CI_RESULTS)/$$name.pass ]; then \
	        passed=$$((passed + 1)); printf '  PASS     %-18s %5s s\n' $$name "$$(cat $(CI_RESULTS)/$$name.seconds)"; \
	    elif [ -f $(CI_RESULTS)/$$name.seconds ]; then \
	        failed=$$((failed + 1)); printf '  FAIL     %-18s %5s s, log %s\n' $$name "$$(cat $(CI_RESULTS)/$$name.seconds)" $(CI_LOGS)/$$name.log; \
	    else \
	        failed=$$((failed + 1)); printf '  NOT RUN  %-18s a check before it failed\n' $$name; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# Run one check
# A signoff run passes on exit 0 with a verdict of PASS, PARTIAL (--only, --early) or OPEN. Its command runs
# without this make's flags, as it would from the shell.
$(CI_RESULTS)/%.pass:
	@command=$$(awk -v name=$* '$$1 == name && NF >= 3 { sub(/^[^ \t]+[ \t]+[^ \t]+[ \t]+/, ""); print }' $(CI_LIST)); \
	log=$(CI_LOGS)/$*.log; \
	test -n "$$command" || { echo 0 > $(CI_RESULTS)/$*.seconds; echo "check $*: FAIL, no command in $(CI_LIST)"; exit 1; }; \
	start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL timeout --kill-after=60 $(CI_TIMEOUT) bash -c "$$command" < /dev/null > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo $$seconds > $(CI_RESULTS)/$*.seconds; \
	verdict=ok; \
	if [ $$status -ne 0 ]; then \
	    verdict="exit $$status"; \
	    if [ $$status -eq 124 ]; then verdict="timed out after $(CI_TIMEOUT) s"; fi; \
	elif [[ $$command == *"signoff run "* ]]; then \
	    last=$$(grep '^SIGNOFF ' $$log | tail -1); \
	    echo "$$last" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) ' || verdict="verdict '$${last:-none}'"; \
	fi; \
	if [ "$$verdict" = ok ]; then \
	    touch $@; \
	    echo "check $*: PASS ($$seconds s)"; \
	else \
	    echo "check $*: FAIL ($$seconds s, $$verdict): $$command"; \
	    echo "---- $$log ($$(wc -l < $$log) lines), its last 80 lines without tool warnings and library reads"; \
	    grep -v -E '^\[WARNING|^read_liberty' $$log | tail -n 80; \
	    echo "---- end of $$log"; \
	    exit 1; \
	fi

# Functional views of the globally placed slice, one corner per session and all three side by side. Nothing in
# the landing checks reads the shift-mode views, so they are not written here.
.PHONY: ci-slice-views
ci-slice-views:
	@rm -rf $(CI_SLICE_VIEWS)
	@mkdir -p $(CI_SLICE_VIEWS)
	@test -f $(amm_slice_RESULTS)/3_3_place_gp.odb || { echo "ci-slice-views: no $(amm_slice_RESULTS)/3_3_place_gp.odb"; exit 1; }
	@for corner in slow typical fast; do \
	    $(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-view VIEW_CORNER=$$corner VIEW_ODB=$(amm_slice_RESULTS)/3_3_place_gp.odb \
	        VIEW_DIR=$(abspath $(CI_SLICE_VIEWS)) VIEW_SCRIPT=flow/amm_slice/views.tcl > $(CI_SLICE_VIEWS)/$$corner.log 2>&1 & \
	done; \
	status=0; \
	for corner in slow typical fast; do \
	    wait -n || status=1; \
	done; \
	for corner in slow typical fast; do \
	    echo "amm_slice: $$corner view, log $(CI_SLICE_VIEWS)/$$corner.log"; \
	    test -s $(CI_SLICE_VIEWS)/raw/amm_slice_$$corner.lib || { tail -20 $(CI_SLICE_VIEWS)/$$corner.log; status=1; continue; }; \
	    $(PYTHON) scripts/liberty_margins.py --model $(CI_SLICE_VIEWS)/raw/amm_slice_$$corner.lib \
	        --margins $(CI_SLICE_VIEWS)/raw/amm_slice_$$corner.margins.tsv \
	        --output $(CI_SLICE_VIEWS)/amm_slice_$$corner.lib || status=1; \
	done; \
	test -s $(CI_SLICE_VIEWS)/amm_slice.lef || { echo "ci-slice-views: no abstract written"; status=1; }; \
	exit $$status

# Placement gate checks on the globally placed slice. This is the recipe of slice-ci without its stage, so that
# the checks run beside make slice-place, which alone keeps the stage stamps.
.PHONY: ci-slice-gate
ci-slice-gate:
	@test -f $(amm_slice_RESULTS)/3_3_place_gp.odb || { echo "ci-slice-gate: no $(amm_slice_RESULTS)/3_3_place_gp.odb"; exit 1; }
	@echo "amm_slice: placement gate checks"
	@$(ORFS_MAKE) $(amm_slice_ORFS_ARGS) do-ci-checks
