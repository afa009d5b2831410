# Respin layout

# The respin's levels build in build/respin/LEVEL from the base's final database: the change's
# script, then the final database, and from it the GDS, views, hand-off files and picture, as in
# the base. Synthesis of the patched RTL gives the netlist that the respin is proved against.
BUILD := build/respin/$(LEVEL)
RTL_coil_group := $(patsubst rtl/%,build/respin/rtl/%,$(RTL_coil_group))
RTL_kspace_engine := $(patsubst rtl/%,build/respin/rtl/%,$(RTL_kspace_engine))
export RTL_ROOT := build/respin/rtl
STAGES_respin := eco final

# The change is cut from the released base alone: the stage stops when the base's final layout,
# GDS, abstract or netlist differs from the digests in flow/eco/base.sha256.
eco: check-base

# one change for each level
ECO_SCRIPT_coil_group := flow/eco/round_half_even.tcl
ECO_SCRIPT_kspace_engine := flow/eco/lanes_starved.tcl
script = $(if $(filter eco,$(1)),$(ECO_SCRIPT_$(LEVEL)),$(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/common/$(1).tcl))
input = $(if $(filter eco,$(1)),build/$(LEVEL)/final/final.odb,$(call result,$(call before,$(1))))

# the respin's partition under the respin's top
TOP_VIEWS := build/respin/coil_group/views
PARTITION_GDS := build/respin/coil_group/gds/coil_group.gds

# hand-off files, checks and the spare cells that the change used
HANDOFF_ROOT := build/respin
CHECKS_FLOW := build/respin
CHECKS := build/respin/checks
CHECK_USED := build/respin/$(LEVEL)/eco/used_spares.txt
SCAN_REPORT = build/respin/$(1)/eco/chains.txt

# The change stage also reads the shared change procedures, its closing script and the base's
# chains. The Makefile sets COMMON_SCRIPTS and a level's make file sets its stage inputs after
# this file is read, so the stage adds them as its own.
eco: COMMON_SCRIPTS += flow/eco/spares.tcl flow/eco/finish.tcl
eco: STAGE_INPUTS_$(LEVEL) += build/$(LEVEL)/clock/chains.txt

# the patched RTL before synthesis and the four-state run
synth xcheck: respin-rtl
