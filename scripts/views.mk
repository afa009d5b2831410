# Partition views: digests, and the top timed on them against flat timing

.PHONY: view-digests check-views check-views-bad view-timing view-timing-bad

VIEW_DIGESTS := flow/coil_group/views.sha256
DIGEST_SOURCE ?=

# Write the digests of both view sets of both revisions from build/, naming the run or build
# that made them, such as make view-digests DIGEST_SOURCE="run 18, commit abc1234"
view-digests:
	@test -n "$(DIGEST_SOURCE)" || { echo "view-digests: name the run and commit as DIGEST_SOURCE"; exit 1; }
	python3 scripts/view_digests.py write build $(VIEW_DIGESTS) "$(DIGEST_SOURCE)"

# the views of this revision against their digests
check-views:
	python3 scripts/view_digests.py check build $(VIEW_DIGESTS) $(REVISION)

# The check must fail on a copy of the base's views whose slow sign-off view has one setup
# constraint 1 ps smaller, and on that file alone.
VIEWS_BAD := build/views_bad
check-views-bad:
	@rm -rf $(VIEWS_BAD)
	@for folder in views signoff_views; do \
	  mkdir -p $(VIEWS_BAD)/coil_group/$$folder; \
	  for file in build/coil_group/$$folder/coil_group.lef build/coil_group/$$folder/coil_group_*.lib; do \
	    ln -s $(abspath .)/$$file $(VIEWS_BAD)/coil_group/$$folder/; \
	  done; \
	done
	rm $(VIEWS_BAD)/coil_group/signoff_views/coil_group_SS.lib
	awk '!done && /timing_type : setup_rising/ { found = 1 } \
	  found && !done && /values\("/ { match($$0, /-?[0-9.]+/); \
	    $$0 = substr($$0, 1, RSTART - 1) sprintf("%.2f", substr($$0, RSTART, RLENGTH) - 1) substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print } END { exit !done }' build/coil_group/signoff_views/coil_group_SS.lib > $(VIEWS_BAD)/coil_group/signoff_views/coil_group_SS.lib
	@if python3 scripts/view_digests.py check $(VIEWS_BAD) $(VIEW_DIGESTS) base > $(VIEWS_BAD)/check.log 2>&1; then \
	  cat $(VIEWS_BAD)/check.log; echo "check-views-bad: the check passed a view with a changed setup time"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(VIEWS_BAD)/check.log
	@test "$$(grep -c '^FAIL ' $(VIEWS_BAD)/check.log)" = 1 -a "$$(grep -c '^PASS ' $(VIEWS_BAD)/check.log)" = 7 \
	  && grep -q '^FAIL views: $(VIEWS_BAD)/coil_group/signoff_views/coil_group_SS.lib differs' $(VIEWS_BAD)/check.log \
	  || { echo "check-views-bad: the check did not fail the changed view alone"; exit 1; }
	@echo "check-views-bad: the check failed the changed view, as it must"

# The top timed on a set of the partition's views, each partition pin and top endpoint against flat
# timing of the same mode and corner from FLAT_DIR. A view may read a slack at most VIEW_TOLERANCE
# above the flat one: that is the spread of a view's single delay table between the early and late
# slews inside the partition.
VIEW_TOLERANCE := 1.5
VIEW_CHECK_DIR ?= $(FLAT_DIR)/views
CHECKED_VIEWS ?= $(SIGNOFF_VIEWS)
view_timing = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(3) VIEW_LIBS=$(4) VIEW_HANDOFF=$(HANDOFF_ROOT) VIEW_TOP=$(FLAT_TOP) \
	VIEW_FLAT=$(FLAT_DIR)/$(1)_$(2) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	$(call PNR_RUN,$(3),scripts/view_timing.tcl) > /dev/null 2>&1

view-timing:
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; dir=$(VIEW_CHECK_DIR)/$${mode}_$$corner; \
	  mkdir -p $$dir; rm -f $$dir/summary.txt; \
	  echo "view-timing $$run: running on $(CHECKED_VIEWS)"; \
	  $(call view_timing,$${mode},$${corner},$$dir,$(CHECKED_VIEWS)) || failed=1; \
	  cat $$dir/summary.txt 2>/dev/null || { echo "FAIL view-timing $$run: no summary, see $$dir/stage.log"; failed=1; }; \
	done; \
	exit $$failed

