# Cell classes of the final layouts

.PHONY: cell-classes cell-classes-bad

CELL_CLASS_LEVELS ?= $(LEVELS)
cell_classes = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CELL_CLASSES_DIR=$(3) $(call CHECK_RUN,scripts/cell_classes.tcl)

# Count each level's final layout as it stands; a missing layout fails, and nothing is rebuilt.
cell-classes:
	@for level in $(CELL_CLASS_LEVELS); do \
	  $(call cell_classes,$$level,build/$$level/final/final.def,build/$$level/cell_classes) | grep -v '^\[INFO' \
	    || exit 1; \
	done

# The count must fail on a copy of the final layout with one buffer of no known kind.
CELL_CLASSES_BAD := build/$(LEVEL)/cell_classes/bad
cell-classes-bad:
	@mkdir -p $(CELL_CLASSES_BAD)
	python3 scripts/stray_cell.py build/$(LEVEL)/final/final.def $(CELL_CLASSES_BAD)/stray.def
	@if $(call cell_classes,$(LEVEL),$(CELL_CLASSES_BAD)/stray.def,$(CELL_CLASSES_BAD)) > $(CELL_CLASSES_BAD)/stray.log 2>&1; then \
	  echo "cell-classes-bad: the count passed a buffer of no known kind"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(CELL_CLASSES_BAD)/stray.log
	@grep -q '^FAIL classes: no class takes 1 of [0-9]* instances, such as stray_buffer ' $(CELL_CLASSES_BAD)/stray.log
	@echo "cell-classes-bad: the count failed the stray buffer, as it must"
