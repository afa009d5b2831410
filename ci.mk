# Continuous integration

CI_OUT := build/ci

# The compact top shares the top's RTL, testbench and design description, so
# its function checks are the top's.
CI_LEVELS := coil_group kspace_engine

.PHONY: ci ci-model ci-lock ci-function ci-layout ci-routed ci-checks

ci: ci-model ci-lock ci-function ci-layout ci-routed ci-checks
	@echo "ci: every step passed"

# reference model against the formula
ci-model:
	python3 model/test_model.py

# locked limits
ci-lock:
	$(SIGNOFF) lock

# testbench, coverage and mutants on the RTL, at each level, and the
# testbench and coverage of the respin's patched RTL; the respin's mutants
# run outside CI, since its RTL differs from the base in a few gates. The
# port checker's rule on s_axis_tready is seen to fire on changed RTL.
ci-function:
	@for level in $(CI_LEVELS); do \
	  echo "ci: function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/$$level-function || exit 1; \
	done
	$(MAKE) respin-rtl respin-rtl-bad ready-invariant-bad
	@for level in $(CI_LEVELS); do \
	  echo "ci: function checks of the respin of $$level"; \
	  $(SIGNOFF) run signoff/$${level}_respin.toml --only lock,design,bench,coverage -j $(THREADS) \
	    --out $(CI_OUT)/$$level-respin-function || exit 1; \
	done

# every level at full size through detailed routing and GDS, with the
# constraint, tap, floorplan and scan checks of each placed level, the fixed
# outline's bad input, the spare-cell check of each final layout, the
# channels of each top, each top's sign-off views for the chip against its
# netlist in both revisions, the partitions inside each top's GDS in both
# revisions, and the respin with its XOR against a base that must be the
# released one; in the respin each top's spare check also compares the used
# flops' roles and wiring with the crossings of its configuration. The digest
# checks see their bad inputs here; the respin itself is held to the
# signed-off one by make signoff, since every build cuts it again.
ci-layout:
	$(MAKE) coil_group-layout coil_group-signoff-views coil_group-early coil_group-check-floorplan coil_group-check-floorplan-bad
	$(MAKE) check-views check-views-bad
	$(MAKE) coil_group-floorplan-bad coil_group-check-spares coil_group-check-spares-bad
	@for top in $(TOP_LEVELS); do \
	  $(MAKE) LEVEL=$$top layout early check-floorplan check-floorplan-bad floorplan-bad \
	    check-spares check-spares-bad check-spares-gated-bad || exit 1; \
	  $(MAKE) channels channels-bad CHANNELS_LEVEL=$$top || exit 1; \
	  $(MAKE) LEVEL=$$top handoff-read handoff-read-bad || exit 1; \
	  $(MAKE) LEVEL=$$top engine-view-timing engine-view-timing-bad || exit 1; \
	done
	$(MAKE) coil_group-handoff-read
	$(partition_checks)
	$(MAKE) coil_group-layout coil_group-signoff-views REVISION=respin
	@for top in $(TOP_LEVELS); do \
	  $(MAKE) LEVEL=$$top layout check-spares check-spares-roles-bad check-spares-bypass-bad REVISION=respin || exit 1; \
	  $(MAKE) LEVEL=$$top engine-view-timing REVISION=respin || exit 1; \
	done
	$(MAKE) coil_group-check-spares REVISION=respin
	$(call partition_checks,REVISION=respin)
	$(MAKE) xor xor-bad check-base-bad check-respin-bad

# Each top's partitions against their own GDS, with the comparison's bad input
# and the GDS stage's rerun on a changed partition GDS in the base.
partition_checks = @for top in $(TOP_LEVELS); do \
	  $(MAKE) LEVEL=$$top partition-gds $(if $(1),$(1),partition-gds-bad gds-input-bad) || exit 1; \
	done

