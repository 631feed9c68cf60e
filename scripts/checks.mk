.PHONY: check-scan check-scan-selftest check-reset-x check-reset-x-selftest

SCAN_DIR := $(BUILD)/scan
SCAN_STAGE ?= place
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_STAGE).v

# netlist of a layout stage
$(SCAN_DIR)/%.v: $(LAYOUT_DIR)/%.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_V=$@ $(PNR) -exit -no_splash -threads $(THREADS) scripts/write_netlist.tcl >$@.log 2>&1 || { cat $@.log; exit 1; }
	@test -s $@

# scan shift through every chain
check-scan: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	THREADS=$(THREADS) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)/check 2>&1 | tee $(SCAN_DIR)/check.log

# a copy with chain 2 taking its scan input from the middle of chain 5 must fail the shift
check-scan-selftest: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_DIR)/broken.v
	@if THREADS=$(THREADS) scripts/scan_shift.sh $(SCAN_DIR)/broken.v $(SCAN_DIR)/selftest >$(SCAN_DIR)/selftest.log 2>&1; then \
	  echo "MISS the broken netlist passed the scan shift"; exit 1; \
	elif grep -qF "FAIL chain 2: scan_out never repeats the shifted pattern" $(SCAN_DIR)/selftest.log; then \
	  grep '^FAIL' $(SCAN_DIR)/selftest.log; echo "ok   the broken netlist fails the scan shift"; \
	else \
	  tail -20 $(SCAN_DIR)/selftest.log; echo "MISS the broken netlist did not fail on chain 2"; exit 1; \
	fi

# four-state run of the RTL from reset
RESET_X_DIR := $(BUILD)/reset_x
FOUR_STATE_SIM ?= tools/four_state_sim.sh
RESET_X_DESIGN ?= design.json

check-reset-x:
	python3 scripts/reset_x_files.py $(RESET_X_DIR)/check --design $(RESET_X_DESIGN)
	$(FOUR_STATE_SIM) $(RESET_X_DIR)/check/files.f reset_x_tb 2>&1 | tee $(RESET_X_DIR)/check.log
	@grep -q '^PASS reset' $(RESET_X_DIR)/check.log

# a copy of the top with one unit's reset tied high must fail on that unit's control output: the
# output stage and ret_last, unless a level names another
RESET_X_BREAK ?= u_ret_out
RESET_X_OUTPUT ?= ret_last
check-reset-x-selftest:
	python3 scripts/reset_x_files.py $(RESET_X_DIR)/selftest --design $(RESET_X_DESIGN) --break-reset $(RESET_X_BREAK)
	@if $(FOUR_STATE_SIM) $(RESET_X_DIR)/selftest/files.f reset_x_tb >$(RESET_X_DIR)/selftest.log 2>&1; then \
	  echo "MISS the RTL without the reset of $(RESET_X_BREAK) passed"; exit 1; \
	elif grep -qE "^FAIL .*: $(RESET_X_OUTPUT) is x" $(RESET_X_DIR)/selftest.log; then \
	  grep -m3 '^FAIL' $(RESET_X_DIR)/selftest.log; echo "ok   the RTL without the reset of $(RESET_X_BREAK) fails"; \
	else \
	  tail -20 $(RESET_X_DIR)/selftest.log; echo "MISS the RTL without the reset of $(RESET_X_BREAK) did not fail on $(RESET_X_OUTPUT)"; exit 1; \
	fi

# figures of the final layout that sign-off does not judge: placed cells against the planned
# size, utilization without the keep-out, insertion delay and skew, and the SRAM clock branches
FIGURES_STAGE ?= final
FIGURES = FIGURES_DB=$(LAYOUT_DIR)/$(FIGURES_STAGE).odb FIGURES_SPEF=$(LAYOUT_DIR)/$(FIGURES_STAGE).spef $(FIGURES_LEVEL) \
  $(PNR) -exit -no_splash -threads $(THREADS) scripts/layout_figures.tcl

