# the four-lane derivative, dalyan_dep4: the second change's sources with four lanes and its power
# patch, laid out from synthesis on in a build folder of its own
DEP4 := dalyan_dep4
DEP4_BUILD := $(ECO_BUILD)/$(DEP4)
DEP4_PIN_ORDER := dalyan_dep4/pin_order.txt

# The outline, band heights and SRAM places stay those of release 1.2, which were derived from
# that release's synthesis, so that the abstract stays the same for the chip. A new synthesis
# would otherwise derive a new outline (specification, section Four-lane derivative dalyan_dep4).
DEP4_CORE := 2225.28 1712.34
DEP4_BANDS := lane0 391.868250 lane1 502.676831 lane2 391.634919 relink 634.184625 lane3 421.875375

# Tree cells at most 300 um apart. On the first tree the nets over the clock slew limit at the
# slow corner were tree buffers whose wire ran past the length that their size drives within
# 150 ps (about 1,450 um for sg13g2_buf_16, 750 um for sg13g2_buf_8 and 400 um for sg13g2_buf_4),
# most of it round the end of an SRAM row. 400 um, half a row, left two sg13g2_buf_8 nets of 833
# and 977 um of wire (specification, section Four-lane derivative dalyan_dep4).
DEP4_CTS_ARGS ?= $(CTS_ARGS) -distance_between_buffers 300

# The routed layout is finished by the clock fix stage, as the grade's is. With the power patch's
# new gates the tree builder left weak buffers at the root, sg13g2_buf_16 behind gates and one
# leaf 960 um from its driver round an SRAM row, and clock pins up to 197.9 ps at the slow corner.
# The stage aims at 140 ps on its own extraction and at a clk register skew of 0.30 ns against the
# 0.35 ns target. A gate drives at most an sg13g2_buf_8, and its skew passes, which move the
# registers' mean later, are followed by buffers ahead of any SRAM clocked more than 0.75 ns before
# that mean, against the 0.8 ns target (specification, section Power of the four-lane derivative).
DEP4_CLOCK_FIX := ROUTED_NAME=routed CLOCK_FIX_SLEW=140 CLOCK_FIX_ROUNDS=3 CLOCK_FIX_SKEW=0.30 CLOCK_FIX_GATE_BUFFER=sg13g2_buf_8 \
  CLOCK_FIX_SRAM_EARLY=0.75

# The four-state reset run's self-test breaks the input stage's reset. Without the output stage's
# reset, the derivative's gated output register takes a known value at the first gated edge, since
# the simulator passes an edge while the gate's enable is still unknown, so ret_last never shows
# unknown there.
DEP4_RESET_X_BREAK := RESET_X_BREAK=u_hist_in RESET_X_OUTPUT=hist_ready

# layout figures against the derivative's own planned size and clock tree targets, and the
# self-test cases of that check for the derivative
DEP4_PLANNED := The planned size of the four-lane derivative is
DEP4_TARGETS := Clock tree targets of the four-lane derivative
DEP4_FIGURES_CASES := "planned 70,000|placed cells 81903 are" \
  "drop-planned|states no single planned size" \
  "skew clk 0.15|clk register skew 0.213 ns" \
  "skew hclk 0.015|hclk register skew 0.044 ns" \
  "window clk 0.6 0.8|u_macro/A_CLK is clocked 0.5[0-9]* ns before the clk registers"

# Spare cells of the stepping, placed by the spares stage right after global placement. The plan
# holds the mix of cell types that the two late changes added, counted from their routed netlists
# by make dep4-spare-plan, and is kept as generated so that the stepping's base layers stay fixed.
DEP4_SPARE_PLAN := dalyan_dep4/spare_plan.txt

DEP4_MAKE = $(MAKE) --no-print-directory BUILD=$(DEP4_BUILD) ECO_VARIANTS="base eco1 eco2" \
  FIGURES_PLANNED="$(DEP4_PLANNED)" FIGURES_TARGETS="$(DEP4_TARGETS)" FIGURES_CASES='$(DEP4_FIGURES_CASES)' \
  SYNTH_NETLIST=$(DEP4_BUILD)/synth/synth.v SYNTH_SDC=$(DEP4_BUILD)/constraints/func.sdc \
  RTL_FILES="$(addprefix $(DEP4_BUILD)/,$(eco_design_files))" FLOW_SDC=$(DEP4_BUILD)/constraints/flow.sdc \
  RESET_X_DESIGN=$(DEP4_BUILD)/design.json PIN_ORDER=$(DEP4_PIN_ORDER) CTS_ARGS="$(DEP4_CTS_ARGS)" \
  CORE_SIZE="$(DEP4_CORE)" BAND_HEIGHTS="$(DEP4_BANDS)" HELD_OUTLINE="release 1.2" $(DEP4_CLOCK_FIX) \
  $(DEP4_RESET_X_BREAK) SPARE_PLAN=$(DEP4_SPARE_PLAN)

