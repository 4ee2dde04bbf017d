# Targets run from a clean checkout
# Each target of FRESH_TREE_TARGETS runs in a copy of the tracked files without a build folder
# (scripts/fresh_tree.sh), so that a recipe which writes under build/ before making its folder fails here even
# where earlier steps of make ci or make signoff have made the folder in the project's own tree. The plant runs
# the M = 12 plant with its first recipe line as it stood before the target made its folder
# (tests/fresh/m12_plant_log_folder.patch), where the check must fail on that write.

.PHONY: fresh-tree fresh-tree-plant

FRESH_TREE := $(BUILD)/fresh
FRESH_TREE_TARGETS := bench-top-m12-plant
FRESH_TREE_PLANT_PATCH := tests/fresh/m12_plant_log_folder.patch
FRESH_TREE_PLANT_LINE := build/bench-top-m12-plant.log: No such file or directory

# Every target runs, and the step fails if any failed
fresh-tree:
	@status=0; \
	for target in $(FRESH_TREE_TARGETS); do \
	  bash scripts/fresh_tree.sh $(FRESH_TREE)/$$target $$target || status=1; \
	done; \
	exit $$status

fresh-tree-plant:
	@bash scripts/fresh_tree.sh --patch $(FRESH_TREE_PLANT_PATCH) --expect-fail '$(FRESH_TREE_PLANT_LINE)' \
	  $(FRESH_TREE)/plant_m12_log_folder bench-top-m12-plant
