# Digests of the released base

.PHONY: base-digests check-base check-base-bad

BASE_DIGESTS := flow/eco/base.sha256
DIGEST_BUILD ?= build
DIGEST_RUN ?=
DIGEST_COMMIT ?=

# Write the digests of both levels from a build, naming the run and commit that made it, such as
# make base-digests DIGEST_BUILD=../release/build DIGEST_RUN=14 DIGEST_COMMIT=3a9c2cd
base-digests:
	@test -n "$(DIGEST_RUN)" -a -n "$(DIGEST_COMMIT)" \
	  || { echo "base-digests: give the run and commit of the build as DIGEST_RUN and DIGEST_COMMIT"; exit 1; }
	python3 scripts/base_digests.py write $(DIGEST_BUILD) $(BASE_DIGESTS) $(DIGEST_RUN) $(DIGEST_COMMIT)

# the base of a level in build/ against the digests
check-base:
	python3 scripts/base_digests.py check build $(BASE_DIGESTS) $(LEVEL)

# The check must fail on a copy of the partition's base whose final DEF has one cell moved by a
# site, and on that file alone.
BASE_BAD := build/base_bad
check-base-bad:
	@rm -rf $(BASE_BAD)
	@mkdir -p $(BASE_BAD)/coil_group/final $(BASE_BAD)/coil_group/gds $(BASE_BAD)/coil_group/views
	@for file in final/final.v gds/coil_group.gds views/coil_group.lef; do \
	  ln -s $(abspath build/coil_group)/$$file $(BASE_BAD)/coil_group/$$file; \
	done
	python3 scripts/move_cell.py build/coil_group/final/final.def $(BASE_BAD)/coil_group/final/final.def
	@if python3 scripts/base_digests.py check $(BASE_BAD) $(BASE_DIGESTS) coil_group > $(BASE_BAD)/check.log 2>&1; then \
	  cat $(BASE_BAD)/check.log; echo "check-base-bad: the check passed a base with a moved cell"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(BASE_BAD)/check.log
	@test "$$(grep -c '^FAIL ' $(BASE_BAD)/check.log)" = 1 -a "$$(grep -c '^PASS ' $(BASE_BAD)/check.log)" = 3 \
	  && grep -q '^FAIL base: $(BASE_BAD)/coil_group/final/final.def differs' $(BASE_BAD)/check.log \
	  || { echo "check-base-bad: the check did not fail the moved DEF alone"; exit 1; }
	@echo "check-base-bad: the check failed the base with a moved cell, as it must"