# any target of the flow for the derivative, such as dep4-place or dep4-layout
dep4-%: $(DEP4_BUILD)/synth/synth.v $(DEP4_BUILD)/design.json FORCE
	$(DEP4_MAKE) $*

# the derivative's flow through placement with its floorplan check, for CI
.PHONY: dep4-ci-flow dep4-checks dep4-selftests dep4-spare-plan
dep4-ci-flow: dep4-place dep4-check-floorplan

dep4-spare-plan: $(LAYOUT_DIR)/final.v $(ECO_BUILD)/eco1/layout/final.v $(ECO_BUILD)/eco2/layout/final.v
	python3 scripts/spare_mix.py $^ --liberty $(eco_stdcell)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(DEP4_SPARE_PLAN)

# the spares of the routed layout against those of the spares stage, and the chain lengths that the
# floorplan check traced
dep4_spare_check = python3 scripts/spare_check.py --reference $(DEP4_BUILD)/layout/spares.def \
  --liberty $(eco_stdcell)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# the project's own checks on the derivative's routed layout: floorplan and pins, scan shift
# through every chain, the four-state run of its RTL, the layout figures against its own targets
# and the clock slew, and the spares as placed; each runs even when an earlier one fails
dep4-checks: dep4-layout
	@status=0; dir=$(DEP4_BUILD); \
	CHECK_STAGE=placed CHECK_DEF=$$dir/layout/final.def $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) scripts/check_floorplan.tcl > $$dir/check_floorplan.log 2>&1 || { echo "FAIL $(DEP4) floorplan check"; status=1; }; \
	tail -3 $$dir/check_floorplan.log; \
	$(dep4_spare_check) --routed $$dir/layout/final.def --chains $$dir/check_floorplan.log > $$dir/check_spares.log 2>&1 \
	  || { echo "FAIL $(DEP4) spare check"; status=1; }; \
	grep -E '^(ok|FAIL|spare check)' $$dir/check_spares.log; \
	THREADS=$(THREADS) scripts/scan_shift.sh $$dir/layout/final.v $$dir/scan/check > $$dir/check_scan.log 2>&1 \
	  || { echo "FAIL $(DEP4) scan shift"; status=1; }; \
	grep -E '^(PASS|FAIL|chain)' $$dir/check_scan.log | tail -12; \
	python3 scripts/reset_x_files.py $$dir/reset_x --design $$dir/design.json && \
	  $(FOUR_STATE_SIM) $$dir/reset_x/files.f reset_x_tb > $$dir/check_reset_x.log 2>&1 && \
	  grep -q '^PASS reset' $$dir/check_reset_x.log || { echo "FAIL $(DEP4) four-state reset run"; status=1; }; \
	grep -E '^(PASS|FAIL)' $$dir/check_reset_x.log | tail -3; \
	LAYOUT_DIR=$$dir/layout FLOW_SDC=$$dir/constraints/flow.sdc FIGURES_DB=$$dir/layout/final.odb \
	  FIGURES_SPEF=$$dir/layout/final.spef FIGURES_CLOCKS=$$dir/layout/figures_clock.rpt \
	  FIGURES_PLANNED="$(DEP4_PLANNED)" FIGURES_TARGETS="$(DEP4_TARGETS)" \
	  $(PNR) -exit -no_splash -threads $(THREADS) scripts/layout_figures.tcl > $$dir/check_figures.log 2>&1 \
	  || { echo "FAIL $(DEP4) layout figures"; status=1; }; \
	grep -E '^(figure|FAIL|layout figures)' $$dir/check_figures.log; \
	$(MAKE) --no-print-directory check-clock-slew SLEW_LAYOUT=$$dir/layout SLEW_CONSTRAINTS=$$dir/constraints/ \
	  || { echo "FAIL $(DEP4) clock slew"; status=1; }; \
	exit $$status

