# Mutant survivor proofs

PROOFS ?= build/mutant_proofs
PROVE = python3 tests/proofs/prove.py

# units and their sources
PROOF_SEQUENCER := --unit sequencer --wrapper tests/proofs/sequencer.sv \
	--files rtl/lib/kspace_pkg.sv rtl/lib/clock_gate.sv rtl/top/sequencer.sv
PROOF_ROUND := --unit round_unit --wrapper tests/proofs/round-unit.sv \
	--files rtl/lib/kspace_pkg.sv rtl/lib/clock_gate.sv rtl/group/round_saturate.sv rtl/top/egress_assembly.sv \
	tests/proofs/round_unit.sv
PROOF_GROUP := --unit coil_group --wrapper tests/proofs/coil-group.sv --boxes tests/proofs/memory_boxes.v \
	--start u_control.reset_n_delayed=0 u_control.reset=1 \
	--files rtl/lib/kspace_pkg.sv rtl/lib/clock_gate.sv rtl/group/booth_encoder.sv rtl/group/booth_rows.sv \
	rtl/group/carry_save_adder.sv rtl/group/partial_product_tree.sv rtl/group/mac_lane.sv \
	rtl/group/group_control.sv rtl/group/round_saturate.sv rtl/group/weight_memory.sv \
	rtl/group/weight_path.sv rtl/group/window_register.sv rtl/group/coil_group.sv

# sums into the drain registers, none of which a partition mutant below reaches
PROOF_SUMS = $(foreach lane,$(1),'g_lane[$(lane)].u_lane.total_i' 'g_lane[$(lane)].u_lane.total_q')
PROOF_PRODUCTS = $(foreach part,sum_i carry_i sum_q carry_q,'g_lane[$(1)].u_lane.stage3_$(part)')

# each proof: its unit and the nets that it cuts
PROOF_sequencer-position-constant := $(PROOF_SEQUENCER)
PROOF_round-output-gate-open := $(PROOF_ROUND)
PROOF_round-select-gate-reset-inverted := $(PROOF_ROUND)
PROOF_slot-last-reset-lost := $(PROOF_GROUP) --cut $(call PROOF_SUMS,0 1 2 3 4 5)
PROOF_drain-gate-inverted-clock := $(subst coil-group.sv,coil-group-two-phase.sv,$(PROOF_GROUP)) --two-phase \
	--cut $(call PROOF_SUMS,0 1 2 3 4 5)
# The accumulator of lane 3 differs from reset until the first slot of a
# target coil clears it, which the wrapper states as lemmas for k-induction.
PROOF_accumulate-gate-shut-in-reset := $(subst coil-group.sv,coil-group-lemmas.sv,$(PROOF_GROUP)) --induction 8 \
	--cut $(call PROOF_SUMS,0 1 2 4 5) $(call PROOF_PRODUCTS,3)
# The bank select's reset value reaches every lane's multiplier pipeline in
# reset. Each multiplier stage is cut to a value that follows its registers,
# and the wrapper's lemmas follow the clean banks down the pipeline.
proof_comma := ,
proof_empty :=
proof_space := $(proof_empty) $(proof_empty)
proof_list = $(subst $(proof_space),$(proof_comma),$(strip $(1)))
PROOF_STAGE1 = $(foreach part,one_i two_i negative_i one_q two_q negative_q sample_i sample_q,g_lane[$(1)].u_lane.stage1_$(part))
PROOF_LANE_FUNCTIONS = \
	$(foreach net,reduced_i reduced_q,'g_lane[$(1)].u_lane.$(net)=$(call proof_list,$(call PROOF_STAGE1,$(1)))') \
	$(foreach part,i q,'g_lane[$(1)].u_lane.product_sum_$(part)=g_lane[$(1)].u_lane.stage2_$(part)' \
	  'g_lane[$(1)].u_lane.product_carry_$(part)=g_lane[$(1)].u_lane.stage2_$(part)') \
	$(foreach part,i q,'g_lane[$(1)].u_lane.total_$(part)=$(call proof_list,$(foreach source,accumulator_$(part) \
	  stage3_sum_$(part) stage3_carry_$(part),g_lane[$(1)].u_lane.$(source)))')
