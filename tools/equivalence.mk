# Equivalence of each level's last netlist with its RTL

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

# memories, boxes and the partition's timing view of each level
EQUIV_MEMORY_coil_group := fakeram7_256x32
EQUIV_MEMORY_kspace_engine := fakeram_256x128
EQUIV_BOXES_kspace_engine := coil_group
EQUIV_BLOCK_LIBS_kspace_engine = $(TOP_VIEWS)/coil_group_SS.lib

equiv_libs = $(realpath $(CHECKS_KIT_LIBS) $(CHECKS_KIT)/$(EQUIV_MEMORY_$(1)).lib)
equiv_comma := ,
equiv_yaml_list = [$(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(1)))]
EQUIV_DIR = $(CHECKS)/equiv/$*

# the design of a level, whose settings the compact top shares
EQUIV_DESIGN = $(call design_of,$*)

.PHONY: equiv-coil_group equiv-kspace_engine equiv-kspace_engine_compact

# The proof runs in the folder's real path, since the tool refuses a path through a link, and
# reads its inputs from the folder below. Any exit but 0, also a proof out of time, fails.
equiv-coil_group equiv-kspace_engine equiv-kspace_engine_compact: equiv-%:
	@$(call checks_flow,$*)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@date +%s > $(EQUIV_DIR)/start
	@echo "equiv-$*: netlist of $(call checks_database,$*)"
	@$(call checks_netlist,$*,$(EQUIV_DIR)/placed.v)
	@python3 tools/equivalence/drop_outputs.py $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/netlist.v scan_out

	@echo "equiv-$*: reference from the RTL$(if $(EQUIV_BOXES_$(EQUIV_DESIGN)), with $(EQUIV_BOXES_$(EQUIV_DESIGN)) as a box)"
	@$(SYNTH) ref --top $(EQUIV_DESIGN) $(addprefix --lib ,$(call equiv_libs,$(EQUIV_DESIGN))) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES_$(EQUIV_DESIGN))) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt \
	  $(RTL_$*) > $(EQUIV_DIR)/ref.log 2>&1
	@awk '$$1 !~ /^(wire|file|module|memory|box)$$/ { print "equiv-$*: reference finding: " $$0 }' \
	  $(EQUIV_DIR)/findings.txt

	@echo "equiv-$*: synthesis again, keeping its stages as hints"
	@SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BLOCK_LIBS='$(EQUIV_BLOCK_LIBS_$(EQUIV_DESIGN))' $(SYNTH) tools/equivalence/hints.tcl \
	  $(EQUIV_DESIGN) $(EQUIV_DIR)/synth $(EQUIV_DIR)/in/stages $(THREADS) > $(EQUIV_DIR)/hints.log 2>&1
	@if cmp -s $(EQUIV_DIR)/synth/synth.v $(CHECKS_FLOW)/$*/synth/synth.v; then \
	  echo "equiv-$*: the hints come from the same netlist as the flow's synthesis"; \
	else \
	  echo "equiv-$*: note: the flow's synthesized netlist differs from a synthesis of the RTL now"; \
	fi

	@cp tools/equivalence/$(EQUIV_DESIGN).yaml $(EQUIV_DIR)/job.yaml
	@echo "liberty_files: $(call equiv_yaml_list,$(call equiv_libs,$(EQUIV_DESIGN)))" >> $(EQUIV_DIR)/job.yaml
	@echo "threads: $(THREADS)" >> $(EQUIV_DIR)/job.yaml
	@echo "equiv-$*: proving in $$(readlink -f $(EQUIV_DIR))"
	@cd $$(readlink -f $(EQUIV_DIR)) && status=0 && { $(call EQUIV_RUN,job.yaml) > eqcheck.out 2>&1 || status=$$?; } && \
	{ grep -h -m1 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; } | sed 's/^.*\] Verdict/equiv-$*: verdict/' && \
	echo "equiv-$*: exit $$status after $$(( $$(date +%s) - $$(cat start) )) s" | tee result.txt && \
	test $$status -eq 0