# each of those checks must fail on a bad input of this level: the routed DEF with an SRAM turned
# over, a chain broken in the routed netlist, the RTL without the output stage's reset, copies of
# the specification with one target changed, the clock slew cases, and copies of the routed DEF
# with a spare flop one site east, a spare flop of the next size and a spare inverter's input
# taken off its tie net, and of the floorplan check's log with a clk chain five flops longer
dep4-selftests: dep4-layout
	@status=0; dir=$(DEP4_BUILD); \
	cases=$$dir/spare_selftest; mkdir -p $$cases; def=$$dir/layout/final.def; chains=$$dir/check_floorplan.log; \
	awk '!done && $$2 ~ /^spare_g.*_sdfrbpq_/ { $$7 += 480; done = 1 } { print }' $$def > $$cases/moved.def; \
	awk '!done && $$2 ~ /^spare_g.*_sdfrbpq_/ { $$3 = "sg13g2_sdfrbpq_2"; done = 1 } { print }' $$def > $$cases/resized.def; \
	awk '!done && /^ *- spare_g[0-9]+_[0-9]+_(low|high) / && sub(/ \( spare_g[0-9]+_[0-9]+_inv_[0-9]+ A \)/, "") { done = 1 } { print }' \
	  $$def > $$cases/untied.def; \
	awk '!done && /^ok +chain 0: / { $$4 += 5; done = 1 } { print }' $$chains > $$cases/chains.log; \
	for case in "$$cases/moved.def|$$chains|FAIL spare spare_g.*_sdfrbpq_0 stands at|a spare flop one site east" \
	  "$$cases/resized.def|$$chains|is sg13g2_sdfrbpq_2, placed as sg13g2_sdfrbpq_1|a spare flop of the next size" \
	  "$$cases/untied.def|$$chains|FAIL spare gate spare_g.*_inv_[0-9]* has input A open|a spare inverter's input off its tie net" \
	  "$$def|$$cases/chains.log|FAIL the clk chains hold|a clk chain five flops longer"; do \
	  IFS='|' read -r routed log expect what <<< "$$case"; \
	  if $(dep4_spare_check) --routed $$routed --chains $$log > $$cases/selftest.log 2>&1; then \
	    echo "MISS $$what passed the spare check"; status=1; \
	  elif grep -q "$$expect" $$cases/selftest.log; then \
	    grep -m1 "$$expect" $$cases/selftest.log; echo "ok   $$what fails the spare check"; \
	  else \
	    tail -3 $$cases/selftest.log; echo "MISS $$what did not fail on: $$expect"; status=1; \
	  fi; \
	done; \
	rm -f $$cases/*.def; \
	python3 scripts/floorplan_break.py $$dir/layout/final.def $$dir/layout/floorplan_broken.def && \
	if CHECK_STAGE=placed CHECK_DEF=$$dir/layout/floorplan_broken.def $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	  scripts/check_floorplan.tcl > $$dir/floorplan_selftest.log 2>&1; then \
	  echo "MISS the turned SRAM passed the floorplan check"; status=1; \
	elif grep -q '^FAIL column at x' $$dir/floorplan_selftest.log; then \
	  grep '^FAIL' $$dir/floorplan_selftest.log; echo "ok   the turned SRAM fails the floorplan check"; \
	else \
	  tail -5 $$dir/floorplan_selftest.log; echo "MISS the turned SRAM did not fail on its column"; status=1; \
	fi; \
	rm -f $$dir/layout/floorplan_broken.def; \
	for check in check-scan-selftest check-reset-x-selftest check-layout-figures-selftest check-clock-slew-selftest; do \
	  $(DEP4_MAKE) $$check SCAN_STAGE=final || { echo "FAIL $(DEP4) $$check"; status=1; }; \
	done; \
	exit $$status

# Lane order of the dispatcher, by a checker bound to it in every run of the derivative's
# testbench. The check needs pairs dealt to every lane, a pair dealt while two or more lanes are
# free and a beat that waits with every lane busy. DEP4_DISPATCH_SOURCES and DEP4_DISPATCH_LANES run
# it on another copy, such as build/eco2 with 3.
DEP4_DISPATCH_DIR = $(DEP4_BUILD)/dispatch_check
DEP4_DISPATCH_SOURCES ?= $(DEP4_BUILD)
DEP4_DISPATCH_LANES ?= 4
DEP4_DISPATCH_BIND = tests/assertions/dep_dispatch_order_bind.sv
.PHONY: dep4-dispatch-check dep4-dispatch-check-selftest
dep4-dispatch-check: $(DEP4_DISPATCH_SOURCES)/applied
	scripts/dispatch_order_check.sh $(DEP4_DISPATCH_SOURCES) $(DEP4_DISPATCH_DIR)/$(notdir $(DEP4_DISPATCH_SOURCES)) $(DEP4_DISPATCH_LANES)

# the check must fail on a round-robin dispatcher, on the second change's copy with its three
# lanes, and with the checker left unbound; the workload run alone for each
dep4-dispatch-check-selftest: $(DEP4_BUILD)/applied $(ECO_BUILD)/eco2/applied
	@status=0; dir=$(DEP4_DISPATCH_DIR); \
	rm -rf $$dir/round_robin; mkdir -p $$dir/round_robin; \
	cp -r $(addprefix $(DEP4_BUILD)/,rtl model tb) $$dir/round_robin/; \
	patch -d $$dir/round_robin -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
	  < tests/cases/dispatch_round_robin.patch > /dev/null || exit 1; \
	for case in "round_robin|$$dir/round_robin|$(DEP4_DISPATCH_BIND)|DISPATCH FAIL pair |the round-robin dispatcher" \
	  "three_lanes|$(ECO_BUILD)/eco2|$(DEP4_DISPATCH_BIND)|FAIL no pair was dealt to lane 3|the three-lane copy" \
	  "unbound|$(DEP4_BUILD)||no report from the lane order checker|the unbound checker"; do \
	  IFS='|' read -r name sources bind expect what <<< "$$case"; \
	  log=$$dir/selftest_$$name.log; \
	  if DISPATCH_BIND=$$bind scripts/dispatch_order_check.sh $$sources $$dir/$$name 4 +test=workload > $$log 2>&1; then \
	    echo "MISS $$what passed the dispatch order check"; status=1; \
	  elif grep -q "$$expect" $$log; then \
	    grep -m1 "$$expect" $$log; echo "ok   $$what fails the dispatch order check"; \
	  else \
	    tail -3 $$log; echo "MISS $$what did not fail on: $$expect"; status=1; \
	  fi; \
	done; \
	exit $$status

# Surviving mutants of the derivative's draw, each proved invisible at the ports of a scope of the
# derivative's own copy, from reset and with scan off. 105, lane 3's sum_close without a reset, is
# proved at lane 3 with the dispatcher and the reset synchronizer. 104 and 94 are the base's 101 and
# 93 and take the base's scopes. 94 holds only with the start-bit proof, which shows that the relink
# reads the frame-start bit only with frame_start. 14 stays unproved, as on the base.
DEP4_PROOF_DIR = $(BUILD)/proofs/$(DEP4)
# a proof that runs out of this time is undecided and fails; the longest took 74 s in run r026
DEP4_PROOF_SECONDS ?= 600
# sign-off's mutants.csv of the derivative, to hold each edit to the change that the report names
DEP4_MUTANT_REPORT ?=
DEP4_MUTANT_PROOFS ?= dalyan_dep4:105:dep_lane3_scope dalyan_dep4:104:dep_relink_scope \
  dalyan_dep4:94:dep_hist_in_masked_scope
# each scope must find apart a mutant that the testbench catches or a probe that its ports show:
# probe 4 keeps lane 3's sum_close through the reset, 110 (the base's 105) raises the relink's wait
# event, 91 stops every frame start in the input stage
DEP4_MUTANT_PROOF_SELFTEST ?= probe:4:dep_lane3_scope dalyan_dep4:110:dep_relink_scope \
  dalyan_dep4:91:dep_hist_in_masked_scope

# PROVED, DIFFERENCE or UNDECIDED for one item, with the exit status of the proof in code
define dep4_proof_run
variant=$${item%%:*}; rest=$${item#*:}; number=$${rest%%:*}; scope=$${rest#*:}; \
name=mutant; [ $$variant = probe ] && name=probe; work=$(DEP4_PROOF_DIR)/$${name}_$$number; \
python3 scripts/mutant_patch.py $$variant $$number $(DEP4_BUILD) $$work \
  $(if $(DEP4_MUTANT_REPORT),--report $(DEP4_MUTANT_REPORT)) > /dev/null || exit 1; \
result=$$(python3 scripts/mutant_proof.py --scope $$scope --scope-file tests/proofs/$$scope.sv \
  --original $(DEP4_BUILD) --mutant $$work --work $$work/$$scope --seconds $(DEP4_PROOF_SECONDS)) \
  && code=0 || code=$$?; \
echo "$$result" | sed "s/^/$$name $$number: /"
endef

# the relink as it is against the relink with the frame-start bit forced to 0 outside frame starts
DEP4_START_BIT_PROOF = python3 scripts/mutant_proof.py --scope dep_relink_scope \
  --scope-file tests/proofs/dep_relink_scope.sv --gate-scope dep_relink_masked_scope \
  --gate-scope-file tests/proofs/dep_relink_masked_scope.sv --seconds $(DEP4_PROOF_SECONDS)

.PHONY: dep4-start-bit-proof dep4-start-bit-selftest
dep4-start-bit-proof: $(DEP4_BUILD)/applied
	@result=$$($(DEP4_START_BIT_PROOF) --original $(DEP4_BUILD) --mutant $(DEP4_BUILD) \
	  --work $(DEP4_PROOF_DIR)/start_bit) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/frame-start bit read only with frame_start: /"; exit $$code

# probe 5 reads the frame-start bit at a retire, so the two scopes differ on it
dep4-start-bit-selftest: $(DEP4_BUILD)/applied
	@python3 scripts/mutant_patch.py probe 5 $(DEP4_BUILD) $(DEP4_PROOF_DIR)/probe_5 > /dev/null
	@result=$$($(DEP4_START_BIT_PROOF) --original $(DEP4_PROOF_DIR)/probe_5 --mutant $(DEP4_PROOF_DIR)/probe_5 \
	  --work $(DEP4_PROOF_DIR)/probe_5/start_bit) && code=0 || code=$$?; \
	echo "$$result" | sed "s/^/probe 5: /"; \
	if [ $$code -eq 1 ]; then echo "ok   probe 5 is found apart with the frame-start bit masked"; \
	else echo "MISS probe 5 was not found apart with the frame-start bit masked"; exit 1; fi

.PHONY: dep4-mutant-proofs dep4-mutant-proofs-selftest
dep4-mutant-proofs: $(DEP4_BUILD)/applied
	@status=0; \
	$(MAKE) --no-print-directory dep4-start-bit-proof || status=1; \
	for item in $(DEP4_MUTANT_PROOFS); do \
	  $(dep4_proof_run); \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

dep4-mutant-proofs-selftest: $(DEP4_BUILD)/applied
	@status=0; \
	$(MAKE) --no-print-directory dep4-start-bit-selftest || status=1; \
	for item in $(DEP4_MUTANT_PROOF_SELFTEST); do \
	  $(dep4_proof_run); \
	  if [ $$code -eq 1 ]; then echo "ok   $$name $$number is found apart from the original"; \
	  else echo "MISS $$name $$number was not found apart from the original"; status=1; fi; \
	done; \
	exit $$status

# Probe 6 leaves ret_last without a reset, as survivor 10 of the draw of the power patch's first
# form did. The testbench reads ret_last only with ret_valid, and the four-state reset run of the
# project's checks must find it unknown after the resets.
.PHONY: dep4-mutant-reset
dep4-mutant-reset: $(DEP4_BUILD)/applied
	@work=$(DEP4_PROOF_DIR)/probe_6; \
	python3 scripts/mutant_patch.py probe 6 $(DEP4_BUILD) $$work > /dev/null || exit 1; \
	python3 scripts/eco_design.py design.json $$work > $$work/design.json && \
	python3 scripts/reset_x_files.py $$work/reset_x --design $$work/design.json > /dev/null || exit 1; \
	if $(FOUR_STATE_SIM) $$work/reset_x/files.f reset_x_tb > $$work/reset_x.log 2>&1; then \
	  echo "MISS probe 6 passed the four-state reset run"; exit 1; \
	elif grep -qE "^FAIL .*: ret_last is x" $$work/reset_x.log; then \
	  grep -m1 '^FAIL' $$work/reset_x.log; echo "ok   probe 6 fails the four-state reset run"; \
	else \
	  tail -5 $$work/reset_x.log; echo "MISS probe 6 did not fail on ret_last"; exit 1; \
	fi

# The derivative's clock trees as built: levels, the branch that feeds each band and SRAM row,
# insertion delay at the slow corner and power at the typical corner, on the extraction and
# activity of the derivative's sign-off run. A record, not a check: it fails only on a missing
# input, a level or band without tree cells, or a line it cannot read.
DEP4_SIGNOFF_RUN ?= $(BUILD)/signoff/$(DEP4)
DEP4_TREE_DIR = $(DEP4_BUILD)/clock_tree_record
DEP4_TREE_THREADS ?= 4
.PHONY: dep4-clock-tree-record
dep4-clock-tree-record:
	mkdir -p $(DEP4_TREE_DIR)
	LAYOUT_DIR=$(DEP4_BUILD)/layout TREE_DIR=$(DEP4_TREE_DIR) TREE_DEF=$(DEP4_BUILD)/layout/final.def \
	  TREE_SDC=$(DEP4_BUILD)/constraints/func.sdc TREE_ACTIVITY=$(DEP4_SIGNOFF_RUN)/activity/activity.tcl \
	  TREE_SPEF_SLOW=$(DEP4_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  TREE_SPEF_TYPICAL=$(DEP4_SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef \
	  $(OPENROAD) -exit -no_splash -threads $(DEP4_TREE_THREADS) scripts/clock_tree_record.tcl \
	  > $(DEP4_TREE_DIR)/record.log 2>&1 || { grep -v '^\[INFO' $(DEP4_TREE_DIR)/record.log | tail -5; exit 1; }
	python3 scripts/clock_tree_record.py $(DEP4_TREE_DIR) --def-file $(DEP4_BUILD)/layout/final.def \
	  --spec doc/spec.rst --targets "$(DEP4_TARGETS)" --signoff-power $(DEP4_SIGNOFF_RUN)/power \
	  --signoff-report $(DEP4_SIGNOFF_RUN)/report.json \
	  --inputs "slow and typical extraction and activity of the sign-off run in $(DEP4_SIGNOFF_RUN)" \
	  --out $(DEP4_TREE_DIR)/clock_tree_record.txt

# Power of the derivative on the workload at the typical corner, with the activity and extraction
# of its sign-off run and the trees of its clock tree record: clock gates and their duty, register
# groups with their clock pin power as gated, SRAM accesses, the tree below each gate, totals by
# kind and band, and a budget of new gates. It fails on a missing input, a register clock pin or
# gate output without activity, a power table line it cannot read, or totals that miss sign-off's
# by more than 0.1%.
DEP4_POWER_DIR ?= $(DEP4_BUILD)/power_record
DEP4_POWER_THREADS ?= 4
DEP4_POWER_TREE ?= $(DEP4_TREE_DIR)
# proposed gates, one a line: name, register group patterns (comma separated), duty
DEP4_POWER_PROPOSAL ?=
dep4_power_tcl = PLATFORM_DIR=$(PLATFORM_DIR) POWER_DIR=$(1) POWER_DEF=$(DEP4_BUILD)/layout/final.def \
  POWER_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(DEP4_SIGNOFF_RUN)/power/macro0.lib $(DEP4_SIGNOFF_RUN)/power/macro1.lib" \
  POWER_SPEF=$(DEP4_SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef POWER_PORTS_SDC=$(DEP4_SIGNOFF_RUN)/power/ports.sdc \
  POWER_SDC=$(DEP4_BUILD)/constraints/func.sdc POWER_ACTIVITY=$(2) POWER_SAMPLES=6 \
  $(OPENROAD) -exit -no_splash -threads $(DEP4_POWER_THREADS) scripts/power_record.tcl
dep4_power_py = python3 scripts/power_record.py $(1) --tree $(DEP4_POWER_TREE)/tree.tsv \
  --geometry $(DEP4_POWER_TREE)/geometry.tsv --activity $(DEP4_SIGNOFF_RUN)/activity/activity.tcl \
  --signoff-instances $(2) --def-file $(DEP4_BUILD)/layout/final.def \
  $(if $(DEP4_POWER_PROPOSAL),--proposal $(DEP4_POWER_PROPOSAL)) \
  --inputs "activity, typical extraction and power table of the sign-off run in $(DEP4_SIGNOFF_RUN)" \
  --out $(1)/power_record.txt

.PHONY: dep4-power-record dep4-power-record-selftest
dep4-power-record:
	mkdir -p $(DEP4_POWER_DIR)
	$(call dep4_power_tcl,$(DEP4_POWER_DIR),$(DEP4_SIGNOFF_RUN)/activity/activity.tcl) \
	  > $(DEP4_POWER_DIR)/record.log 2>&1 || { grep -v '^\[INFO' $(DEP4_POWER_DIR)/record.log | tail -5; exit 1; }
	$(call dep4_power_py,$(DEP4_POWER_DIR),$(DEP4_SIGNOFF_RUN)/power/instances.tsv)

# The record must fail on an activity file without one register's clock pin, on a sign-off power
# table with a line cut short or 1 mW more on one cell, and without the clock tree record.
# The bad inputs are made from the good ones here; the last three need the record's own run.
dep4-power-record-selftest: dep4-power-record
	@status=0; dir=$(DEP4_POWER_DIR)/selftest; rm -rf $$dir; mkdir -p $$dir/activity $$dir/cut $$dir/sum $$dir/tree; \
	awk '!done && /\$$_DFF[^"]*\.CLK\)"/ {done = 1; next} {print}' $(DEP4_SIGNOFF_RUN)/activity/activity.tcl > $$dir/activity.tcl; \
	awk -F'\t' 'NR == 1000 {print $$1 "\t" $$2 "\t" $$3; next} {print}' $(DEP4_SIGNOFF_RUN)/power/instances.tsv > $$dir/cut.tsv; \
	awk -F'\t' -v OFS='\t' 'NR == 1000 {$$3 += 1e-3; $$6 += 1e-3} {print}' $(DEP4_SIGNOFF_RUN)/power/instances.tsv > $$dir/sum.tsv; \
	cp $(DEP4_POWER_DIR)/*.tsv $$dir/cut/; cp $(DEP4_POWER_DIR)/*.tsv $$dir/sum/; cp $(DEP4_POWER_DIR)/*.tsv $$dir/tree/; \
	for case in "activity|without activity|an activity file without one register's clock pin" \
	  "cut|cannot parse|a sign-off power table with a line cut short" \
	  "sum|sign-off's total is|a sign-off power table 1 mW over the record's" \
	  "tree|is missing or empty|a missing clock tree record"; do \
	  IFS='|' read -r name expect what <<< "$$case"; \
	  log=$$dir/$$name.log; \
	  case $$name in \
	    activity) run() { $(call dep4_power_tcl,$$dir/activity,$$dir/activity.tcl); } ;; \
	    cut) run() { $(call dep4_power_py,$$dir/cut,$$dir/cut.tsv); } ;; \
	    sum) run() { $(call dep4_power_py,$$dir/sum,$$dir/sum.tsv); } ;; \
	    tree) run() { $(call dep4_power_py,$$dir/tree,$(DEP4_SIGNOFF_RUN)/power/instances.tsv) --tree $$dir/no_tree.tsv; } ;; \
	  esac; \
	  if run > $$log 2>&1; then \
	    echo "MISS $$what passed the power record"; status=1; \
	  elif grep -q "$$expect" $$log; then \
	    grep -m1 "$$expect" $$log; echo "ok   $$what fails the power record"; \
	  else \
	    tail -3 $$log; echo "MISS $$what did not fail on: $$expect"; status=1; \
	  fi; \
	done; \
	exit $$status

# What the chip sees against an earlier release: outline, SRAM places and pins of the routed DEF,
# and the size and pins of the abstract. DEP4_RELEASE_BUILD is the build folder of a checkout of
# that release after its make dep4-layout and make handoff, such as release 1.2 (commit 3e40668)
# or release 1.3 (commit 8065061).
DEP4_RELEASE_BUILD ?=
DEP4_ABSTRACT_DIR = $(DEP4_BUILD)/abstract_compare
dep4_abstract_files = $(DEP4_RELEASE_BUILD)/dalyan_dep4/layout/final.def $(DEP4_BUILD)/layout/final.def \
  $(DEP4_RELEASE_BUILD)/handoff/dalyan_dep4/dalyan_dep.lef $(BUILD)/handoff/dalyan_dep4/dalyan_dep.lef
.PHONY: dep4-abstract-compare dep4-abstract-compare-selftest
dep4-abstract-compare:
	@test -n "$(DEP4_RELEASE_BUILD)" || { echo "FAIL dep4-abstract-compare needs DEP4_RELEASE_BUILD"; exit 1; }
	python3 scripts/abstract_compare.py $(dep4_abstract_files)

# a pin moved by 0.42 um in the routed DEF and an abstract one site wider must each fail
dep4-abstract-compare-selftest:
	@test -n "$(DEP4_RELEASE_BUILD)" || { echo "FAIL dep4-abstract-compare-selftest needs DEP4_RELEASE_BUILD"; exit 1; }
	@mkdir -p $(DEP4_ABSTRACT_DIR); status=0; old=$(DEP4_RELEASE_BUILD)/dalyan_dep4/layout/final.def; \
	lef=$(DEP4_RELEASE_BUILD)/handoff/dalyan_dep4/dalyan_dep.lef; \
	sed 's/+ FIXED ( 2245080 1049580 ) N ;/+ FIXED ( 2245080 1050000 ) N ;/' $$old > $(DEP4_ABSTRACT_DIR)/moved.def; \
	sed 's/^  SIZE 2245.44 BY 1735.02 ;/  SIZE 2245.92 BY 1735.02 ;/' $$lef > $(DEP4_ABSTRACT_DIR)/wide.lef; \
	for case in "$$old $(DEP4_ABSTRACT_DIR)/moved.def|DIFF DEF pin ret_data\[7\]|a moved pin" \
	  "$$old $$old $$lef $(DEP4_ABSTRACT_DIR)/wide.lef|DIFF LEF size|a wider abstract"; do \
	  IFS='|' read -r files expect what <<< "$$case"; \
	  if python3 scripts/abstract_compare.py $$files > $(DEP4_ABSTRACT_DIR)/selftest.log 2>&1; then \
	    echo "MISS $$what passed the abstract comparison"; status=1; \
	  elif grep -q "$$expect" $(DEP4_ABSTRACT_DIR)/selftest.log; then \
	    echo "ok   $$what fails the abstract comparison"; \
	  else \
	    tail -3 $(DEP4_ABSTRACT_DIR)/selftest.log; echo "MISS $$what did not fail on: $$expect"; status=1; \
	  fi; \
	done; \
	exit $$status

# The power patch against the derivative as released. Each unit that the patch changes is proved
# equal at its own ports to the released unit in every cycle from reset, with clock gates read as
# enables, as in the mutant proofs above. The released copy takes the derivative's patches without
# the power patch, the patched copy the same with the power patch (or another in DEP4_POWER_PATCH)
# right after the LANES patch.
DEP4_POWER_PATCH ?= dalyan_dep4/rtl_power.patch
DEP4_POWER_PROOF_DIR = $(DEP4_PROOF_DIR)/power
dep4_released_patches = $(filter-out dalyan_dep4/rtl_power.patch $(DEP4_POWER_PATCH),$(eco_patches_$(DEP4)))
dep4_power_patches = $(patsubst dalyan_dep4/rtl.patch,dalyan_dep4/rtl.patch $(DEP4_POWER_PATCH),$(dep4_released_patches))

# unit:scope. The input and return stages have no scan_en until their first clock gate, so each
# takes a scope that joins scan_en only where the unit has the port. The lane, the store and the
# relink are their own scopes, every input free and the SRAMs cut as in the mutant proofs.
DEP4_POWER_SCOPES ?= dep_hist_in:dep_hist_in_unit_scope dep_lane:dep_lane dep_store:dep_store \
  dep_relink:dep_relink dep_ret_out:dep_ret_out_unit_scope

# the power patch with the gate enables of the return stage's output and the store's pick widened,
# so that each register loads in a cycle where it held, and the return stage's scan_en on test_mode
DEP4_POWER_PROBE ?= tests/cases/dep4_power_enable_probe.patch

# fresh copy of the sources in $(1) with the patches $(2) applied in order
define dep4_power_copy
rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_SOURCES) $(1)/ && \
for patch in $(2); do \
  patch -d $(1) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch > $(1)/patch.log 2>&1 \
    || { cat $(1)/patch.log; echo "FAIL $$patch does not apply in order"; exit 1; }; \
done
endef

# files that a patch changes
dep4_patch_files = awk '/^\+\+\+ /{ print substr($$2, 3) }' $(1) | sort -u

# PROVED, DIFFERENCE or UNDECIDED for the unit named in unit, of the copy in copy, with the exit
# status in code. Every register of the two copies is first asserted equal as well, which holds
# where a gate takes exactly the load condition that it replaces, so that the proof closes by
# signal correspondence or else by 1-step induction. A register that differs fails that proof as a
# DIFFERENCE, so then the outputs alone are proved, and that result stands.
define dep4_power_proof
scope=; for pair in $(DEP4_POWER_SCOPES); do [ $${pair%%:*} = $$unit ] && scope=$${pair#*:}; done; \
if [ -z "$$scope" ]; then \
  echo "$$unit: FAIL no scope proves this unit"; code=3; \
else \
  scope_file=; [ -f tests/proofs/$$scope.sv ] && scope_file="--scope-file tests/proofs/$$scope.sv"; \
  proof="python3 scripts/mutant_proof.py --scope $$scope $$scope_file --original $(DEP4_POWER_PROOF_DIR)/released \
    --mutant $$copy --seconds $(DEP4_PROOF_SECONDS)"; \
  result=$$($$proof --work $$copy/proofs/$$scope/registers --equal-registers=) && code=0 || code=$$?; \
  echo "$$result" | sed "s/^/$$unit, registers and outputs: /"; \
  if [ $$code -eq 2 ]; then \
    result=$$($$proof --work $$copy/proofs/$$scope/induction --equal-registers= --engine induction) && code=0 || code=$$?; \
    echo "$$result" | sed "s/^/$$unit, registers and outputs: /"; \
  fi; \
  if [ $$code -ne 0 ]; then \
    result=$$($$proof --work $$copy/proofs/$$scope/outputs) && code=0 || code=$$?; \
    echo "$$result" | sed "s/^/$$unit, outputs: /"; \
  fi; \
fi
endef

# The block's own file may only gain scan_en connections, for units that take their first clock
# gate. scan_en is 0 in functional mode, as in every unit proof. A text check, not a proof.
define dep4_power_block
changed=$$(diff $(DEP4_POWER_PROOF_DIR)/released/rtl/dalyan_dep.sv $$copy/rtl/dalyan_dep.sv | grep '^[<>]' || true); \
other=$$(echo "$$changed" | grep -Ev '^> +\.scan_en *\( *scan_en *\),?$$' || true); \
if [ -n "$$other" ]; then \
  echo "dalyan_dep: FAIL the block changes more than scan_en connections:"; echo "$$other" | head -5; code=1; \
else \
  echo "dalyan_dep: CHECKED $$(echo "$$changed" | grep -c .) scan_en connections added and no other line changed"; code=0; \
fi
endef

# the result for one file of a patch, with the exit status in code
define dep4_power_file
case $$file in \
  rtl/dalyan_dep.sv) $(dep4_power_block);; \
  rtl/*.sv) unit=$$(basename $$file .sv); $(dep4_power_proof);; \
  *) echo "$$file: FAIL the patch changes a file outside the RTL, which no proof covers"; code=3;; \
esac
endef

.PHONY: dep4-power-proofs dep4-power-proofs-selftest
dep4-power-proofs:
	@$(call dep4_power_copy,$(DEP4_POWER_PROOF_DIR)/released,$(dep4_released_patches))
	@$(call dep4_power_copy,$(DEP4_POWER_PROOF_DIR)/patched,$(dep4_power_patches))
	@status=0; copy=$(DEP4_POWER_PROOF_DIR)/patched; files=$$($(call dep4_patch_files,$(DEP4_POWER_PATCH))); \
	[ -n "$$files" ] || { echo "FAIL $(DEP4_POWER_PATCH) changes no file"; exit 1; }; \
	for file in $$files; do \
	  $(dep4_power_file); \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# the probe must be found apart from the released unit at every file that it changes
dep4-power-proofs-selftest:
	@$(call dep4_power_copy,$(DEP4_POWER_PROOF_DIR)/released,$(dep4_released_patches))
	@$(call dep4_power_copy,$(DEP4_POWER_PROOF_DIR)/probe,$(dep4_power_patches) $(DEP4_POWER_PROBE))
	@status=0; copy=$(DEP4_POWER_PROOF_DIR)/probe; files=$$($(call dep4_patch_files,$(DEP4_POWER_PROBE))); \
	[ -n "$$files" ] || { echo "FAIL $(DEP4_POWER_PROBE) changes no file"; exit 1; }; \
	for file in $$files; do \
	  $(dep4_power_file); \
	  if [ $$code -eq 1 ]; then echo "ok   the probe's $$file is found apart from the released one"; \
	  else echo "MISS the probe's $$file was not found apart from the released one"; status=1; fi; \
	done; \
	exit $$status
