# The top's tree stage, second session (flow/amm_top/tree_repair.tcl): timing repair on the finished tree,
# between the tree stage's own session (do-4_1_cts) and its copy to 4_cts.odb (do-4_cts)
.PHONY: do-tree-repair
do-tree-repair:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/flow/amm_top/tree_repair.tcl \
	    -metrics $(LOG_DIR)/4_2_tree_repair.json 2>&1 | tee $(LOG_DIR)/4_2_tree_repair.log
