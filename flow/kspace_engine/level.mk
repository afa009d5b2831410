# Top level flow

# The supply grid and the pins are part of the floorplan stage, since the
# pins must keep off the grid's M5 straps. After routing, port registers
# that the clock tree left far from their mean arrival move to another leaf.
STAGES_kspace_engine := floorplan scan spares global stitch timed detail clock groute route skew final
STAGES_kspace_engine_compact := $(STAGES_kspace_engine)

# Partition views: the abstract and a timing view for each corner, and the GDS of every
# partition that a top merges. Synthesis reads the layout's views. Layout, hand-off and sign-off
# read sign-off's views, whose timing checks carry the partition's own on-chip variation and
# sign-off's extraction: on the layout's views the compact top's layout held a partition scan
# input to +3.7 ps at FF, which sign-off read as +0.7 ps.
TOP_VIEWS ?= build/coil_group/views
SIGNOFF_VIEWS ?= build/coil_group/signoff_views
PARTITION_GDS ?= build/coil_group/gds/coil_group.gds
BLOCK_GDS = $(PARTITION_GDS)
TOP_VIEW_FILES := $(TOP_VIEWS)/coil_group.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/coil_group_$(corner).lib)
SIGNOFF_VIEW_FILES := $(SIGNOFF_VIEWS)/coil_group.lef $(foreach corner,SS TT FF,$(SIGNOFF_VIEWS)/coil_group_$(corner).lib)
STAGE_ENV_kspace_engine := BLOCK_VIEWS=$(SIGNOFF_VIEWS)
STAGE_INPUTS_kspace_engine := $(SIGNOFF_VIEW_FILES) flow/kspace_engine/power_grid.tcl
STAGE_ENV_kspace_engine_compact := $(STAGE_ENV_kspace_engine)
STAGE_INPUTS_kspace_engine_compact := $(STAGE_INPUTS_kspace_engine) flow/kspace_engine/config.tcl
HANDOFF_ENV_kspace_engine := BLOCK_VIEWS=$(SIGNOFF_VIEWS)
HANDOFF_INPUTS_kspace_engine := $(SIGNOFF_VIEW_FILES)
HANDOFF_ENV_kspace_engine_compact := $(HANDOFF_ENV_kspace_engine)
HANDOFF_INPUTS_kspace_engine_compact := $(HANDOFF_INPUTS_kspace_engine)

# Hold the views to their digests before the top's first stage and its hand-off.
ifeq ($(LEVEL),kspace_engine)
synth eco handoff: check-views
endif

# the top is synthesized with the partition as a black box timed by its view
ifeq ($(DESIGN),kspace_engine)
export SYNTH_BLOCK_LIBS := $(TOP_VIEWS)/coil_group_SS.lib
endif

# A top's GDS takes the coil memories' and the partition's abstracts, and
# the partition's own GDS beside the kit's cells. The partition's abstract is
# named by its full path, since the reader counts LEF paths from the DEF's
# folder. The GDS stage hashes each of these files, so a partition cut again
# merges again into every top.
ifneq ($(filter $(LEVEL),$(TOP_LEVELS)),)
gds: GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(abspath $(TOP_VIEWS)/coil_group.lef)
gds: GDS_CELLS = $(foreach tag,L R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	$(BLOCK_GDS)
endif

# The floorplan check must fail on a layout with one port on the wrong
# edge: the ingress valid of the top, the window load of the partition.
BAD_PORT_kspace_engine := s_axis_tvalid
BAD_PORT_kspace_engine_compact := s_axis_tvalid
BAD_PORT_coil_group := window_load
BAD_DEF := $(BUILD)/check/misplaced_port.def

.PHONY: check-floorplan-bad
check-floorplan-bad: $(PLACED)
	@mkdir -p $(BUILD)/check
	python3 scripts/misplace_port.py $(PLACED_DEF) $(BAD_DEF) $(BAD_PORT_$(LEVEL))
	@if CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(BAD_DEF) $(STAGE_ENV_$(LEVEL)) \
	    $(call CHECK_RUN,scripts/check_floorplan.tcl) > $(BUILD)/check/misplaced_port.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a port on the wrong edge"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(BUILD)/check/misplaced_port.log
	@grep -q '^FAIL pin-sides' $(BUILD)/check/misplaced_port.log
	@echo "check-floorplan-bad: the check failed the misplaced port, as it must"
