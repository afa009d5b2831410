# Four-state simulation of the engine's RTL after reset

CHECKS ?= build/checks
XCHECK_DIR := $(CHECKS)/xcheck
XCHECK_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv

# the register whose reset the bad input takes out
XCHECK_BAD_FILE := rtl/top/egress_fifo.sv
XCHECK_BAD_REGISTER := count

# write a file list and run it; $(1) folder, $(2) RTL files
xcheck_run = printf '%s\n' --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) $(2) \
	  $(XCHECK_MODELS) tb/xcheck/kspace_engine_xcheck_tb.sv > $(1)/files.f && \
	$(call SIM_RUN,kspace_engine_xcheck_tb,1,$(1)/files.f) > $(1)/sim.log 2>&1

.PHONY: xcheck xcheck-bad

# No control output may be unknown once both resets have acted, with every input driven.
xcheck:
	@rm -rf $(XCHECK_DIR)/good
	@mkdir -p $(XCHECK_DIR)/good
	@date +%s > $(XCHECK_DIR)/good/start
	@echo "xcheck: four-state run of the RTL of kspace_engine"
	@status=0 && { $(call xcheck_run,$(XCHECK_DIR)/good,$(RTL_kspace_engine)) || status=$$?; } && \
	{ grep -h -E '^(xcheck|XCHECK|ERROR)' $(XCHECK_DIR)/good/sim.log || tail -n 5 $(XCHECK_DIR)/good/sim.log; } && \
	echo "xcheck: exit $$status after $$(( $$(date +%s) - $$(cat $(XCHECK_DIR)/good/start) )) s" | \
	  tee $(XCHECK_DIR)/good/result.txt && \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/good/sim.log

# The same run on a copy of the RTL with one control register's reset taken out must fail.
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad
	@mkdir -p $(XCHECK_DIR)/bad
	@python3 tb/xcheck/drop_reset.py $(XCHECK_DIR)/bad $(XCHECK_BAD_FILE) $(XCHECK_BAD_REGISTER) | sed 's/^/xcheck-bad: /'
	@if $(call xcheck_run,$(XCHECK_DIR)/bad,$(addprefix $(XCHECK_DIR)/bad/,$(RTL_kspace_engine))); then \
	  echo "xcheck-bad: the check passed a register without its reset"; exit 1; \
	fi
	@grep -h -m 4 -E 'is unknown' $(XCHECK_DIR)/bad/sim.log | sed 's/^/xcheck-bad: /'
	@grep -h -E '^(ERROR|XCHECK)' $(XCHECK_DIR)/bad/sim.log | sed 's/^/xcheck-bad: /'
	@grep -q 'XCHECK FAIL' $(XCHECK_DIR)/bad/sim.log
	@echo "xcheck-bad: the check failed the missing reset, as it must"
