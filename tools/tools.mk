# Tool commands

# threads of each run; layout results follow the count, so it is part of each stage's settings
THREADS ?= 8

# synthesis
SYNTH ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_RUN = SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl $(2) $(1) $(THREADS)
SYNTH_VERSION = $(shell $(SYNTH) --version)

# placement and routing: OpenROAD commands and Tcl
PNR ?= laypnr
LAYOUT_HOOKS := tools/layout.tcl
PNR_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(1)/stage.log $(2)
PNR_VERSION = $(shell $(PNR) --version)
CHECK_RUN = $(PNR) -exit -no_init -no_splash $(1)

# pictures, from a DEF: the router's own database reads in no other program
VIEWER ?= openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads $(THREADS) $(1)

# GDS merge: layout name, DEF, GDS, LEF files, cell GDS files, names of cells without layout
GDS_TOOL ?= klayout
GDS_RUN = $(GDS_TOOL) -zz -rd top=$(1) -rd layout_def=$(2) -rd out=$(3) \
	-rd tech=$(GDS_TECH) -rd "lefs=$(4)" -rd "cells=$(5)" \
	-rd "allow_empty=$(6)" -r flow/common/gds.py

# simulation
SIM ?= poppy
SIM_RUN = $(SIM) sim --top $(1) --seed $(2) -f $(3)

# equivalence
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config $(1)

# sign-off
SIGNOFF ?= signoff
