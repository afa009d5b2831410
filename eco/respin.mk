# Respin RTL

RESPIN_DIR := build/respin
RESPIN_RTL := $(RESPIN_DIR)/rtl
RESPIN_PATCHES := $(sort $(wildcard eco/*.patch))

# Apply the patches in order to the copy of rtl/ in DIR/rtl. A patch that
# does not apply exactly fails, and no reject or backup file is left.
# $(call respin_patch,DIR)
define respin_patch
	for patch_file in $(RESPIN_PATCHES); do \
	  echo "respin-rtl: applying $$patch_file"; \
	  patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch_file || exit 1; \
	done
endef

# Rebuild when the SHA-256 of the frozen RTL, the patches or this file
# changes; dates count for nothing.
.PHONY: respin-rtl respin-rtl-bad
respin-rtl:
	@mkdir -p $(RESPIN_DIR)
	@sum=$$({ find rtl -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(RESPIN_PATCHES) eco/respin.mk; } \
	  | sha256sum | cut -c1-64); \
	stamp=$(RESPIN_DIR)/rtl.sha256; \
	if [ -f $$stamp ] && [ -d $(RESPIN_RTL) ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "respin-rtl: inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  rm -rf $(RESPIN_RTL); \
	  cp -r rtl $(RESPIN_RTL); \
	  $(call respin_patch,$(RESPIN_DIR)); \
	  echo "$$sum" > $$stamp; \
	  echo "respin-rtl: $(RESPIN_RTL) holds rtl/ with $(words $(RESPIN_PATCHES)) patches"; \
	fi

# The patches must fail on RTL that differs where they apply: here the
# round-up line of the rounding stage is changed in a copy first.
RESPIN_BAD := $(RESPIN_DIR)/bad
respin-rtl-bad:
	@rm -rf $(RESPIN_BAD)
	@mkdir -p $(RESPIN_BAD)
	cp -r rtl $(RESPIN_BAD)/rtl
	sed -i 's/stage1_round <= selected_value\[0\];/stage1_round <= selected_value[1];/' \
	  $(RESPIN_BAD)/rtl/group/round_saturate.sv
	@grep -q 'stage1_round <= selected_value\[1\];' $(RESPIN_BAD)/rtl/group/round_saturate.sv \
	  || { echo "respin-rtl-bad: the round-up line was not changed"; exit 1; }
	@if ( $(call respin_patch,$(RESPIN_BAD)) ) > $(RESPIN_BAD)/patch.log 2>&1; then \
	  echo "respin-rtl-bad: the patches applied to changed RTL"; exit 1; \
	fi
	@cat $(RESPIN_BAD)/patch.log
	@echo "respin-rtl-bad: the patches failed on the changed RTL, as they must"

# design descriptions of the respin, written from the base ones
.PHONY: respin-designs
respin-designs:
	python3 eco/respin_designs.py

# The testbench's port checker must fire on RTL that raises s_axis_tready while the lanes
# compute, the invariant that lets a host gap alone set STATUS bit 4: here, in a copy of rtl/,
# the ingress stops holding a header while a row set computes.
READY_BAD := $(RESPIN_DIR)/ready_bad
READY_BAD_FILE := rtl/top/stream_ingress.sv
.PHONY: ready-invariant-bad
ready-invariant-bad:
	@rm -rf $(READY_BAD)
	@mkdir -p $(READY_BAD)
	cp -r rtl $(READY_BAD)/rtl
	sed -i 's/assign hold = computing | handoff_pending | rowset_loaded | rowset_ready;/assign hold = handoff_pending | rowset_loaded | rowset_ready;/' \
	  $(READY_BAD)/$(READY_BAD_FILE)
	@grep -q 'assign hold = handoff_pending | rowset_loaded | rowset_ready;' $(READY_BAD)/$(READY_BAD_FILE) \
	  || { echo "ready-invariant-bad: the hold line was not changed"; exit 1; }
	@printf '%s\n' --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
	  $(addprefix $(READY_BAD)/,$(RTL_kspace_engine)) $(wildcard tb/models/*.sv) tb/kspace_engine_tb.sv tb/port_checker.sv \
	  +test=basic > $(READY_BAD)/files.f
	@echo "ready-invariant-bad: bench run basic on the changed RTL"
	@$(call SIM_RUN,kspace_engine_tb,1,$(READY_BAD)/files.f) > $(READY_BAD)/sim.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(READY_BAD)/sim.log; then \
	  echo "ready-invariant-bad: the bench passed RTL that raises s_axis_tready while the lanes compute"; exit 1; \
	fi
	@grep -m 3 -E 'port rule|^BENCH' $(READY_BAD)/sim.log
	@grep -q 'BENCH ERROR port rule .*s_axis_tready high while the lanes computed' $(READY_BAD)/sim.log
	@echo "ready-invariant-bad: the port checker fired on the changed RTL, as it must"