# The floorplan must stop on a copy of the level's settings whose fixed die is
# 10% narrower. The copy runs the stage's own scripts from a scratch tree that
# links everything but the settings.
OUTLINE_BAD = $(BUILD)/check/outline_cut
.PHONY: floorplan-bad
floorplan-bad: synth
	@rm -rf $(OUTLINE_BAD)
	@mkdir -p $(OUTLINE_BAD)/tree/flow/$(LEVEL) $(OUTLINE_BAD)/stage
	@for path in constraints tools flow/common $(filter-out flow/$(LEVEL),flow/$(DESIGN)) \
	    $(filter-out $(CONFIG),$(wildcard flow/$(LEVEL)/*)); do \
	  ln -s $(abspath .)/$$path $(OUTLINE_BAD)/tree/$$path; \
	done
	awk '$$1 == "set" && $$2 == "die_width" { $$3 = sprintf("%.3f", $$3 * 0.9); cut++ } { print } \
	  END { exit cut != 1 }' $(CONFIG) > $(OUTLINE_BAD)/tree/$(CONFIG)
	@grep '^set die_' $(OUTLINE_BAD)/tree/$(CONFIG)
	@if cd $(OUTLINE_BAD)/tree && LEVEL=$(LEVEL) STAGE=floorplan STAGE_DIR=$(abspath $(OUTLINE_BAD))/stage \
	    STAGE_IN=$(abspath $(BUILD)/synth/synth.v) BLOCK_VIEWS=$(abspath $(TOP_VIEWS)) \
	    $(call PNR_RUN,$(abspath $(OUTLINE_BAD))/stage,flow/$(LEVEL)/floorplan.tcl) > $(abspath $(OUTLINE_BAD))/floorplan.log 2>&1; then \
	  echo "floorplan-bad: the floorplan took a die 10% narrower"; exit 1; \
	fi
	@grep '^floorplan: .*\(derived\|fixed\)' $(OUTLINE_BAD)/floorplan.log
	@grep 'no longer fit' $(OUTLINE_BAD)/floorplan.log \
	  || { tail -5 $(OUTLINE_BAD)/floorplan.log; echo "floorplan-bad: the floorplan failed, but not on the outline"; exit 1; }
	@echo "floorplan-bad: the floorplan stopped on the die 10% narrower, as it must"

# router violations and slack of each routed level and its respin, against
# signoff/pending, and the respin's frozen layers and cells
ci-routed:
	@for level in $(LEVELS); do \
	  echo "ci: routed checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only routing,slack -j $(THREADS) \
	    --out $(CI_OUT)/$$level-routed || exit 1; \
	  echo "ci: routed checks of the respin of $$level"; \
	  $(SIGNOFF) run signoff/$${level}_respin.toml --only routing,slack,frozen -j $(THREADS) \
	    --out $(CI_OUT)/$$level-respin-routed || exit 1; \
	done

# equivalence of the last netlists, scan shift through every chain, and
# known control outputs after reset; each shift and unknown-value check is
# also seen to fail on a broken input
ci-checks:
	$(MAKE) $(addprefix equiv-,$(LEVELS))
	$(MAKE) $(addprefix scan-,$(LEVELS)) scan-coil_group-bad scan-kspace_engine-bad
	$(MAKE) xcheck xcheck-bad
	$(MAKE) $(addprefix equiv-,$(LEVELS)) $(addprefix scan-,$(LEVELS)) xcheck REVISION=respin

# Both revisions rebuilt to GDS and signed off in full at every level, the
# base and then the respin made from it, with the XOR of each respin level
# against its base, the respin held to the release's digests, and the
# project's own checks of each revision: floorplan
# targets on the placed and final layouts, spare cells, the partitions inside
# each top's GDS, each top's views for the chip against its netlist, flat timing across
# both levels, equivalence, scan shift, unknown values and the hand-off
# SDC, whose read-back slack must match each run's. SIGNOFF_ARGS = --release holds each run to the release bars. Each
# top's run follows its partition's. It runs outside CI and takes about two
# hours, or about half that as make -j2 signoff SIGNOFF_JOBS=7.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
SIGNOFF_TOPS := $(addprefix signoff-,$(TOP_LEVELS))
SIGNOFF_TOPS_RESPIN := $(addsuffix _respin,$(SIGNOFF_TOPS))
.PHONY: signoff signoff-layout signoff-respin-layout signoff-checks signoff-respin-checks
.PHONY: signoff-coil_group signoff-coil_group_respin $(SIGNOFF_TOPS) $(SIGNOFF_TOPS_RESPIN)
signoff: $(SIGNOFF_TOPS) $(SIGNOFF_TOPS_RESPIN) signoff-checks signoff-respin-checks signoff-flat
	$(MAKE) -j1 xor check-respin
	$(MAKE) -j1 handoff-compare handoff-compare-bad
	$(MAKE) -j1 handoff-compare handoff-compare-bad REVISION=respin
	$(MAKE) -j1 worst-paths
	@echo "signoff: both revisions of every level signed off and checked"

# worst setup and hold path of each level, mode and corner, for the run record
.PHONY: worst-paths
worst-paths:
	@rm -f build/signoff/worst_paths.txt
	@for level in $(LEVELS) $(addsuffix _respin,$(LEVELS)); do \
	  python3 scripts/worst_paths.py build/signoff/$$level --level $$level >> build/signoff/worst_paths.txt || failed=1; \
	done; cat build/signoff/worst_paths.txt; exit $${failed:-0}

# one stage chain at a time: two goals of a level share its stages
signoff-layout:
	$(MAKE) -j1 coil_group-layout coil_group-handoff coil_group-signoff-views
	@for top in $(TOP_LEVELS); do $(MAKE) -j1 LEVEL=$$top layout handoff || exit 1; done

signoff-respin-layout: signoff-layout
	$(MAKE) -j1 coil_group-layout coil_group-handoff coil_group-signoff-views REVISION=respin
	@for top in $(TOP_LEVELS); do $(MAKE) -j1 LEVEL=$$top layout handoff REVISION=respin || exit 1; done

signoff-coil_group: signoff-layout
	$(call signoff_run,coil_group)

$(SIGNOFF_TOPS): signoff-%: signoff-coil_group
	$(MAKE) -j1 check-views
	$(call signoff_run,$*)

signoff-coil_group_respin: signoff-respin-layout
	$(call signoff_run,coil_group_respin)

$(SIGNOFF_TOPS_RESPIN): signoff-%: signoff-coil_group_respin signoff-coil_group
	$(MAKE) -j1 check-views REVISION=respin
	$(call signoff_run,$*)

# The own checks of each level; flat timing compares with the sign-off runs of
# the same layouts, so it follows them.
signoff-checks: signoff-layout
	$(MAKE) -j1 $(addsuffix -check-floorplan,$(LEVELS)) $(addsuffix -check-floorplan-final,$(LEVELS))
	$(MAKE) -j1 $(addsuffix -check-spares,$(LEVELS)) $(addsuffix -handoff-read,$(LEVELS))
	@for top in $(TOP_LEVELS); do $(MAKE) -j1 LEVEL=$$top partition-gds engine-view-timing || exit 1; done
	$(MAKE) -j1 $(addprefix equiv-,$(LEVELS)) $(addprefix scan-,$(LEVELS)) xcheck

signoff-respin-checks: signoff-respin-layout signoff-checks
	$(MAKE) -j1 $(addsuffix -check-floorplan-final,$(LEVELS)) $(addsuffix -check-spares,$(LEVELS)) REVISION=respin
	$(MAKE) -j1 $(addsuffix -handoff-read,$(LEVELS)) REVISION=respin
	@for top in $(TOP_LEVELS); do $(MAKE) -j1 LEVEL=$$top partition-gds engine-view-timing REVISION=respin || exit 1; done
	$(MAKE) -j1 $(addprefix equiv-,$(LEVELS)) $(addprefix scan-,$(LEVELS)) xcheck REVISION=respin

# Flat timing compares with the tops' and the partition's sign-off reports, so it follows the
# sign-off runs of its revision; each top is then timed on sign-off's views against it.
.PHONY: signoff-flat
signoff-flat: $(SIGNOFF_TOPS) $(SIGNOFF_TOPS_RESPIN) signoff-checks signoff-respin-checks
	$(MAKE) -j1 signoff-flat-checks

# the view check's bad input reads the flat timing of the top that it runs after
.PHONY: signoff-flat-checks
signoff-flat-checks:
	@for top in $(TOP_LEVELS); do \
	  $(MAKE) -j1 flat-timing view-timing FLAT_TOP=$$top || exit 1; \
	  $(MAKE) -j1 flat-timing view-timing FLAT_TOP=$$top REVISION=respin FLAT_DIR=build/respin/$$top/flat_timing || exit 1; \
	done
	$(MAKE) -j1 flat-timing flat-timing-bad view-timing-bad
