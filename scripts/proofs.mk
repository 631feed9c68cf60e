# sequential proofs that surviving mutants of the base cannot be seen at the ports of a scope
# (make mutant-proofs, make mutant-proofs-selftest; included by the Makefile)

PROOF_DIR ?= $(BUILD)/proofs
PROOF_SECONDS ?= 2400
# sign-off's mutants.csv of the base, to hold each edit to the mutant that the report names
MUTANT_REPORT ?=

# mutant:scope, where a scope is a unit of the RTL or a module of tests/proofs; the assertions
# of a check module (tests/proofs/*_check.sv) that a scope instantiates are its assumptions
MUTANT_PROOFS ?= 30:dep_relink_scope 101:dep_relink_scope 93:dep_hist_in_masked_scope 14:dep_relink_ordered_scope
# mutants that the testbench catches, which the proof must find apart in each scope that the
# proofs use (92 stops every frame start in the input stage, 105 raises the relink's wait event,
# 100 swaps rows inside and past a frame's end in sweep 1, which needs a frame start)
MUTANT_PROOF_SELFTEST ?= 92:dep_hist_in_masked_scope 92:dep_core_scope 105:dep_relink_scope \
  105:dep_relink_ordered_scope 100:dep_relink_ordered_scope 100:dep_relink_claimed_scope

