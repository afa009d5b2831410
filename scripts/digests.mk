# Digests of the release

.PHONY: base-digests respin-digests check-base check-base-bad check-respin check-respin-bad

BASE_DIGESTS := flow/eco/base.sha256
RESPIN_DIGESTS := flow/eco/respin.sha256
DIGESTS := python3 scripts/digests.py
digest_levels = --partitions $(filter $(1),$(PARTITION_LEVELS)) --tops $(filter $(1),$(TOP_LEVELS))

# Write the digests of every level from a build, naming the run and commit that made it, such as
# make base-digests DIGEST_BUILD=../release/build DIGEST_RUN=17 DIGEST_COMMIT=9a035a9. An entry
# that the file holds may change only with DIGEST_REPLACE=yes, for a new release.
DIGEST_BUILD ?= build
DIGEST_RUN ?=
DIGEST_COMMIT ?=
DIGEST_NOTE ?=
DIGEST_REPLACE ?=
digest_write = $(DIGESTS) write $(1) $(2) $(3) --run '$(DIGEST_RUN)' --commit '$(DIGEST_COMMIT)' \
	$(if $(DIGEST_NOTE),--note '$(DIGEST_NOTE)') $(if $(filter yes,$(DIGEST_REPLACE)),--replace) \
	$(call digest_levels,$(LEVELS))
base-digests:
	$(call digest_write,base,$(DIGEST_BUILD),$(BASE_DIGESTS))

respin-digests:
	$(call digest_write,respin,$(DIGEST_BUILD)/respin,$(RESPIN_DIGESTS))

# the base of a level in build/ against the digests
check-base:
	$(DIGESTS) check base build $(BASE_DIGESTS) $(call digest_levels,$(LEVEL))

# every level of the respin in build/respin/ against the signed-off respin
check-respin:
	$(DIGESTS) check respin build/respin $(RESPIN_DIGESTS) $(call digest_levels,$(LEVELS))

# The base check must fail on a copy of the partition's base whose final database, which the
# change stage opens, has one cell moved by a site, and on that file alone.
BAD_LEVEL := $(firstword $(PARTITION_LEVELS))
BASE_BAD := build/base_bad
BASE_BAD_LINKED := final/final.def final/final.v clock/chains.txt gds/$(BAD_LEVEL).gds views/$(BAD_LEVEL).lef
check-base-bad:
	@rm -rf $(BASE_BAD)
	@mkdir -p $(addprefix $(BASE_BAD)/$(BAD_LEVEL)/,final clock gds views)
	@for file in $(BASE_BAD_LINKED); do \
	  ln -s $(abspath build/$(BAD_LEVEL))/$$file $(BASE_BAD)/$(BAD_LEVEL)/$$file; \
	done
	MOVE_IN=build/$(BAD_LEVEL)/final/final.odb MOVE_OUT=$(BASE_BAD)/$(BAD_LEVEL)/final/final.odb \
	  $(call CHECK_RUN,scripts/move_cell.tcl) > $(BASE_BAD)/move_cell.log 2>&1 || { cat $(BASE_BAD)/move_cell.log; exit 1; }
	@grep '^move_cell: ' $(BASE_BAD)/move_cell.log
	@if $(DIGESTS) check base $(BASE_BAD) $(BASE_DIGESTS) --partitions $(BAD_LEVEL) > $(BASE_BAD)/check.log 2>&1; then \
	  cat $(BASE_BAD)/check.log; echo "check-base-bad: the check passed a base database with a moved cell"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(BASE_BAD)/check.log
	@test "$$(grep -c '^FAIL ' $(BASE_BAD)/check.log)" = 1 -a "$$(grep -c '^PASS ' $(BASE_BAD)/check.log)" = 5 \
	  && grep -q '^FAIL base: $(BASE_BAD)/$(BAD_LEVEL)/final/final.odb differs' $(BASE_BAD)/check.log \
	  || { echo "check-base-bad: the check did not fail the moved database alone"; exit 1; }
	@echo "check-base-bad: the check failed the base database with a moved cell, as it must"

# The respin check must fail on a copy of the partition's respin whose final DEF has one cell
# moved by a site, and on that file alone.
RESPIN_BAD := build/respin_bad
RESPIN_BAD_LINKED := gds/$(BAD_LEVEL).gds views/$(BAD_LEVEL)_SS.lib views/$(BAD_LEVEL)_FF.lib
check-respin-bad:
	@rm -rf $(RESPIN_BAD)
	@mkdir -p $(addprefix $(RESPIN_BAD)/$(BAD_LEVEL)/,final gds views)
	@for file in $(RESPIN_BAD_LINKED); do \
	  ln -s $(abspath build/respin/$(BAD_LEVEL))/$$file $(RESPIN_BAD)/$(BAD_LEVEL)/$$file; \
	done
	python3 scripts/move_cell.py build/respin/$(BAD_LEVEL)/final/final.def $(RESPIN_BAD)/$(BAD_LEVEL)/final/final.def
	@if $(DIGESTS) check respin $(RESPIN_BAD) $(RESPIN_DIGESTS) --partitions $(BAD_LEVEL) > $(RESPIN_BAD)/check.log 2>&1; then \
	  cat $(RESPIN_BAD)/check.log; echo "check-respin-bad: the check passed a respin with a moved cell"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(RESPIN_BAD)/check.log
	@test "$$(grep -c '^FAIL ' $(RESPIN_BAD)/check.log)" = 1 -a "$$(grep -c '^PASS ' $(RESPIN_BAD)/check.log)" = 3 \
	  && grep -q '^FAIL respin: $(RESPIN_BAD)/$(BAD_LEVEL)/final/final.def differs' $(RESPIN_BAD)/check.log \
	  || { echo "check-respin-bad: the check did not fail the moved DEF alone"; exit 1; }
	@echo "check-respin-bad: the check failed the respin with a moved cell, as it must"