PROOF_bank-select-reset-value := $(subst coil-group.sv,coil-group-flush.sv,$(PROOF_GROUP)) --induction 3 \
	--function $(foreach lane,0 1 2 3 4 5,$(call PROOF_LANE_FUNCTIONS,$(lane)))

MUTANT_PROOFS := sequencer-position-constant round-output-gate-open round-select-gate-reset-inverted \
	slot-last-reset-lost drain-gate-inverted-clock accumulate-gate-shut-in-reset

# Proofs that end undecided: the coil memory write needs a relation between
# the watched address and the ingress beat counter, which the engine does not
# find, and the bank select's induction step runs past an hour in the solver.
PROOF_TOP := --unit kspace_engine --boxes tests/proofs/memory_boxes.v tests/proofs/top_boxes.v \
	--start u_reset_sync.u_sync.first=0 u_reset_sync.u_sync.q=0 u_reset_sync.reset=1 group_rst_n=0 \
	--files rtl/lib/kspace_pkg.sv rtl/lib/clock_gate.sv rtl/lib/reset_sync.sv rtl/lib/synchronizer.sv \
	rtl/top/coil_memory.sv rtl/top/egress_assembly.sv rtl/top/egress_fifo.sv rtl/top/ingress_skid.sv \
	rtl/top/merge_egress.sv rtl/top/reflection_unit.sv rtl/top/sequencer.sv rtl/top/stream_ingress.sv \
	rtl/top/kspace_engine.sv
PROOF_coil-write-held := $(PROOF_TOP) --wrapper tests/proofs/coil-write.sv --loose 'g_coil[2].u_coil_memory.u_ram'
MUTANT_PROOFS_OPEN := coil-write-held bank-select-reset-value

.PHONY: mutant-proofs-open
mutant-proofs-open:
	@failed=0; \
	for proof in $(MUTANT_PROOFS_OPEN); do \
	  $(MAKE) --no-print-directory mutant-proof-$$proof || failed=1; \
	done; \
	exit $$failed

# killed mutants, one in each unit and clock model, on which the proof must fail
PROOF_coil-reset-value := $(PROOF_SEQUENCER)
PROOF_round-valid-stuck := $(PROOF_ROUND)
PROOF_round-up-bit-stuck := $(PROOF_slot-last-reset-lost)
PROOF_select-reset-inverted := $(PROOF_drain-gate-inverted-clock)
PROOF_select-reset-inverted-induction := $(PROOF_accumulate-gate-shut-in-reset) --induction 14
PATCH_select-reset-inverted-induction := select-reset-inverted

MUTANT_PROOFS_BAD := coil-reset-value round-valid-stuck round-up-bit-stuck select-reset-inverted \
	select-reset-inverted-induction

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory mutant-proof-$$proof || failed=1; \
	done; \
	grep -h '' $(addprefix $(PROOFS)/,$(addsuffix /verdict.txt,$(MUTANT_PROOFS))) 2>/dev/null; \
	exit $$failed

mutant-proof-%:
	@mkdir -p $(PROOFS)/$*
	$(PROVE) $* --patch tests/mutants/$(or $(PATCH_$*),$*).patch $(PROOF_$*) --out $(PROOFS)/$*

# Each killed mutant must end in a counterexample, not in a proof, a time-out
# or a broken build.
mutant-proofs-bad:
	@mkdir -p $(PROOFS)
	@failed=0; \
	for proof in $(MUTANT_PROOFS_BAD); do \
	  if $(MAKE) --no-print-directory mutant-proof-$$proof > $(PROOFS)/$$proof.log 2>&1; then \
	    echo "mutant-proofs-bad: $$proof was proved equivalent, but the testbench kills it"; failed=1; \
	  elif grep -q '^FAIL proof .*\(asserted in frame\|failed assertion\)' $(PROOFS)/$$proof.log; then \
	    grep '^FAIL proof' $(PROOFS)/$$proof.log; \
	  else \
	    echo "mutant-proofs-bad: $$proof ended without a counterexample, see $(PROOFS)/$$proof.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "mutant-proofs-bad: every killed mutant failed its proof, as it must"
