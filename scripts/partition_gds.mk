# Partitions inside each top's GDS

.PHONY: partition-gds partition-gds-bad gds-input-bad

PARTITION_CHECK = $(BUILD)/partition_gds
partition_gds = $(XOR_PYTHON) scripts/partition_gds.py $(1) $(2) --def $(FINAL_DEF) --report $(3)
top_only = test -n "$(filter $(LEVEL),$(TOP_LEVELS))" || { echo "$(1): $(LEVEL) is not a top level"; exit 1; }

# every partition instance of the level's GDS against that partition's own GDS
partition-gds: gds
	@$(call top_only,partition-gds)
	$(call partition_gds,$(GDS_DIR)/$(LEVEL).gds,$(BLOCK_GDS),$(PARTITION_CHECK)/report.txt)

# The comparison must fail on a copy of the first partition's GDS with one more M3 wire.
PARTITION_BAD = $(PARTITION_CHECK)/bad
partition_bad_gds = $(PARTITION_BAD)/$(notdir $(firstword $(BLOCK_GDS)))
partition-gds-bad: gds
	@$(call top_only,partition-gds-bad)
	@rm -rf $(PARTITION_BAD)
	@mkdir -p $(PARTITION_BAD)
	$(XOR_PYTHON) scripts/respin_bad.py added-wire $(firstword $(BLOCK_GDS)) $(partition_bad_gds)
	@if $(call partition_gds,$(GDS_DIR)/$(LEVEL).gds,$(partition_bad_gds),$(PARTITION_BAD)/report.txt) \
	    > $(PARTITION_BAD)/check.log 2>&1; then \
	  echo "partition-gds-bad: the comparison passed a partition with one more wire"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(PARTITION_BAD)/check.log
	@grep -q '^FAIL [a-z_]* (.*): M3 drawing (30/0) differs by 1 in 1 of ' $(PARTITION_BAD)/check.log \
	  || { echo "partition-gds-bad: the comparison failed, but not on the added wire"; exit 1; }
	@echo "partition-gds-bad: the comparison failed the partition with one more wire, as it must"

# The top's GDS stage must run again when a partition GDS that it merges changes in content
# alone. A scratch build folder links the top's final DEF and holds a copy of the partition's GDS
# at a fixed path: the stage runs there once, finds its inputs unchanged on the second call, and
# must run again once the copy has one more M3 wire. The merged top must then hold the changed
# partition. The build's own folders are only read.
GDS_INPUT_BAD = $(BUILD)/check/gds_input
gds_input_copy = $(abspath $(GDS_INPUT_BAD))/partition/$(notdir $(firstword $(BLOCK_GDS)))
gds_scratch = $(MAKE) --no-print-directory -o final LEVEL=$(LEVEL) REVISION=$(REVISION) gds \
	BUILD=$(GDS_INPUT_BAD) PARTITION_GDS=$(gds_input_copy) > $(GDS_INPUT_BAD)/$(1).log 2>&1 \
	|| { tail -5 $(GDS_INPUT_BAD)/$(1).log; exit 1; }; grep -E '^$(LEVEL) gds: (running|inputs)' $(GDS_INPUT_BAD)/$(1).log
gds-input-bad: gds
	@$(call top_only,gds-input-bad)
	@rm -rf $(GDS_INPUT_BAD)
	@mkdir -p $(GDS_INPUT_BAD)/final $(GDS_INPUT_BAD)/partition
	@ln -s $(abspath $(FINAL_DEF)) $(GDS_INPUT_BAD)/final/final.def
	cp $(firstword $(BLOCK_GDS)) $(gds_input_copy)
	@$(call gds_scratch,first)
	@$(call gds_scratch,again)
	@grep -q '^$(LEVEL) gds: inputs unchanged' $(GDS_INPUT_BAD)/again.log \
	  || { echo "gds-input-bad: the stage ran again on unchanged inputs, so the test cannot tell"; exit 1; }
	$(XOR_PYTHON) scripts/respin_bad.py added-wire $(firstword $(BLOCK_GDS)) $(gds_input_copy)
	@$(call gds_scratch,changed)
	@grep -q '^$(LEVEL) gds: running' $(GDS_INPUT_BAD)/changed.log \
	  || { echo "gds-input-bad: the stage kept its GDS with a changed partition inside"; exit 1; }
	@$(XOR_PYTHON) scripts/partition_gds.py $(GDS_INPUT_BAD)/gds/$(LEVEL).gds $(gds_input_copy) --def $(FINAL_DEF) \
	  > $(GDS_INPUT_BAD)/partition.log 2>&1 || { cat $(GDS_INPUT_BAD)/partition.log; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(GDS_INPUT_BAD)/partition.log
	@echo "gds-input-bad: the stage ran again on the changed partition and merged it, as it must"
