# sequential proofs that surviving mutants of the base cannot be seen at the ports of a scope
# (make mutant-proofs, make mutant-proofs-selftest; included by the Makefile)

PROOF_DIR ?= $(BUILD)/proofs
PROOF_SECONDS ?= 2400
# sign-off's mutants.csv of the base, to hold each edit to the mutant that the report names
MUTANT_REPORT ?=

# mutant:scope, where a scope is a unit of the RTL or a module of tests/proofs
MUTANT_PROOFS ?= 30:dep_relink_scope 101:dep_relink_scope 93:dep_hist_in_masked_scope 14:dep_core_scope
# mutants that the testbench catches, which the proof must find apart in each scope that the
# proofs use (92 stops every frame start in the input stage, 105 raises the relink's wait event)
MUTANT_PROOF_SELFTEST ?= 92:dep_hist_in_masked_scope 92:dep_core_scope 105:dep_relink_scope

$(PROOF_DIR)/original/rtl: $(wildcard rtl/*.sv)
	rm -rf $@
	mkdir -p $(@D)
	cp -r rtl $(@D)/

# PROVED, DIFFERENCE or UNDECIDED for one mutant, with the exit status of the proof in code
define mutant_proof_run
number=$${item%%:*}; scope=$${item#*:}; work=$(PROOF_DIR)/base_$$number; \
python3 scripts/mutant_patch.py base $$number . $$work $(if $(MUTANT_REPORT),--report $(MUTANT_REPORT)) > /dev/null || exit 1; \
scope_file=; if [ -f tests/proofs/$$scope.sv ]; then scope_file="--scope-file tests/proofs/$$scope.sv"; fi; \
result=$$(python3 scripts/mutant_proof.py --scope $$scope $$scope_file --original $(PROOF_DIR)/original \
  --mutant $$work --work $$work/$$scope --seconds $(PROOF_SECONDS)) && code=0 || code=$$?; \
echo "$$result" | sed "s/^/mutant $$number: /"
endef

# Mutant 93 changes the input stage's frame-start bit outside frame-start cycles, so its proof
# shows the bit only in those cycles. This one shows that the relink reads it only then: the
# relink with the bit forced to 0 in every other cycle is equal to the relink as it is.
.PHONY: start-bit-proof
start-bit-proof: $(PROOF_DIR)/original/rtl
	@python3 scripts/mutant_proof.py --scope dep_relink_scope --scope-file tests/proofs/dep_relink_scope.sv \
	  --gate-scope dep_relink_masked_scope --gate-scope-file tests/proofs/dep_relink_masked_scope.sv \
	  --original $(PROOF_DIR)/original --mutant $(PROOF_DIR)/original --work $(PROOF_DIR)/start_bit \
	  --seconds $(PROOF_SECONDS) | sed "s/^/frame-start bit read only with frame_start: /"

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs: $(PROOF_DIR)/original/rtl
	@status=0; \
	$(MAKE) --no-print-directory start-bit-proof || status=1; \
	for item in $(MUTANT_PROOFS); do \
	  $(mutant_proof_run); \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

mutant-proofs-selftest: $(PROOF_DIR)/original/rtl
	@status=0; \
	for item in $(MUTANT_PROOF_SELFTEST); do \
	  $(mutant_proof_run); \
	  if [ $$code -eq 1 ]; then echo "ok   mutant $$number is found apart from the original"; \
	  else echo "MISS mutant $$number was not found apart from the original"; status=1; fi; \
	done; \
	exit $$status
