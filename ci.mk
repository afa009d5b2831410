# Continuous integration

CI_OUT := build/ci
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
# run outside CI, since its RTL differs from the base in a few gates
ci-function:
	@for level in $(CI_LEVELS); do \
	  echo "ci: function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/$$level-function || exit 1; \
	done
	$(MAKE) respin-rtl respin-rtl-bad
	@for level in $(CI_LEVELS); do \
	  echo "ci: function checks of the respin of $$level"; \
	  $(SIGNOFF) run signoff/$${level}_respin.toml --only lock,design,bench,coverage -j $(THREADS) \
	    --out $(CI_OUT)/$$level-respin-function || exit 1; \
	done

# both levels at full size through detailed routing and GDS, with the
# constraint, tap, floorplan and scan checks of each placed level and the
# spare-cell check of each final layout
ci-layout:
	$(MAKE) coil_group-layout coil_group-early coil_group-check-floorplan coil_group-check-floorplan-bad
	$(MAKE) kspace_engine-layout kspace_engine-early kspace_engine-check-floorplan kspace_engine-check-floorplan-bad
	$(MAKE) coil_group-check-spares kspace_engine-check-spares coil_group-check-spares-bad kspace_engine-check-spares-bad

# router violations and slack of each routed level, against signoff/pending
ci-routed:
	@for level in $(CI_LEVELS); do \
	  echo "ci: routed checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only routing,slack -j $(THREADS) \
	    --out $(CI_OUT)/$$level-routed || exit 1; \
	done

# equivalence of the last netlists, scan shift through every chain, and
# known control outputs after reset; each shift and unknown-value check is
# also seen to fail on a broken input
ci-checks:
	$(MAKE) equiv-coil_group equiv-kspace_engine
	$(MAKE) scan-coil_group scan-kspace_engine scan-coil_group-bad scan-kspace_engine-bad
	$(MAKE) xcheck xcheck-bad

# Every level rebuilt to GDS and signed off in full, with the project's own
# checks: floorplan targets on the placed and final layouts, spare cells,
# flat timing across both levels, equivalence, scan shift and unknown
# values. It runs outside CI and takes about two hours.
.PHONY: signoff
signoff:
	$(MAKE) coil_group-layout kspace_engine-layout coil_group-handoff kspace_engine-handoff
	$(SIGNOFF) run signoff/coil_group.toml -j $(THREADS)
	$(SIGNOFF) run signoff/kspace_engine.toml -j $(THREADS)
	$(MAKE) coil_group-check-floorplan kspace_engine-check-floorplan
	$(MAKE) coil_group-check-floorplan-final kspace_engine-check-floorplan-final
	$(MAKE) coil_group-check-spares kspace_engine-check-spares
	$(MAKE) flat-timing
	$(MAKE) equiv-coil_group equiv-kspace_engine scan-coil_group scan-kspace_engine xcheck
