# Channels of the routed top

.PHONY: channels channels-bad

# the top whose channels are checked: LEVEL where it names a top, else kspace_engine
CHANNELS_LEVEL ?= $(if $(filter coil_group,$(LEVEL)),kspace_engine,$(LEVEL))
CHANNELS_DB ?= build/$(CHANNELS_LEVEL)/final/final.odb
CHANNELS_DIR := build/$(CHANNELS_LEVEL)/channels
channels_run = CHANNELS_LEVEL=$(CHANNELS_LEVEL) CHANNELS_DB=$(1) CHANNELS_DIR=$(2) $(call CHECK_RUN,scripts/channels.tcl)

# Report the top's final layout as it stands; a missing database fails, and nothing is rebuilt.
channels:
	@mkdir -p $(CHANNELS_DIR)
	$(call channels_run,$(CHANNELS_DB),$(CHANNELS_DIR)) 2>&1 | grep -v '^\[INFO' | tee $(CHANNELS_DIR)/channels.log

# The check must fail on a copy of the final layout whose upper left partition
# sits 2 um further north, which widens its channel to the lower one to 11.5 um,
# and on a copy whose first coil memory pair stands 20 um apart, everything east
# of the pair moved east with the die's east edge. The move widens the pair
# above it too and leaves the spine below its utilization floor, so the centre
# band and edge strips fail as well, and the wires stay behind, so the memory
# nets of the moved pairs fail; the case must name the 20 um pair.
CHANNELS_BAD := $(CHANNELS_DIR)/bad
CHANNELS_WIDE := $(CHANNELS_DIR)/wide_pair
CHANNELS_PAIR ?= g_coil[0].u_coil_memory.u_ram
channels-bad:
	@mkdir -p $(CHANNELS_BAD) $(CHANNELS_WIDE)
	SHIFT_IN=$(CHANNELS_DB) SHIFT_OUT=$(CHANNELS_BAD)/shifted.odb SHIFT_INSTANCE=u_group1 SHIFT_UM=2.0 \
	  $(call CHECK_RUN,scripts/shift_partition.tcl) 2>&1 | grep '^shift_partition'
	@if $(call channels_run,$(CHANNELS_BAD)/shifted.odb,$(CHANNELS_BAD)) > $(CHANNELS_BAD)/channels.log 2>&1; then \
	  echo "channels-bad: the check passed a channel of 11.5 um between partitions"; exit 1; \
	fi
	@grep -E '^FAIL ' $(CHANNELS_BAD)/channels.log
	@grep -q '^FAIL channel .* between partitions 11.504 um, plain' $(CHANNELS_BAD)/channels.log
	WIDEN_IN=$(CHANNELS_DB) WIDEN_OUT=$(CHANNELS_WIDE)/widened.odb WIDEN_MEMORY='$(CHANNELS_PAIR)' WIDEN_UM=20.0 \
	  $(call CHECK_RUN,scripts/widen_channel.tcl) 2>&1 | grep '^widen_channel'
	@if $(call channels_run,$(CHANNELS_WIDE)/widened.odb,$(CHANNELS_WIDE)) > $(CHANNELS_WIDE)/channels.log 2>&1; then \
	  echo "channels-bad: the check passed a memory pair 20 um apart"; exit 1; \
	fi
	@grep -E '^FAIL ' $(CHANNELS_WIDE)/channels.log
	@grep -q -E '^FAIL channel .* coil memory pair 20.000 um, (placement region, .* bound [0-9.]* um by the spine|pin channel, bound [0-9.]* um by the)' \
	  $(CHANNELS_WIDE)/channels.log
	@echo "channels-bad: the check failed the wide partition channel and the wide memory pair, as it must"
