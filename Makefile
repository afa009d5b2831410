# K-space engine build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

# level and its build folder
LEVEL ?= coil_group
BUILD := build/$(LEVEL)

# Partitions are hardened first, and every top level places them from their views and GDS.
# The compact top is a level of its own, laid out from the top's RTL and constraints on
# another floorplan. DESIGN names the RTL module, the constraints and the flow scripts that
# a level shares with another.
PARTITION_LEVELS := coil_group
TOP_LEVELS := kspace_engine kspace_engine_compact
LEVELS := $(PARTITION_LEVELS) $(TOP_LEVELS)
DESIGN_kspace_engine_compact := kspace_engine
design_of = $(or $(DESIGN_$(1)),$(1))
DESIGN = $(call design_of,$(LEVEL))

# thresholds that synthesis and layout may use
VT_FLAVOURS ?= LVT RVT
export VT_FLAVOURS

# sources of each level
RTL_coil_group := rtl/lib/kspace_pkg.sv $(filter-out rtl/lib/kspace_pkg.sv,$(sort $(wildcard rtl/lib/*.sv rtl/group/*.sv)))
RTL_kspace_engine := $(RTL_coil_group) $(sort $(wildcard rtl/top/*.sv))
RTL_kspace_engine_compact = $(RTL_kspace_engine)
CONSTRAINTS = $(sort $(wildcard constraints/$(DESIGN)/*.sdc))

# Revision: the base design, or with REVISION=respin the metal-only respin, which the changes in
# flow/eco/ make from the base's final databases in build/respin/
REVISION ?= base
ifeq ($(REVISION),respin)
include flow/eco/respin_layout.mk
endif

# layout stages in order; a level may give its own list and scripts
STAGES_DEFAULT := floorplan grid scan spares global stitch timed detail clock groute route final
COMMON_SCRIPTS := flow/common/open.tcl flow/common/libraries.tcl flow/common/save.tcl flow/common/supplies.tcl \
	flow/common/figures.tcl flow/common/spare_clocks.tcl flow/common/restitch.tcl $(LAYOUT_HOOKS)
CONFIG := flow/$(LEVEL)/config.tcl

# Stage list, last stage and placed DEF of the level, expanded where they are used, so that a
# level's own make file can set STAGES_<level> (its stage list), STAGE_ENV_<level> (variables that
# its stages read, such as where the partition's views lie) and STAGE_INPUTS_<level> (more files
# that its stages read).
STAGES = $(or $(STAGES_$(REVISION)),$(STAGES_$(LEVEL)),$(STAGES_DEFAULT))
LAST = $(lastword $(STAGES))
PLACED = $(if $(filter detail,$(STAGES)),detail,$(LAST))
PLACED_DEF = $(BUILD)/$(PLACED)/$(PLACED).def

# the top's own targets and settings, when its flow is there
-include $(sort $(wildcard flow/kspace_engine/*.mk))

# a stage's script: the level's own, its design's, else the common one
script ?= $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl flow/$(DESIGN)/$(1).tcl) flow/common/$(1).tcl)

# the stage before a stage, and the database that it leaves
position_of = $(if $(filter $(1),$(firstword $(2))),$(3),$(call position_of,$(1),$(wordlist 2,999,$(2)),$(3) x))
before = $(word $(words $(call position_of,$(1),$(STAGES),x)),synth $(STAGES))
result = $(if $(filter synth,$(1)),$(BUILD)/synth/synth.v,$(BUILD)/$(1)/$(1).odb)
input ?= $(call result,$(call before,$(1)))

# Run a stage when the SHA-256 of its inputs' contents and settings differs from the sum that
# its last good run left in inputs.sha256; dates count for nothing.
# $(call stage,NAME,INPUT FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$({ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
	stamp=$(BUILD)/$(1)/inputs.sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(LEVEL) $(1): running"; \
	  start=$$(date +%s); \
	  $(4); \
	  echo "$$sum" > $$stamp; \
	  echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt; \
	fi
endef

# a layout stage's command, its settings and its inputs
layout = LEVEL=$(LEVEL) DESIGN=$(DESIGN) STAGE=$(1) STAGE_DIR=$(BUILD)/$(1) STAGE_IN=$(call input,$(1)) $(STAGE_ENV_$(LEVEL)) \
	$(call PNR_RUN,$(BUILD)/$(1),$(call script,$(1)))
layout_settings = $(LEVEL) $(VT_FLAVOURS) $(PNR_VERSION) threads $(THREADS)
layout_inputs = $(call input,$(1)) $(call script,$(1)) $(COMMON_SCRIPTS) $(CONFIG) $(CONSTRAINTS) $(STAGE_INPUTS_$(LEVEL))

.PHONY: help synth $(STAGES) report picture place early check-floorplan layout gds views final-picture clean

help:
	@echo "make [LEVEL=coil_group|kspace_engine] synth | $(STAGES) | place | early | check-floorplan"
	@echo "  after final: check-floorplan-final | check-spares | check-spares-bad | handoff | timing-scatter | timing-scatter-bad"
	@echo "  both levels: flat-timing | flat-timing-bad | handoff-compare | handoff-compare-bad"
	@echo "  also: gds | views | final-picture | layout (all three)"
	@echo "  top levels: partition-gds | partition-gds-bad | gds-input-bad"
	@echo "  digests: check-base | check-base-bad | check-respin | check-respin-bad | base-digests | respin-digests"
	@echo "  or LEVEL-STAGE, such as coil_group-place; LEVEL is now $(LEVEL)"

# synthesis
synth:
	$(call stage,synth,$(RTL_$(LEVEL)) $(CONSTRAINTS) tools/synth.tcl $(SYNTH_BLOCK_LIBS),$(LEVEL) $(VT_FLAVOURS) $(SYNTH_EFFORT) $(SYNTH_VERSION) threads $(THREADS),\
	  $(call SYNTH_RUN,$(BUILD)/synth,$(DESIGN)) 2>&1 | tee $(BUILD)/synth/synth.log)

# layout stages, each from the database of the one before
.SECONDEXPANSION:
$(STAGES): $$(call before,$$@)
	$(call stage,$@,$(call layout_inputs,$@),$(layout_settings),$(call layout,$@))

# placed timing at SS and a picture of the placed level
report: $(PLACED)
	$(call stage,report,$(call result,$(PLACED)) $(call script,report) $(COMMON_SCRIPTS) $(CONFIG) $(CONSTRAINTS),$(layout_settings),\
	  LEVEL=$(LEVEL) STAGE=report STAGE_DIR=$(BUILD)/report STAGE_IN=$(call result,$(PLACED)) $(STAGE_ENV_$(LEVEL)) \
	  $(call PNR_RUN,$(BUILD)/report,$(call script,report)))

picture: $(PLACED)
	$(call stage,picture,$(PLACED_DEF) $(call script,picture) $(CONFIG),$(LEVEL),\
	  LEVEL=$(LEVEL) STAGE_IN=$(PLACED_DEF) PICTURE=$(BUILD)/picture/placed.png $(STAGE_ENV_$(LEVEL)) \
	  $(call VIEW_RUN,$(call script,picture)))

place: report picture

# GDS of the final layout, merged with the kit's cells. Every file that the merge reads is an
# input by content, so a top's GDS is merged again when a partition's GDS or abstract changes.
GDS_DIR = $(BUILD)/gds
FINAL_DEF = $(BUILD)/final/final.def
GDS_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
GDS_CELLS = $(foreach tag,L R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds: final
	$(call stage,gds,$(FINAL_DEF) flow/common/gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),$(LEVEL) $(GDS_LEFS) $(GDS_CELLS),\
	  $(call GDS_RUN,$(DESIGN),$(FINAL_DEF),$(GDS_DIR)/$(LEVEL).gds,$(GDS_LEFS),$(GDS_CELLS),fakeram) \
	  2>&1 | tee $(GDS_DIR)/gds.log)

# Abstract and timing views of a level for the level above, each corner in a session of its own
VIEW_CORNERS := SS TT FF
views: final
	$(call stage,views,$(BUILD)/final/final.odb $(call script,views) flow/common/libraries.tcl $(CONFIG) \
	  constraints/$(DESIGN)/views.sdc $(STAGE_INPUTS_$(LEVEL)),$(layout_settings) $(VIEW_CORNERS),\
	  for corner in $(VIEW_CORNERS); do \
	    mkdir -p $(BUILD)/views/$$corner; \
	    LEVEL=$(LEVEL) DESIGN=$(DESIGN) STAGE_DIR=$(BUILD)/views STAGE_IN=$(BUILD)/final/final.odb VIEW_CORNER=$$corner \
	      $(STAGE_ENV_$(LEVEL)) $(call PNR_RUN,$(BUILD)/views/$$corner,$(call script,views)) || exit 1; \
	  done)

# Sign-off's views of a level: the same abstract, and a Liberty view of each corner timed on the
# hand-off SPEF, which is sign-off's extraction, with the level's own on-chip variation. The
# level above is signed off on the partition's; the layout's views above stay as the released top
# read them. A top's are the views for the chip: they read the partition's sign-off views, as the
# top's hand-off does.
.PHONY: signoff-views
SIGNOFF_VIEW_SPEF = $(HANDOFF_ROOT)/$(LEVEL)/handoff/$(LEVEL)_$(1).spef
signoff-views: handoff
	$(call stage,signoff_views,$(BUILD)/final/final.odb $(call script,views) flow/common/libraries.tcl $(CONFIG) \
	  constraints/$(DESIGN)/views.sdc constraints/$(DESIGN)/derates.sdc \
	  $(foreach corner,$(VIEW_CORNERS),$(call SIGNOFF_VIEW_SPEF,$(corner))) $(STAGE_INPUTS_$(LEVEL)) \
	  $(HANDOFF_INPUTS_$(LEVEL)),\
	  $(layout_settings) $(VIEW_CORNERS),\
	  for corner in $(VIEW_CORNERS); do \
	    mkdir -p $(BUILD)/signoff_views/$$corner; \
	    LEVEL=$(LEVEL) DESIGN=$(DESIGN) STAGE_DIR=$(BUILD)/signoff_views STAGE_IN=$(BUILD)/final/final.odb \
	      VIEW_CORNER=$$corner VIEW_SPEF=$(HANDOFF_ROOT)/$(LEVEL)/handoff/$(LEVEL)_$$corner.spef \
	      $(STAGE_ENV_$(LEVEL)) $(HANDOFF_ENV_$(LEVEL)) \
	      $(call PNR_RUN,$(BUILD)/signoff_views/$$corner,$(call script,views)) || exit 1; \
	  done)

# Hand-off netlist, SPEF of each corner and a resolved SDC of each mode and corner, from the final
# database and its DEF. The extraction and each mode and corner run in OpenROAD, a session each,
# as sign-off does. HANDOFF_ROOT moves them out of the level's build folder.
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_ROOT ?= build
FINAL_DB := $(BUILD)/final/final.odb
HANDOFF_TIMING ?= openroad
HANDOFF_TIMING_RUN = $(HANDOFF_TIMING) -exit -no_init -no_splash -threads $(THREADS) -log $(1)/stage.log \
	flow/common/handoff_timing.tcl
HANDOFF_TIMING_VERSION = $(shell $(HANDOFF_TIMING) -version)
handoff: private BUILD = $(HANDOFF_ROOT)/$(LEVEL)
handoff: final
	$(call stage,handoff,$(FINAL_DB) $(FINAL_DB:.odb=.def) flow/common/handoff.tcl flow/common/handoff_timing.tcl \
	  flow/common/timing_libraries.tcl flow/common/libraries.tcl $(CONFIG) $(CONSTRAINTS) $(STAGE_INPUTS_$(LEVEL)) \
	  $(HANDOFF_INPUTS_$(LEVEL)),\
	  $(layout_settings) $(HANDOFF_TIMING_VERSION) $(HANDOFF_CORNERS) $(HANDOFF_MODES),\
	  rm -f $(BUILD)/handoff/$(LEVEL)_*.sdc $(BUILD)/handoff/$(LEVEL)_*.spef; \
	  mkdir -p $(BUILD)/handoff/netlist $(BUILD)/handoff/extraction; \
	  LEVEL=$(LEVEL) STAGE_DIR=$(BUILD)/handoff STAGE_IN=$(FINAL_DB) $(STAGE_ENV_$(LEVEL)) $(HANDOFF_ENV_$(LEVEL)) \
	    $(call PNR_RUN,$(BUILD)/handoff/netlist,flow/common/handoff.tcl) || exit 1; \
	  LEVEL=$(LEVEL) STAGE_DIR=$(BUILD)/handoff STAGE_IN=$(FINAL_DB:.odb=.def) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(STAGE_ENV_$(LEVEL)) $(HANDOFF_ENV_$(LEVEL)) $(call HANDOFF_TIMING_RUN,$(BUILD)/handoff/extraction) || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	    mkdir -p $(BUILD)/handoff/$${mode}_$$corner; \
	    LEVEL=$(LEVEL) STAGE_DIR=$(BUILD)/handoff STAGE_IN=$(FINAL_DB:.odb=.def) HANDOFF_CORNER=$$corner \
	      HANDOFF_MODE=$$mode $(STAGE_ENV_$(LEVEL)) $(HANDOFF_ENV_$(LEVEL)) \
	      $(call HANDOFF_TIMING_RUN,$(BUILD)/handoff/$${mode}_$$corner) || exit 1; \
	  done; done)

# The hand-off SDC must stand alone: OpenSTA reads the file of each mode and corner with the
# hand-off netlist and that corner's SPEF, and any warning or error fails, as does a session that
# gives no slack.
.PHONY: handoff-read
HANDOFF_READ = $(HANDOFF_ROOT)/$(LEVEL)/handoff/read
handoff-read: handoff
	@mkdir -p $(HANDOFF_READ)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_READ)/$${mode}_$$corner.log; \
	  HANDOFF_LEVEL=$(LEVEL) HANDOFF_DIR=$(HANDOFF_ROOT)/$(LEVEL)/handoff HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_VIEWS=$(SIGNOFF_VIEWS) sta -no_init -no_splash -exit scripts/read_handoff.tcl > $$log 2>&1 || failed=1; \
	  if awk '/^read_handoff: reading/ { sdc = 1 } sdc && /Warning|Error/ { found = 1; print } END { exit !found }' $$log | head -3 | grep .; \
	  then failed=1; fi; \
	  grep -m 3 -E '^FAIL|^Error' $$log && failed=1; \
	  grep -E '^read_handoff: .* read, worst setup -?[0-9.]+ ps, worst hold -?[0-9.]+ ps at ' $$log || \
	    { echo "handoff-read: $$mode at $$corner gave no figure, see $$log"; failed=1; }; \
	done; done; \
	exit $$failed

# The read must fail on a copy of the functional SDC at SS with one constraint on a port that the
# level does not have, and on a copy of the SS SPEF without its last 50 nets.
.PHONY: handoff-read-bad
HANDOFF_BAD = $(HANDOFF_ROOT)/$(LEVEL)/handoff/read_bad
handoff_read_bad = HANDOFF_LEVEL=$(LEVEL) HANDOFF_DIR=$(1) HANDOFF_CORNER=SS HANDOFF_MODE=func HANDOFF_VIEWS=$(SIGNOFF_VIEWS) \
	sta -no_init -no_splash -exit scripts/read_handoff.tcl > $(1)/read.log 2>&1
handoff-read-bad: handoff
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/port $(HANDOFF_BAD)/spef
	@for file in $(LEVEL).v $(LEVEL)_SS.spef $(LEVEL)_func_SS.sdc; do \
	  ln -s $(abspath $(HANDOFF_ROOT)/$(LEVEL)/handoff)/$$file $(HANDOFF_BAD)/spef/$$file; \
	  ln -s $(abspath $(HANDOFF_ROOT)/$(LEVEL)/handoff)/$$file $(HANDOFF_BAD)/port/$$file; \
	done
	@rm $(HANDOFF_BAD)/port/$(LEVEL)_func_SS.sdc $(HANDOFF_BAD)/spef/$(LEVEL)_SS.spef
	@{ cat $(HANDOFF_ROOT)/$(LEVEL)/handoff/$(LEVEL)_func_SS.sdc; \
	  echo 'set_input_delay 100 -clock [get_clocks {clk}] [get_ports {no_such_port}]'; } > $(HANDOFF_BAD)/port/$(LEVEL)_func_SS.sdc
	@nets=$$(grep -c '^\*D_NET' $(HANDOFF_ROOT)/$(LEVEL)/handoff/$(LEVEL)_SS.spef); \
	awk -v keep=$$((nets - 50)) '/^\*D_NET/ && ++count > keep { exit } { print }' \
	  $(HANDOFF_ROOT)/$(LEVEL)/handoff/$(LEVEL)_SS.spef > $(HANDOFF_BAD)/spef/$(LEVEL)_SS.spef
	@echo "handoff-read-bad: reading a constraint on a missing port, then a SPEF short of 50 nets"
	@$(call handoff_read_bad,$(HANDOFF_BAD)/port) || true
	@if ! awk '/^read_handoff: reading/ { sdc = 1 } sdc && /Warning|Error/ { found = 1; print } END { exit !found }' \
	    $(HANDOFF_BAD)/port/read.log; then \
	  echo "handoff-read-bad: the read passed a constraint on a missing port"; exit 1; \
	fi
	@if $(call handoff_read_bad,$(HANDOFF_BAD)/spef); then \
	  echo "handoff-read-bad: the read passed a SPEF without 50 of its nets"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD)/spef/read.log
	@grep -q '^FAIL SS SPEF leaves [0-9]* drivers with loads unannotated' $(HANDOFF_BAD)/spef/read.log
	@echo "handoff-read-bad: the read failed the missing port and the short SPEF, as it must"

# Both levels' read-back against the sign-off runs of the same layouts, whose --out folders lie in
# HANDOFF_SIGNOFF: the worst setup and hold of each mode and corner must agree within 1 ps, each
# budget must count from sign-off's reference register and each SPEF must be sign-off's extraction.
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_RUN = $(1)$(if $(filter respin,$(REVISION)),_respin)
HANDOFF_COMPARE = $(HANDOFF_ROOT)/handoff_compare
.PHONY: handoff-compare handoff-compare-bad
handoff-compare: $(addsuffix -handoff-read,$(LEVELS))
	python3 scripts/compare_handoff.py $(HANDOFF_ROOT) $(HANDOFF_SIGNOFF) $(HANDOFF_COMPARE)/tables.rst \
	  $(foreach level,$(LEVELS),$(level):$(call HANDOFF_RUN,$(level)))

# The comparison must fail where the functional SDC resolved at SS is installed as the FF file of
# one level (HANDOFF_BAD_LEVEL, the top by default), which is the case that the per-corner files
# are for: read back at FF, its budgets count from the register that SS chose, not from sign-off's.
# The other files and read-backs of every level are the good ones, linked.
HANDOFF_BAD_LEVEL ?= $(lastword $(LEVELS))
HANDOFF_SWAP = $(HANDOFF_COMPARE)/ss_as_ff
handoff-compare-bad: $(addsuffix -handoff-read,$(LEVELS))
	@rm -rf $(HANDOFF_SWAP)
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_SWAP)/$$level/handoff/read; \
	  ln -s $(abspath $(HANDOFF_ROOT))/$$level/handoff/{*.v,*.spef,*.sdc} $(HANDOFF_SWAP)/$$level/handoff; \
	  ln -s $(abspath $(HANDOFF_ROOT))/$$level/handoff/read/*.log $(HANDOFF_SWAP)/$$level/handoff/read; \
	done
	@bad=$(HANDOFF_SWAP)/$(HANDOFF_BAD_LEVEL)/handoff; \
	rm $$bad/$(HANDOFF_BAD_LEVEL)_func_FF.sdc $$bad/read/func_FF.log; \
	cp $(HANDOFF_ROOT)/$(HANDOFF_BAD_LEVEL)/handoff/$(HANDOFF_BAD_LEVEL)_func_SS.sdc $$bad/$(HANDOFF_BAD_LEVEL)_func_FF.sdc; \
	echo "handoff-compare-bad: $(HANDOFF_BAD_LEVEL)_func_SS.sdc installed as $(HANDOFF_BAD_LEVEL)_func_FF.sdc, reading it at FF"; \
	HANDOFF_LEVEL=$(HANDOFF_BAD_LEVEL) HANDOFF_DIR=$$bad HANDOFF_CORNER=FF HANDOFF_MODE=func HANDOFF_VIEWS=$(SIGNOFF_VIEWS) \
	  sta -no_init -no_splash -exit scripts/read_handoff.tcl > $$bad/read/func_FF.log 2>&1; \
	grep '^read_handoff: func .* worst setup' $$bad/read/func_FF.log
	@if python3 scripts/compare_handoff.py $(HANDOFF_SWAP) $(HANDOFF_SIGNOFF) $(HANDOFF_SWAP)/tables.rst \
	    $(foreach level,$(LEVELS),$(level):$(call HANDOFF_RUN,$(level))) > $(HANDOFF_SWAP)/compare.log; then \
	  echo "handoff-compare-bad: the comparison passed the SS file read at FF"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_SWAP)/compare.log
	@grep -q '^FAIL $(HANDOFF_BAD_LEVEL) func FF: reference pins ' $(HANDOFF_SWAP)/compare.log
	@if grep '^FAIL' $(HANDOFF_SWAP)/compare.log | grep -v -E '^FAIL (compare-handoff|$(HANDOFF_BAD_LEVEL) func FF: )'; then \
	  echo "handoff-compare-bad: the comparison failed on more than the swapped file"; exit 1; \
	fi
	@echo "handoff-compare-bad: the comparison failed the SS file installed at FF, as it must"

# picture of the final layout
final-picture: final
	$(call stage,final-picture,$(FINAL_DEF) $(call script,picture) $(CONFIG),$(LEVEL),\
	  LEVEL=$(LEVEL) STAGE_IN=$(FINAL_DEF) PICTURE=$(BUILD)/final-picture/final.png $(STAGE_ENV_$(LEVEL)) \
	  $(call VIEW_RUN,$(call script,picture)))

layout: gds views final-picture

# Flat timing of the engine from both levels' hand-off netlists and SPEF, a session for each
# mode and corner, with setup checked first at SS and hold first at FF
.PHONY: handoff flat-timing flat-timing-bad
FLAT_RUNS := func/SS shift/SS func/FF shift/FF
FLAT_TOP ?= kspace_engine
FLAT_DIR ?= build/$(FLAT_TOP)/flat_timing
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(3) FLAT_HANDOFF=$(4) FLAT_TOP=$(FLAT_TOP) \
	FLAT_SIGNOFF_SUFFIX=$(if $(filter respin,$(REVISION)),_respin) \
	$(call PNR_RUN,$(3),scripts/flat_timing.tcl) > /dev/null 2>&1

flat-timing: coil_group-handoff $(FLAT_TOP)-handoff
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; dir=$(FLAT_DIR)/$${mode}_$$corner; \
	  mkdir -p $$dir; rm -f $$dir/summary.txt; start=$$(date +%s); \
	  echo "flat-timing $$run: running"; \
	  $(call flat_timing,$$mode,$$corner,$$dir,$(HANDOFF_ROOT)) || failed=1; \
	  cat $$dir/summary.txt 2>/dev/null || { echo "FAIL flat-timing $$run: no summary, see $$dir/stage.log"; failed=1; }; \
	  echo "flat-timing $$run: done in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$failed

# The flat check must fail on a partition SPEF that lacks its last 50 nets, which only the
# annotation count can see.
FLAT_BAD := $(FLAT_DIR)/bad
flat-timing-bad: coil_group-handoff $(FLAT_TOP)-handoff
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)/coil_group/handoff $(FLAT_BAD)/kspace_engine/handoff $(FLAT_BAD)/func_SS
	ln -s $(abspath $(HANDOFF_ROOT))/kspace_engine/handoff/* $(FLAT_BAD)/kspace_engine/handoff
	ln -s $(abspath $(HANDOFF_ROOT))/coil_group/handoff/coil_group.v $(FLAT_BAD)/coil_group/handoff
	nets=$$(grep -c '^\*D_NET' $(HANDOFF_ROOT)/coil_group/handoff/coil_group_SS.spef); \
	awk -v keep=$$((nets - 50)) '/^\*D_NET/ && ++count > keep { exit } { print }' \
	  $(HANDOFF_ROOT)/coil_group/handoff/coil_group_SS.spef > $(FLAT_BAD)/coil_group/handoff/coil_group_SS.spef
	@if $(call flat_timing,func,SS,$(FLAT_BAD)/func_SS,$(FLAT_BAD)); then \
	  echo "flat-timing-bad: the check passed a SPEF without 50 of its nets"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(FLAT_BAD)/func_SS/summary.txt
	@grep -q '^FAIL func/SS annotation' $(FLAT_BAD)/func_SS/summary.txt
	@echo "flat-timing-bad: the check failed the short SPEF, as it must"

# Flow against sign-off slack, endpoint by endpoint: the final stage's endpoint reports and the
# timing of a sign-off run of the same layout (SCATTER_SIGNOFF, the run's --out folder)
.PHONY: timing-scatter timing-scatter-bad
SCATTER_SIGNOFF ?= build/signoff/$(LEVEL)
SCATTER_DIR := $(BUILD)/timing_scatter
timing-scatter: final
	@mkdir -p $(SCATTER_DIR)
	python3 scripts/timing_scatter.py $(LEVEL) $(BUILD)/final $(SCATTER_SIGNOFF) | tee $(SCATTER_DIR)/scatter.txt

# The comparison must fail on a flow report that lacks sign-off's worst functional setup endpoint.
timing-scatter-bad: final
	@rm -rf $(SCATTER_DIR)/bad
	@mkdir -p $(SCATTER_DIR)/bad
	cp $(BUILD)/final/endpoints_*.rpt $(SCATTER_DIR)/bad
	worst=$$(awk -F'\t' '$$1 == "slack" && $$2 == "max" && (pin == "" || $$5 < least) { least = $$5; pin = $$6 } \
	  END { print pin }' $(SCATTER_SIGNOFF)/timing/func/SS/sta.tsv); \
	grep -v -F "$$worst " $(BUILD)/final/endpoints_func_setup_SS.rpt > $(SCATTER_DIR)/bad/endpoints_func_setup_SS.rpt
	@if python3 scripts/timing_scatter.py $(LEVEL) $(SCATTER_DIR)/bad $(SCATTER_SIGNOFF) > $(SCATTER_DIR)/bad/scatter.txt; then \
	  echo "timing-scatter-bad: the comparison passed a report without the worst endpoint"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(SCATTER_DIR)/bad/scatter.txt
	@grep -q '^FAIL $(LEVEL) func setup SS: 1 of [0-9]* endpoints unmatched' $(SCATTER_DIR)/bad/scatter.txt
	@echo "timing-scatter-bad: the comparison failed the report without the worst endpoint, as it must"

# constraints and taps of the placed level, before routing
early: $(PLACED)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(PLACED_DEF)

# floorplan and scan targets of the placed level
check-floorplan: $(PLACED)
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(PLACED_DEF) $(STAGE_ENV_$(LEVEL)) $(call CHECK_RUN,scripts/check_floorplan.tcl)

# the same check on the final layout, with its own utilization target
.PHONY: check-floorplan-final check-spares check-spares-bad
check-floorplan-final: final
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(FINAL_DEF) $(STAGE_ENV_$(LEVEL)) $(call CHECK_RUN,scripts/check_floorplan.tcl)

# spare clusters of the final layout
check-spares: final
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(FINAL_DEF) CHECK_USED=$(CHECK_USED) $(STAGE_ENV_$(LEVEL)) $(call CHECK_RUN,scripts/check_spares.tcl)

# The spare check must fail on a copy of the final layout whose first
# cluster has lost its AO22s and scan flops.
STRIPPED := build/check_final/$(LEVEL)/stripped_cluster
check-spares-bad: final
	@mkdir -p $(dir $(STRIPPED))
	python3 scripts/strip_cluster.py $(FINAL_DEF) $(STRIPPED).def spare_0_0 AO22 SDF
	@if CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(STRIPPED).def $(STAGE_ENV_$(LEVEL)) \
	    $(call CHECK_RUN,scripts/check_spares.tcl) > $(STRIPPED).log 2>&1; then \
	  echo "check-spares-bad: the check passed a cluster without mux and scan flop"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(STRIPPED).log
	@grep -q '^FAIL kinds .*spare_0_0 lacks mux, scan flop' $(STRIPPED).log
	@echo "check-spares-bad: the check failed the stripped cluster, as it must"

# The spare check must fail on a copy of the final layout whose first
# reserved spare flop hangs on a gated leaf, taken from the check's own list.
REGATED := build/check_final/$(LEVEL)/regated_spare
.PHONY: check-spares-gated-bad
check-spares-gated-bad: final
	@mkdir -p $(dir $(REGATED))
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(FINAL_DEF) $(STAGE_ENV_$(LEVEL)) \
	  $(call CHECK_RUN,scripts/check_spares.tcl) > $(REGATED).good.log 2>&1
	flop=$$(awk '$$2 == "reserved" { print $$4; exit }' $(REGATED).good.log); \
	leaf=$$(awk '$$2 == "leaf" && $$5 == "gated" { print $$6; exit }' $(REGATED).good.log); \
	test -n "$$flop" -a -n "$$leaf" || { echo "check-spares-gated-bad: no reserved flop or gated leaf listed"; exit 1; }; \
	python3 scripts/regate_spare.py $(FINAL_DEF) $(REGATED).def "$$flop" "$$leaf"
	@if CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(REGATED).def $(STAGE_ENV_$(LEVEL)) \
	    $(call CHECK_RUN,scripts/check_spares.tcl) > $(REGATED).log 2>&1; then \
	  echo "check-spares-gated-bad: the check passed a reserved flop on a gated leaf"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(REGATED).log
	@grep -q '^FAIL reserved ' $(REGATED).log
	@echo "check-spares-gated-bad: the check failed the reserved flop on a gated leaf, as it must"

# level-stage shorthand
coil_group-%:
	$(MAKE) LEVEL=coil_group $*

kspace_engine-%:
	$(MAKE) LEVEL=kspace_engine $*

kspace_engine_compact-%:
	$(MAKE) LEVEL=kspace_engine_compact $*

clean:
	rm -rf $(BUILD)

# project checks: equivalence, scan shift and unknown-value simulation
-include tools/equivalence.mk tools/scan.mk tools/xcheck.mk
-include eco/respin.mk
-include scripts/cell_classes.mk scripts/xor.mk scripts/channels.mk scripts/partition_gds.mk
-include scripts/views.mk

# equivalence proofs of the testbench's surviving mutants
-include tests/proofs/proofs.mk

# continuous integration
-include ci.mk

.DEFAULT_GOAL := help

# small pictures of both final layouts for the README, from each level's final-picture stage
.PHONY: doc-pictures
doc-pictures:
	@mkdir -p doc/images
	for level in $(LEVELS); do \
	  convert build/$$level/final-picture/final.png -resize 1000x doc/images/$$level.png || exit 1; \
	done
