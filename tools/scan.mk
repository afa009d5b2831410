# Scan shift simulation of each level's last netlist

# where the flow leaves each level, and where the checks write
CHECKS_FLOW ?= build
CHECKS ?= build/checks

# a level's last stage, and the database that it leaves
checks_last = $(lastword $(or $(STAGES_$(1)),$(STAGES_DEFAULT)))
checks_database = $(CHECKS_FLOW)/$(1)/$(call checks_last,$(1))/$(call checks_last,$(1)).odb

# bring a level's flow up to date; a stage whose inputs did not change is not run again
checks_flow = $(MAKE) --no-print-directory -f Makefile LEVEL=$(1) BUILD=$(CHECKS_FLOW)/$(1) $(call checks_last,$(1))

# write the netlist of a level's last database
checks_netlist = NETLIST_DB=$(call checks_database,$(1)) NETLIST_OUT=$(2) \
	$(call CHECK_RUN,tools/placed_netlist.tcl) > $(2).log 2>&1

# kit Liberty at SS for the thresholds of the flow
CHECKS_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_KIT_LIBS = $(foreach vt,$(VT_FLAVOURS),$(CHECKS_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(CHECKS_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

# Cell models come from Liberty, except the clock gates', which Liberty cannot give, and the
# memories', which the testbench keeps. Each clock gate cell of the netlists gets a copy of one
# model under its own name.
SCAN_MODELS = $(CHECKS)/scan/models/cells.v $(SCAN_DIR)/clock_gates.v tb/models/fakeram7_256x32.sv \
	tb/models/fakeram_256x128.sv

# The top's chains 8 to 55 run through the partitions, so the partition's netlist and chain
# report come in too.
SCAN_LEVELS_coil_group := coil_group
SCAN_LEVELS_kspace_engine := coil_group kspace_engine
SCAN_LEVELS_kspace_engine_compact := coil_group kspace_engine_compact
SCAN_REPORT ?= $(CHECKS_FLOW)/$(1)/clock/chains.txt
SCAN_BLOCKS_kspace_engine = --block coil_group $(SCAN_DIR)/coil_group.v $(call SCAN_REPORT,coil_group)
SCAN_BLOCKS_kspace_engine_compact = $(SCAN_BLOCKS_kspace_engine)

# the chain that the bad input breaks, at each level
SCAN_BAD_CHAIN_coil_group := 5
SCAN_BAD_CHAIN_kspace_engine := 3
SCAN_BAD_CHAIN_kspace_engine_compact := 3

SCAN_DIR = $(CHECKS)/scan/$*

# the design of a level, whose testbench the compact top shares
SCAN_DESIGN = $(call design_of,$*)

.PHONY: scan-coil_group scan-kspace_engine scan-kspace_engine_compact scan-models
.PHONY: scan-coil_group-bad scan-kspace_engine-bad scan-kspace_engine_compact-bad

# cell models without delays, from the flow's Liberty
scan-models:
	@mkdir -p $(CHECKS)/scan/models
	@$(SYNTH) models $(addprefix --lib ,$(CHECKS_KIT_LIBS)) -o $(CHECKS)/scan/models/cells.v \
	  > $(CHECKS)/scan/models/models.log 2>&1

# Learn each chain's length and inversion from the netlist, held to the flow's chain report, then
# shift a pattern through every chain with scan_en high and both clocks at 10 ns.
scan-coil_group scan-kspace_engine scan-kspace_engine_compact: scan-%: scan-models
	@$(foreach level,$(SCAN_LEVELS_$*),$(call checks_flow,$(level)) &&) true
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@date +%s > $(SCAN_DIR)/start
	@$(foreach level,$(SCAN_LEVELS_$*),echo "scan-$*: netlist of $(call checks_database,$(level))" && \
	  $(call checks_netlist,$(level),$(SCAN_DIR)/$(level).v) &&) true
	@for cell in $$(grep -ohE '^ *ICG\w+' $(foreach level,$(SCAN_LEVELS_$*),$(SCAN_DIR)/$(level).v) | sort -u); do \
	  sed "s/CLOCK_GATE_CELL/$$cell/" tb/scan/clock_gate_cell.sv; \
	done > $(SCAN_DIR)/clock_gates.v
	@python3 tb/scan/scan_chains.py $(SCAN_DIR)/$*.v --top $(SCAN_DESIGN) --models $(SCAN_MODELS) \
	  --report $(call SCAN_REPORT,$*) $(SCAN_BLOCKS_$*) --chains $(SCAN_DIR)/chains.txt \
	  | sed 's/^/scan-$*: /' > $(SCAN_DIR)/chains.log
	@awk '{ n[$$2 " " ($$3 ? "inverting" : "not inverting")]++ } \
	  END { for (k in n) print "scan-$*: " n[k] " chains of " k }' $(SCAN_DIR)/chains.txt | sort
	@printf '%s\n' --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) $(SCAN_MODELS) \
	  $(foreach level,$(SCAN_LEVELS_$*),$(SCAN_DIR)/$(level).v) tb/scan/scan_shifter.sv tb/scan/$(SCAN_DESIGN)_scan_tb.sv \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/files.f
	@status=0 && { $(call SIM_RUN,$(SCAN_DESIGN)_scan_tb,1,$(SCAN_DIR)/files.f) > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; } && \
	{ grep -h -E '^(scan: [0-9]+ chains|SCAN|ERROR)' $(SCAN_DIR)/sim.log || tail -n 5 $(SCAN_DIR)/sim.log; } | \
	  sed 's/^/scan-$*: /' && \
	echo "scan-$*: exit $$status after $$(( $$(date +%s) - $$(cat $(SCAN_DIR)/start) )) s" | tee $(SCAN_DIR)/result.txt && \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# The same shift on a copy of the netlist in which one chain skips a flop must fail, with the
# chains still as the flow's netlist has them.
scan-coil_group-bad scan-kspace_engine-bad scan-kspace_engine_compact-bad: scan-%-bad: scan-%
	@mkdir -p $(SCAN_DIR)/bad
	@python3 tb/scan/scan_chains.py $(SCAN_DIR)/$*.v --top $(SCAN_DESIGN) --models $(SCAN_MODELS) \
	  --report $(call SCAN_REPORT,$*) $(SCAN_BLOCKS_$*) --break-chain $(SCAN_BAD_CHAIN_$*) \
	  --copy $(SCAN_DIR)/bad/$*.v | tail -n 1 | sed 's/^/scan-$*-bad: /'
	@sed 's#^$(SCAN_DIR)/$*\.v$$#$(SCAN_DIR)/bad/$*.v#' $(SCAN_DIR)/files.f > $(SCAN_DIR)/bad/files.f
	@grep -q '^$(SCAN_DIR)/bad/$*\.v$$' $(SCAN_DIR)/bad/files.f
	@if $(call SIM_RUN,$(SCAN_DESIGN)_scan_tb,1,$(SCAN_DIR)/bad/files.f) > $(SCAN_DIR)/bad/sim.log 2>&1; then \
	  echo "scan-$*-bad: the shift passed a broken chain"; exit 1; \
	fi
	@grep -h -E '^(scan: chain $(SCAN_BAD_CHAIN_$*),|SCAN|ERROR)' $(SCAN_DIR)/bad/sim.log | sed 's/^/scan-$*-bad: /'
	@grep -q 'SCAN FAIL' $(SCAN_DIR)/bad/sim.log
	@echo "scan-$*-bad: the shift failed the broken chain, as it must"