$(PROOF_DIR)/original/rtl: $(wildcard rtl/*.sv)
	rm -rf $@
	mkdir -p $(@D)
	cp -r rtl $(@D)/

# PROVED, DIFFERENCE or UNDECIDED for one mutant, with the exit status of the proof in code
define mutant_proof_run
number=$${item%%:*}; scope=$${item#*:}; work=$(PROOF_DIR)/base_$$number; \
python3 scripts/mutant_patch.py base $$number . $$work $(if $(MUTANT_REPORT),--report $(MUTANT_REPORT)) > /dev/null || exit 1; \
scope_file=; checks=; \
if [ -f tests/proofs/$$scope.sv ]; then \
  scope_file="--scope-file tests/proofs/$$scope.sv"; \
  for check in tests/proofs/*_check.sv; do \
    name=$$(basename $$check .sv); \
    if grep -q "^ *$$name " tests/proofs/$$scope.sv; then checks="$$checks --check-module $$name --check-file $$check"; fi; \
  done; \
fi; \
result=$$(python3 scripts/mutant_proof.py --scope $$scope $$scope_file $$checks --original $(PROOF_DIR)/original \
  --mutant $$work --work $$work/$$scope --seconds $(PROOF_SECONDS)) && code=0 || code=$$?; \
echo "$$result" | sed "s/^/mutant $$number: /"
endef

# Mutant 93 changes the input stage's frame-start bit outside frame-start cycles, so its proof
# shows the bit only in those cycles. This one shows that the relink reads it only then: the
# relink with the bit forced to 0 in every other cycle is equal to the relink as it is.
.PHONY: start-bit-proof
start-bit-proof: $(PROOF_DIR)/original/rtl
	@result=$$(python3 scripts/mutant_proof.py --scope dep_relink_scope --scope-file tests/proofs/dep_relink_scope.sv \
	  --gate-scope dep_relink_masked_scope --gate-scope-file tests/proofs/dep_relink_masked_scope.sv \
	  --original $(PROOF_DIR)/original --mutant $(PROOF_DIR)/original --work $(PROOF_DIR)/start_bit \
	  --seconds $(PROOF_SECONDS)) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/frame-start bit read only with frame_start: /"; exit $$code

# The input stage sends frame bounds only in the order that dep_frame_order_check states, proved
# here on the input stage alone. The proof of mutant 14 at the relink takes that check as its
# assumption, in dep_relink_ordered_scope.
FRAME_ORDER_PROOF = python3 scripts/mutant_proof.py --property --scope dep_hist_in_order_scope \
  --scope-file tests/proofs/dep_hist_in_order_scope.sv \
  --check-module dep_frame_order_check --check-file tests/proofs/dep_frame_order_check.sv \
  --original $(PROOF_DIR)/original --seconds $(PROOF_SECONDS)

.PHONY: frame-order-proof frame-order-selftest
frame-order-proof: $(PROOF_DIR)/original/rtl
	@result=$$($(FRAME_ORDER_PROOF) --work $(PROOF_DIR)/frame_order) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/frame order at the input stage: /"; exit $$code

# probe 1 keeps the frame bit at an early frame start, which breaks the order
frame-order-selftest: $(PROOF_DIR)/original/rtl
	@python3 scripts/mutant_patch.py probe 1 . $(PROOF_DIR)/probe_1 > /dev/null
	@result=$$($(FRAME_ORDER_PROOF) --mutant $(PROOF_DIR)/probe_1 --work $(PROOF_DIR)/probe_1/frame_order \
	  --trace hist_valid,hist_sof,settings_loaded,stream_ready,frame_done,frame_done_bit) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/probe 1: /"; \
	if [ $$code -eq 1 ]; then echo "ok   the frame order check is found false on probe 1"; \
	else echo "MISS the frame order check was not found false on probe 1"; exit 1; fi

# The relink as it is against mutant 14, with the frame order and with slots claimed only by
# frames in flight both taken as assumptions. Nothing proves the second at the store, so this
# result narrows what is open for mutant 14 and proves nothing on its own.
.PHONY: claim-conditional-proof
claim-conditional-proof: $(PROOF_DIR)/original/rtl
	@python3 scripts/mutant_patch.py base 14 . $(PROOF_DIR)/base_14 > /dev/null
	@python3 scripts/mutant_proof.py --scope dep_relink_claimed_scope --scope-file tests/proofs/dep_relink_claimed_scope.sv \
	  --check-module dep_frame_order_check --check-file tests/proofs/dep_frame_order_check.sv \
	  --check-module dep_slot_claim_check --check-file tests/proofs/dep_slot_claim_check.sv \
	  --original $(PROOF_DIR)/original --mutant $(PROOF_DIR)/base_14 --work $(PROOF_DIR)/base_14/dep_relink_claimed_scope \
	  --seconds $(PROOF_SECONDS) | sed "s/^/mutant 14, conditional on slot claims: /"

# The relink's frame table and step machine under the frame order, the claim check and the frame
# end check (dep_relink_table_invariant), proved by induction over 14 cycles. A frame is retired
# only while it is active and has ended, and only the oldest frame's last word leaves the queue.
SETTLED_CHECKS = --check-module dep_frame_order_check --check-file tests/proofs/dep_frame_order_check.sv \
  --check-module dep_slot_claim_check --check-file tests/proofs/dep_slot_claim_check.sv \
  --check-module dep_frame_end_check --check-file tests/proofs/dep_frame_end_check.sv
RELINK_TABLE_PROOF = python3 scripts/mutant_proof.py --property --scope dep_relink_settled_scope \
  --scope-file tests/proofs/dep_relink_settled_scope.sv $(SETTLED_CHECKS) \
  --invariant-module dep_relink_table_invariant --invariant-file tests/proofs/dep_relink_table_invariant.sv \
  --engine induction --depth 14 --original $(PROOF_DIR)/original --seconds $(PROOF_SECONDS)

.PHONY: relink-table-proof relink-table-selftest
relink-table-proof: $(PROOF_DIR)/original/rtl
	@result=$$($(RELINK_TABLE_PROOF) --work $(PROOF_DIR)/relink_table) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/relink frame table: /"; exit $$code

# mutant 14 keeps a frame active that the table says is done, so the invariant is false on it
relink-table-selftest: $(PROOF_DIR)/original/rtl
	@python3 scripts/mutant_patch.py base 14 . $(PROOF_DIR)/base_14 > /dev/null
	@result=$$($(RELINK_TABLE_PROOF) --mutant $(PROOF_DIR)/base_14 --work $(PROOF_DIR)/base_14/relink_table) \
	  && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/mutant 14: /"; \
	if [ $$code -eq 1 ]; then echo "ok   the relink frame table invariant is found false on mutant 14"; \
	else echo "MISS the relink frame table invariant was not found false on mutant 14"; exit 1; fi

# The relink against mutant 14 under the three checks, with the copies' registers equal but for
# the frame-active mask and dep_mutant14_invariant on the spare frame 0, proved by 1-step
# induction with the frame table invariant of the original assumed. The claim check and the
# frame end check are not proved at the store and lanes, so the mutant stays unproved.
MUTANT14_INVARIANT_PROOF = python3 scripts/mutant_proof.py --scope dep_relink_settled_scope \
  --scope-file tests/proofs/dep_relink_settled_scope.sv $(SETTLED_CHECKS) \
  --equal-registers u_relink.frame_active \
  --invariant-module dep_mutant14_invariant --invariant-file tests/proofs/dep_mutant14_invariant.sv \
  --lemma-module dep_relink_table_invariant --lemma-file tests/proofs/dep_relink_table_invariant.sv \
  --engine induction --original $(PROOF_DIR)/original --seconds $(PROOF_SECONDS)

.PHONY: mutant14-invariant-proof mutant14-invariant-selftest
mutant14-invariant-proof: $(PROOF_DIR)/original/rtl
	@python3 scripts/mutant_patch.py base 14 . $(PROOF_DIR)/base_14 > /dev/null
	@result=$$($(MUTANT14_INVARIANT_PROOF) --mutant $(PROOF_DIR)/base_14 --work $(PROOF_DIR)/base_14/invariant) \
	  && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/mutant 14, conditional on the claim and frame end checks: /"; exit $$code

# mutant 100 swaps rows in sweep 1, so the strengthened miter fails from reset within 10 cycles
mutant14-invariant-selftest: $(PROOF_DIR)/original/rtl
	@python3 scripts/mutant_patch.py base 100 . $(PROOF_DIR)/base_100 > /dev/null
	@result=$$($(MUTANT14_INVARIANT_PROOF) --depth 10 --mutant $(PROOF_DIR)/base_100 \
	  --work $(PROOF_DIR)/base_100/invariant) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/mutant 100: /"; \
	if [ $$code -eq 1 ]; then echo "ok   the strengthened miter fails on mutant 100"; \
	else echo "MISS the strengthened miter did not fail on mutant 100"; exit 1; fi

# The claim check and the frame end check at every unit of the core clock, from reset. The crossings
# and the output stage's ret_ready are free, and the SRAM read data is free.
CLAIM_PROOF = python3 scripts/mutant_proof.py --property --scope dep_core_claim_scope \
  --scope-file tests/proofs/dep_core_claim_scope.sv \
  --check-module dep_slot_claim_check --check-file tests/proofs/dep_slot_claim_check.sv \
  --check-module dep_frame_end_check --check-file tests/proofs/dep_frame_end_check.sv \
  --original $(PROOF_DIR)/original --seconds $(PROOF_SECONDS)

.PHONY: claim-proof claim-selftest
claim-proof: $(PROOF_DIR)/original/rtl
	@result=$$($(CLAIM_PROOF) --work $(PROOF_DIR)/core_claim) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/claims and frame ends at the core: /"; exit $$code

# probe 3 shows slot 0 claimed by frame 0 from reset, found by a bounded search
claim-selftest: $(PROOF_DIR)/original/rtl
	@python3 scripts/mutant_patch.py probe 3 . $(PROOF_DIR)/probe_3 > /dev/null
	@result=$$($(CLAIM_PROOF) --engine bmc --mutant $(PROOF_DIR)/probe_3 --work $(PROOF_DIR)/probe_3/core_claim) \
	  && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/probe 3: /"; \
	if [ $$code -eq 1 ]; then echo "ok   the claim check is found false at the core on probe 3"; \
	else echo "MISS the claim check was not found false at the core on probe 3"; exit 1; fi

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs: $(PROOF_DIR)/original/rtl
	@status=0; \
	$(MAKE) --no-print-directory start-bit-proof || status=1; \
	$(MAKE) --no-print-directory frame-order-proof || status=1; \
	$(MAKE) --no-print-directory relink-table-proof || status=1; \
	$(MAKE) --no-print-directory mutant14-invariant-proof || status=1; \
	for item in $(MUTANT_PROOFS); do \
	  $(mutant_proof_run); \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

mutant-proofs-selftest: $(PROOF_DIR)/original/rtl
	@status=0; \
	$(MAKE) --no-print-directory frame-order-selftest || status=1; \
	$(MAKE) --no-print-directory relink-table-selftest || status=1; \
	$(MAKE) --no-print-directory mutant14-invariant-selftest || status=1; \
	$(MAKE) --no-print-directory claim-selftest || status=1; \
	for item in $(MUTANT_PROOF_SELFTEST); do \
	  $(mutant_proof_run); \
	  if [ $$code -eq 1 ]; then echo "ok   mutant $$number is found apart from the original"; \
	  else echo "MISS mutant $$number was not found apart from the original"; status=1; fi; \
	done; \
	exit $$status