# The check must fail on the layout's views, whose timing checks lack the partition's on-chip
# variation: the window inputs read about 15 ps above flat timing at SS.
view-timing-bad:
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	@if $(call view_timing,func,SS,$(VIEW_CHECK_DIR)/bad,$(TOP_VIEWS)); then \
	  echo "view-timing-bad: the check passed the layout's views"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(VIEW_CHECK_DIR)/bad/summary.txt
	@grep -q '^FAIL func/SS setup pin .* over 1.5 ps' $(VIEW_CHECK_DIR)/bad/summary.txt
	@echo "view-timing-bad: the check failed the layout's views, as it must"

# A top's sign-off views, which the chip reads, in a one-cell wrapper against the top's own
# netlist, port by port at each corner: make LEVEL=kspace_engine_compact engine-view-timing. Each
# corner is timed in two sessions, the netlist's and the view's; a view may read a port's slack at
# most ENGINE_TOLERANCE above the netlist's, as a partition view may against flat timing.
.PHONY: engine-view-timing engine-view-timing-bad
ENGINE_TOLERANCE := 1.5
ENGINE_CHECK_DIR = $(BUILD)/engine_view_timing
engine_view_timing = ENGINE_PHASE=$(1) ENGINE_LEVEL=$(LEVEL) ENGINE_CORNER=$(2) ENGINE_DIR=$(3) \
	ENGINE_HANDOFF=$(HANDOFF_ROOT) ENGINE_BLOCK_VIEWS=$(SIGNOFF_VIEWS) ENGINE_VIEWS=$(4) \
	ENGINE_TOLERANCE=$(ENGINE_TOLERANCE) sta -no_init -no_splash -exit scripts/engine_view_timing.tcl \
	> $(3)/$(1).log 2>&1

engine-view-timing: signoff-views
	@test -n "$(filter $(LEVEL),$(TOP_LEVELS))" || { echo "engine-view-timing: LEVEL is a top, not $(LEVEL)"; exit 1; }
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  dir=$(ENGINE_CHECK_DIR)/$$corner; mkdir -p $$dir; rm -f $$dir/summary.txt $$dir/ports.tsv; \
	  echo "engine-view-timing $(LEVEL) $$corner: running on $(BUILD)/signoff_views"; \
	  $(call engine_view_timing,netlist,$$corner,$$dir,$(BUILD)/signoff_views) || \
	    { echo "FAIL engine-view-timing $$corner: the netlist session failed, see $$dir/netlist.log"; failed=1; continue; }; \
	  $(call engine_view_timing,view,$$corner,$$dir,$(BUILD)/signoff_views) || failed=1; \
	  cat $$dir/summary.txt 2>/dev/null || { echo "FAIL engine-view-timing $$corner: no summary, see $$dir/view.log"; failed=1; }; \
	done; \
	exit $$failed

# The check must fail on the layout's views of the same top, written on the layout tool's
# extraction and the partition's layout views, without the top's on-chip variation in their checks.
engine-view-timing-bad: signoff-views views
	@test -n "$(filter $(LEVEL),$(TOP_LEVELS))" || { echo "engine-view-timing-bad: LEVEL is a top, not $(LEVEL)"; exit 1; }
	@dir=$(ENGINE_CHECK_DIR)/bad; mkdir -p $$dir; rm -f $$dir/summary.txt $$dir/ports.tsv; \
	$(call engine_view_timing,netlist,SS,$$dir,$(BUILD)/views) || { echo "engine-view-timing-bad: the netlist session failed, see $$dir/netlist.log"; exit 1; }; \
	if $(call engine_view_timing,view,SS,$$dir,$(BUILD)/views); then \
	  echo "engine-view-timing-bad: the check passed the layout's views"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL) ' $$dir/summary.txt; \
	grep -q '^FAIL SS setup ports .* [1-9][0-9]* over 1.5 ps' $$dir/summary.txt || \
	  { echo "engine-view-timing-bad: the check did not fail the layout's views on setup"; exit 1; }; \
	echo "engine-view-timing-bad: the check failed the layout's views, as it must"
