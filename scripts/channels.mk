# Channels of the routed top

.PHONY: channels channels-bad

CHANNELS_DB ?= build/kspace_engine/final/final.odb
CHANNELS_DIR := build/kspace_engine/channels
channels_run = CHANNELS_DB=$(1) CHANNELS_DIR=$(2) $(call CHECK_RUN,scripts/channels.tcl)

# Report the top's final layout as it stands; a missing database fails, and nothing is rebuilt.
channels:
	@mkdir -p $(CHANNELS_DIR)
	$(call channels_run,$(CHANNELS_DB),$(CHANNELS_DIR)) 2>&1 | grep -v '^\[INFO' | tee $(CHANNELS_DIR)/channels.log

# The check must fail on a copy of the final layout whose upper left partition
# sits 2 um further north, which widens its channel to the lower one to 11.5 um.
CHANNELS_BAD := $(CHANNELS_DIR)/bad
channels-bad:
	@mkdir -p $(CHANNELS_BAD)
	SHIFT_IN=$(CHANNELS_DB) SHIFT_OUT=$(CHANNELS_BAD)/shifted.odb SHIFT_INSTANCE=u_group1 SHIFT_UM=2.0 \
	  $(call CHECK_RUN,scripts/shift_partition.tcl) 2>&1 | grep '^shift_partition'
	@if $(call channels_run,$(CHANNELS_BAD)/shifted.odb,$(CHANNELS_BAD)) > $(CHANNELS_BAD)/channels.log 2>&1; then \
	  echo "channels-bad: the check passed a channel of 11.5 um between partitions"; exit 1; \
	fi
	@grep -E '^FAIL ' $(CHANNELS_BAD)/channels.log
	@grep -q '^FAIL channel .* between partitions 11.504 um, plain channel' $(CHANNELS_BAD)/channels.log
	@echo "channels-bad: the check failed the wide channel, as it must"