# another level reads its own planned size statement and clock tree table
FIGURES_PLANNED ?=
FIGURES_TARGETS ?=
FIGURES_LEVEL = $(if $(FIGURES_PLANNED),FIGURES_PLANNED="$(FIGURES_PLANNED)") $(if $(FIGURES_TARGETS),FIGURES_TARGETS="$(FIGURES_TARGETS)")
FIGURES_VARIANT = $(if $(FIGURES_PLANNED),--planned "$(FIGURES_PLANNED)") $(if $(FIGURES_TARGETS),--targets "$(FIGURES_TARGETS)")
.PHONY: check-layout-figures check-layout-figures-selftest
check-layout-figures: $(LAYOUT_DIR)/$(FIGURES_STAGE).odb
	FIGURES_CLOCKS=$(LAYOUT_DIR)/figures_clock.rpt $(FIGURES) 2>&1 | tee $(LAYOUT_DIR)/figures.log

# copies of the specification, each with one target changed, must fail on that target
FIGURES_CASES ?= "planned 60,000|placed cells 65334 are" \
  "drop-planned|states no single planned size" \
  "skew clk 0.20|clk register skew 0.260 ns" \
  "skew hclk 0.030|hclk register skew 0.038 ns" \
  "window clk 0.6 0.8|u_macro/A_CLK is clocked 0.5[0-9]* ns before the clk registers' mean"
