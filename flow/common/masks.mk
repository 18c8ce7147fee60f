# Changed masks of a metal-only revision

MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_JOBS ?= 4
MASKS_TOP ?= hge_top
MASKS_SCRIPT = $(MASKS_PYTHON) scripts/changed_masks.py --top $(MASKS_TOP) --jobs $(MASKS_JOBS)

# List the masks that differ between two GDS files of the top, in a recipe:
# $(call changed_masks,BEFORE_GDS,AFTER_GDS,OUT_DIR)
define changed_masks
	@mkdir -p $(3)
	set -o pipefail; $(MASKS_SCRIPT) --before $(1) --after $(2) --out-json $(3)/changed_masks.json \
	  --out-text $(3)/changed_masks.txt 2>&1 | tee $(3)/changed_masks.log
endef

# Bad inputs, with a copy of the released top that has one cell moved by a site
MASKS_RELEASED_GDS ?= build/hge_top/final/hge_top.gds
MASKS_FAILURES = $(CHECKS_WORK)/failures/masks
MASKS_MOVED_GDS = $(MASKS_FAILURES)/$(basename $(notdir $(MASKS_RELEASED_GDS)))_moved.gds
MASKS_CASES := tests/cases/masks

.PHONY: masks-failures

masks-failures:
	@mkdir -p $(MASKS_FAILURES)
	$(MASKS_PYTHON) scripts/move_one_cell.py --gds $(MASKS_RELEASED_GDS) --top $(MASKS_TOP) --out-dir $(MASKS_FAILURES)
	$(call expect_failure,masks_moved_cell,base layer changed: Active drawing 11/0;no mask list is written,\
	  $(MASKS_SCRIPT) --before $(MASKS_RELEASED_GDS) --after $(MASKS_MOVED_GDS) \
	  --out-json $(MASKS_FAILURES)/moved_cell.json --out-text $(MASKS_FAILURES)/moved_cell.txt)
	$(call expect_failure,masks_not_a_gds,cannot read after $(MASKS_CASES)/not_a_gds.gds as GDS,\
	  $(MASKS_SCRIPT) --before $(MASKS_RELEASED_GDS) --after $(MASKS_CASES)/not_a_gds.gds \
	  --out-json $(MASKS_FAILURES)/not_a_gds.json --out-text $(MASKS_FAILURES)/not_a_gds.txt)
	$(call expect_failure,masks_no_top,has no cell hge_nothing,\
	  $(MASKS_PYTHON) scripts/changed_masks.py --top hge_nothing --before $(MASKS_RELEASED_GDS) \
	  --after $(MASKS_RELEASED_GDS) --out-json $(MASKS_FAILURES)/no_top.json --out-text $(MASKS_FAILURES)/no_top.txt)
	@echo "masks-failures: the changed-mask list refused every bad input"
