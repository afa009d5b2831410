# Respin layout

# The respin's levels build in build/respin/LEVEL from the base's final database: the change's
# script, then the final database, and from it the GDS, views, hand-off files and picture, as in
# the base. Synthesis of the patched RTL gives the netlist that the respin is proved against.
BUILD := build/respin/$(LEVEL)
RTL_coil_group := $(patsubst rtl/%,build/respin/rtl/%,$(RTL_coil_group))
RTL_kspace_engine := $(patsubst rtl/%,build/respin/rtl/%,$(RTL_kspace_engine))
export RTL_ROOT := build/respin/rtl
STAGES_respin := eco final

# The change is cut from the released base alone: the stage stops when a file of the base differs
# from the digests in flow/eco/base.sha256, which hold the final database and scan chains that the
# change reads beside the final layout, GDS, abstract and netlist.
eco: check-base

# one change for each level
ECO_SCRIPT_coil_group := flow/eco/round_half_even.tcl
ECO_SCRIPT_kspace_engine := flow/eco/lanes_starved.tcl
ECO_SCRIPT_kspace_engine_compact := flow/eco/lanes_starved.tcl
script = $(if $(filter eco,$(1)),$(ECO_SCRIPT_$(LEVEL)),$(firstword $(wildcard flow/$(LEVEL)/$(1).tcl flow/$(DESIGN)/$(1).tcl) flow/common/$(1).tcl))
input = $(if $(filter eco,$(1)),build/$(LEVEL)/final/final.odb,$(call result,$(call before,$(1))))

# the respin's partition under the respin's top
TOP_VIEWS := build/respin/coil_group/views
SIGNOFF_VIEWS := build/respin/coil_group/signoff_views
PARTITION_GDS := build/respin/coil_group/gds/coil_group.gds

# hand-off files, checks and the spare cells that the change used
HANDOFF_ROOT := build/respin
CHECKS_FLOW := build/respin
CHECKS := build/respin/checks
CHECK_USED := build/respin/$(LEVEL)/eco/used_spares.txt
SCAN_REPORT = build/respin/$(1)/eco/chains.txt

# The change stage also reads the change procedures, its closing script and the base's
# chains. The Makefile sets COMMON_SCRIPTS and a level's make file sets its stage inputs after
# this file is read, so the stage adds them as its own.
eco: COMMON_SCRIPTS += flow/eco/spares.tcl flow/eco/finish.tcl
eco: STAGE_INPUTS_$(LEVEL) += build/$(LEVEL)/clock/chains.txt

# the patched RTL before synthesis and the four-state run
synth xcheck: respin-rtl

# The top's spare check compares the roles in the change's used list with the spare flops that
# the sign-off configuration's crossings name.
export CHECK_CROSSINGS := $(if $(filter $(TOP_LEVELS),$(LEVEL)),signoff/$(LEVEL)_respin.toml)

# The role check must fail on a copy of the used list with the synchronizer's two stages swapped.
ROLES_BAD := $(CHECKS)/spares_roles_bad
.PHONY: check-spares-roles-bad
check-spares-roles-bad: final
	@test -n "$(CHECK_CROSSINGS)" || { echo "check-spares-roles-bad: $(LEVEL) has no crossings to compare"; exit 1; }
	@mkdir -p $(ROLES_BAD)
	awk '{ if ($$2 == "first_stage") { $$2 = "second_stage"; swapped++ } else if ($$2 == "second_stage") { $$2 = "first_stage"; swapped++ } } \
	  { print } END { exit swapped != 2 }' $(CHECK_USED) > $(ROLES_BAD)/used_spares.txt
	@if CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(FINAL_DEF) CHECK_USED=$(ROLES_BAD)/used_spares.txt $(STAGE_ENV_$(LEVEL)) \
	    $(call CHECK_RUN,scripts/check_spares.tcl) > $(ROLES_BAD)/check.log 2>&1; then \
	  echo "check-spares-roles-bad: the check passed a used list with the two stages swapped"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(ROLES_BAD)/check.log
	@grep -q '^FAIL roles .*first_stage is spare_[0-9_]*flop[0-9] in the used list' $(ROLES_BAD)/check.log
	@echo "check-spares-roles-bad: the check failed the swapped stages, as it must"

# The role check must also fail on a copy of the final DEF whose second synchronizer stage takes
# its D from the net that feeds the first stage, so the sticky flop reaches it without the first.
BYPASS_BAD := $(CHECKS)/spares_bypass_bad
.PHONY: check-spares-bypass-bad
check-spares-bypass-bad: final
	@test -n "$(CHECK_CROSSINGS)" || { echo "check-spares-bypass-bad: $(LEVEL) has no crossings to compare"; exit 1; }
	@mkdir -p $(BYPASS_BAD)
	first=$$(awk '$$2 == "first_stage" { print $$1 }' $(CHECK_USED)); \
	second=$$(awk '$$2 == "second_stage" { print $$1 }' $(CHECK_USED)); \
	test -n "$$first" -a -n "$$second" || { echo "check-spares-bypass-bad: no stages in $(CHECK_USED)"; exit 1; }; \
	python3 scripts/rewire_pin.py $(FINAL_DEF) $(BYPASS_BAD)/bypass.def "$$second" D "$$first" D
	@if CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(BYPASS_BAD)/bypass.def CHECK_USED=$(CHECK_USED) $(STAGE_ENV_$(LEVEL)) \
	    $(call CHECK_RUN,scripts/check_spares.tcl) > $(BYPASS_BAD)/check.log 2>&1; then \
	  echo "check-spares-bypass-bad: the check passed a second stage wired past the first"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(BYPASS_BAD)/check.log
	@grep -q '^FAIL roles .*(second_stage) does not take D from .*(first_stage)' $(BYPASS_BAD)/check.log
	@echo "check-spares-bypass-bad: the check failed the second stage wired past the first, as it must"
