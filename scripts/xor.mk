# XOR of the respin's GDS against the base GDS

.PHONY: xor xor-bad

XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
XOR_LEVELS ?= $(LEVELS)
RESPIN_ROOT ?= build/respin
xor_run = $(XOR_PYTHON) scripts/xor_gds.py $(1) $(2) $(3) --threads $(THREADS)

# digests of the released base, which the XOR holds its base to
include scripts/digests.mk

# Compare each level's respin with its base, once the base is known to be the released one. A
# level whose respin GDS is not there fails.
xor:
	@$(DIGESTS) check base build $(BASE_DIGESTS) $(call digest_levels,$(XOR_LEVELS)) \
	  || { echo "xor: the base in build/ is not the released one, so no level was compared"; exit 1; }
	@failed=0; \
	for level in $(XOR_LEVELS); do \
	  echo "xor $$level: running"; \
	  $(call xor_run,build/$$level/gds/$$level.gds,$(RESPIN_ROOT)/$$level/gds/$$level.gds,$(RESPIN_ROOT)/$$level/xor/xor.txt) \
	    || failed=1; \
	done; \
	exit $$failed

# The check must fail on the partition's base with one cell moved by a site, pass it with one
# more M3 wire while counting that wire, and find no difference between the base and itself.
XOR_BAD := build/xor_bad
XOR_BAD_BASE := build/coil_group/gds/coil_group.gds
xor-bad:
	@mkdir -p $(XOR_BAD)
	$(XOR_PYTHON) scripts/respin_bad.py moved-cell $(XOR_BAD_BASE) $(XOR_BAD)/moved_cell.gds
	@if $(call xor_run,$(XOR_BAD_BASE),$(XOR_BAD)/moved_cell.gds,$(XOR_BAD)/moved_cell.txt) > $(XOR_BAD)/moved_cell.log 2>&1; then \
	  echo "xor-bad: the check passed a respin with a moved cell"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(XOR_BAD)/moved_cell.log
	@grep -q '^FAIL base: .*V0 drawing (18/0)' $(XOR_BAD)/moved_cell.log
	$(XOR_PYTHON) scripts/respin_bad.py added-wire $(XOR_BAD_BASE) $(XOR_BAD)/added_wire.gds
	@$(call xor_run,$(XOR_BAD_BASE),$(XOR_BAD)/added_wire.gds,$(XOR_BAD)/added_wire.txt) > $(XOR_BAD)/added_wire.log 2>&1 \
	  || { grep -E '^(PASS|FAIL) ' $(XOR_BAD)/added_wire.log; echo "xor-bad: the check failed a respin with one more M3 wire"; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(XOR_BAD)/added_wire.log
	@grep -q '^PASS metal: 1 of .*: M3 drawing (30/0) 1$$' $(XOR_BAD)/added_wire.log
	@$(call xor_run,$(XOR_BAD_BASE),$(XOR_BAD_BASE),$(XOR_BAD)/itself.txt) > $(XOR_BAD)/itself.log 2>&1 \
	  || { grep -E '^(PASS|FAIL) ' $(XOR_BAD)/itself.log; echo "xor-bad: the check failed the base against itself"; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(XOR_BAD)/itself.log
	@grep -q '^PASS metal: 0 of' $(XOR_BAD)/itself.log
	@echo "xor-bad: the check failed the moved cell, passed the added wire and the base itself, as it must"