check-layout-figures-selftest: $(LAYOUT_DIR)/$(FIGURES_STAGE).odb
	@status=0; \
	for case in $(FIGURES_CASES); do \
	  change=$${case%%|*}; expect=$${case#*|}; \
	  python3 scripts/spec_variant.py $(FIGURES_VARIANT) doc/spec.rst $(LAYOUT_DIR)/selftest_spec.rst $$change || exit 1; \
	  if FIGURES_SPEC=$(LAYOUT_DIR)/selftest_spec.rst FIGURES_CLOCKS=$(LAYOUT_DIR)/selftest_clock.rpt \
	    $(FIGURES) >$(LAYOUT_DIR)/figures_selftest.log 2>&1; then \
	    echo "MISS the specification with $$change passed the layout figures check"; status=1; \
	  elif grep -q "^FAIL .*$$expect" $(LAYOUT_DIR)/figures_selftest.log; then \
	    grep "^FAIL" $(LAYOUT_DIR)/figures_selftest.log; echo "ok   the specification with $$change fails"; \
	  else \
	    tail -5 $(LAYOUT_DIR)/figures_selftest.log; echo "MISS the specification with $$change did not fail on: $$expect"; status=1; \
	  fi; \
	done; \
	exit $$status

# clock slew at every pin of the clock trees, in each mode at each corner, on any routed layout
# (SLEW_LAYOUT and SLEW_CONSTRAINTS, such as build/eco2/layout and build/eco2/constraints/)
SLEW_LAYOUT ?= $(LAYOUT_DIR)
SLEW_CONSTRAINTS ?= $(dir $(FLOW_SDC))
SLEW_DIR = $(SLEW_LAYOUT)/clock_slew
SLEW_MODES := func capture shift
SLEW_PARASITICS = $(SLEW_LAYOUT)/kit_parasitics
SLEW_ENV = LAYOUT_DIR=$(SLEW_LAYOUT) SLEW_DB=$(SLEW_LAYOUT)/final.odb SLEW_SPEF_SLOW=$(SLEW_PARASITICS)/slow.spef \
  SLEW_SPEF_TYPICAL=$(SLEW_PARASITICS)/typical.spef SLEW_SPEF_FAST=$(SLEW_PARASITICS)/fast.spef \
  SLEW_CUTS=$(SLEW_PARASITICS)/typical.spef.cuts
SLEW_RUN = $(PNR) -exit -no_splash -threads $(THREADS) scripts/clock_slew.tcl
SLEW_INPUTS = $(foreach corner,slow typical fast,$(SLEW_PARASITICS)/$(corner).spef)

.PHONY: check-clock-slew check-clock-slew-selftest
check-clock-slew: $(SLEW_INPUTS)
	@mkdir -p $(SLEW_DIR); status=0; \
	for mode in $(SLEW_MODES); do \
	  SLEW_MODE=$$mode SLEW_SDC=$(SLEW_CONSTRAINTS)$$mode.sdc SLEW_REPORT=$(SLEW_DIR)/$$mode.rpt \
	    $(SLEW_ENV) $(SLEW_RUN) > $(SLEW_DIR)/$$mode.log 2>&1 || status=1; \
	  grep -E '^(clock slew limit|[a-z]+: [0-9]+ clock pins|worst)' $(SLEW_DIR)/$$mode.log; \
	  grep -m 20 '^FAIL' $(SLEW_DIR)/$$mode.log || true; \
	  grep '^clock slew [a-z]*:' $(SLEW_DIR)/$$mode.log || echo "FAIL clock slew $$mode did not finish"; \
	done; \
	exit $$status

# The limit lowered to 50 ps must fail on exactly the pins whose reported slew is over it, a
# layout without its slow-corner parasitics must fail, and so must a typical extraction that
# lacks one clock net.
check-clock-slew-selftest: $(SLEW_INPUTS) $(SLEW_DIR)/flow_cuts/typical.spef
	mkdir -p $(SLEW_DIR)
	python3 scripts/spec_variant.py doc/spec.rst $(SLEW_DIR)/selftest_spec.rst clock-slew 50
	@status=0; log=$(SLEW_DIR)/selftest.log; \
	if SLEW_MODE=func SLEW_SDC=$(SLEW_CONSTRAINTS)func.sdc SLEW_REPORT=$(SLEW_DIR)/selftest.rpt $(SLEW_ENV) \
	  SLEW_SPEC=$(SLEW_DIR)/selftest_spec.rst $(SLEW_RUN) > $$log 2>&1; then \
	  echo "MISS the limit of 50 ps passed"; status=1; \
	else \
	  awk '$$4 > 50.0 {print $$2, $$3, $$6}' $(SLEW_DIR)/selftest.rpt | sort -u > $(SLEW_DIR)/selftest_expected.txt; \
	  sed -n 's/^FAIL func \([a-z]*\) \([a-z]*\) \(.*\) slew [0-9.]* ps, over the limit of 50 ps$$/\1 \2 \3/p' $$log | sort -u > $(SLEW_DIR)/selftest_failed.txt; \
	  expected=$$(wc -l < $(SLEW_DIR)/selftest_expected.txt); all=$$(wc -l < $(SLEW_DIR)/selftest.rpt); \
	  if [ $$expected -gt 0 ] && [ $$expected -lt $$all ] && cmp -s $(SLEW_DIR)/selftest_expected.txt $(SLEW_DIR)/selftest_failed.txt \
	    && [ $$(grep -c '^FAIL' $$log) -eq $$expected ]; then \
	    echo "ok   the limit of 50 ps fails on the $$expected of $$all pin slews over it, and on no other"; \
	  else \
	    echo "MISS the limit of 50 ps failed on other pins than the $$expected over it"; \
	    diff $(SLEW_DIR)/selftest_expected.txt $(SLEW_DIR)/selftest_failed.txt | head; status=1; \
	  fi; \
	fi; \
	if SLEW_MODE=func SLEW_SDC=$(SLEW_CONSTRAINTS)func.sdc SLEW_REPORT=$(SLEW_DIR)/selftest.rpt $(SLEW_ENV) \
	  SLEW_SPEF_SLOW=$(SLEW_DIR)/missing.spef $(SLEW_RUN) > $$log 2>&1; then \
	  echo "MISS the layout without slow-corner parasitics passed"; status=1; \
	elif grep -q '^FAIL no parasitics for the slow corner' $$log; then \
	  echo "ok   the layout without slow-corner parasitics fails"; \
	else \
	  tail -3 $$log; echo "MISS the layout without slow-corner parasitics did not fail on them"; status=1; \
	fi; \
	net=$$(awk '$$2 ~ /^clknet_/ {print $$1, $$2; exit}' $(SLEW_PARASITICS)/typical.spef); \
	awk -v index_name="$${net%% *}" '$$1 == "*D_NET" && $$2 == index_name {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	  $(SLEW_PARASITICS)/typical.spef > $(SLEW_DIR)/selftest_cut.spef; \
	if SLEW_MODE=func SLEW_SDC=$(SLEW_CONSTRAINTS)func.sdc SLEW_REPORT=$(SLEW_DIR)/selftest.rpt $(SLEW_ENV) \
	  SLEW_SPEF_TYPICAL=$(SLEW_DIR)/selftest_cut.spef $(SLEW_RUN) > $$log 2>&1; then \
	  echo "MISS the typical extraction without $${net#* } passed"; status=1; \
	elif [ -n "$$net" ] && grep -q "^FAIL clock net $${net#* } has no parasitics at the typical corner" $$log; then \
	  echo "ok   the typical extraction without $${net#* } fails"; \
	else \
	  tail -3 $$log; echo "MISS the typical extraction without a clock net ($$net) did not fail on it"; status=1; \
	fi; \
	rm -f $(SLEW_DIR)/selftest_cut.spef; \
	if SLEW_MODE=func SLEW_SDC=$(SLEW_CONSTRAINTS)func.sdc SLEW_REPORT=$(SLEW_DIR)/selftest.rpt $(SLEW_ENV) \
	  SLEW_SPEF_TYPICAL=$(SLEW_DIR)/flow_cuts/typical.spef SLEW_CUTS=$(SLEW_DIR)/flow_cuts/typical.spef.cuts \
	  $(SLEW_RUN) > $$log 2>&1; then \
	  echo "MISS the extraction with the layout flow's cut resistance passed"; status=1; \
	elif grep -q '^FAIL parasitics extracted with Via1 at ' $$log; then \
	  echo "ok   the extraction with the layout flow's cut resistance fails"; \
	else \
	  tail -3 $$log; echo "MISS the extraction with the layout flow's cut resistance did not fail on it"; status=1; \
	fi; \
	exit $$status

# the same extraction on the layout flow's database with its cut resistance, a bad input for the
# self-test (that database is read by the router's own tool)
$(SLEW_DIR)/flow_cuts/typical.spef: $(SLEW_LAYOUT)/final.odb flow/kit_spef.tcl
	mkdir -p $(@D)
	KIT_CUTS=database KIT_DB=$< KIT_SPEF=$@ $(PNR) -exit -no_splash -threads 1 flow/kit_spef.tcl \
	  >$(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; rm -f $@; exit 1; }

# Setup slack at every clock gate's enable pin at the slow corner, stage by stage, for the run
# records. Placed paths are read with the margin that the tree later takes from them (a gate sits
# up to four levels of about 0.13 ns above its registers); sign-off judges the routed gates.
GATE_STAGES ?= place cts grt final
GATE_MARGIN ?= 0.52
.PHONY: report-gate-enables
report-gate-enables: $(addprefix $(LAYOUT_DIR)/,$(addsuffix .odb,$(GATE_STAGES))) \
  $(if $(filter final,$(GATE_STAGES)),$(SLEW_PARASITICS)/slow.spef)
	@for stage in $(GATE_STAGES); do \
	  GATE_STAGE=$$stage GATE_MARGIN=$(GATE_MARGIN) GATE_SPEF=$$([ $$stage = final ] && echo $(SLEW_PARASITICS)/slow.spef) \
	    $(PNR) -exit -no_splash -threads $(THREADS) flow/gate_enables.tcl > $(LAYOUT_DIR)/gate_enables_$$stage.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/gate_enables_$$stage.log; exit 1; }; \
	  grep '^gate enables' $(LAYOUT_DIR)/gate_enables_$$stage.log; \
	done
