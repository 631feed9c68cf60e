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

check-reset-x:
	python3 scripts/reset_x_files.py $(RESET_X_DIR)/check
	$(FOUR_STATE_SIM) $(RESET_X_DIR)/check/files.f reset_x_tb 2>&1 | tee $(RESET_X_DIR)/check.log
	@grep -q '^PASS reset' $(RESET_X_DIR)/check.log

# a copy of the top with the output stage's reset tied high must fail on ret_last
check-reset-x-selftest:
	python3 scripts/reset_x_files.py $(RESET_X_DIR)/selftest --break-reset u_ret_out
	@if $(FOUR_STATE_SIM) $(RESET_X_DIR)/selftest/files.f reset_x_tb >$(RESET_X_DIR)/selftest.log 2>&1; then \
	  echo "MISS the RTL without the output stage's reset passed"; exit 1; \
	elif grep -qE "^FAIL .*: ret_last is x" $(RESET_X_DIR)/selftest.log; then \
	  grep -m3 '^FAIL' $(RESET_X_DIR)/selftest.log; echo "ok   the RTL without the output stage's reset fails"; \
	else \
	  tail -20 $(RESET_X_DIR)/selftest.log; echo "MISS the RTL without the output stage's reset did not fail on ret_last"; exit 1; \
	fi

# figures of the final layout that sign-off does not judge: placed cells against the planned
# size, utilization without the keep-out, insertion delay and skew, and the SRAM clock branches
FIGURES_STAGE ?= final
FIGURES = FIGURES_DB=$(LAYOUT_DIR)/$(FIGURES_STAGE).odb FIGURES_SPEF=$(LAYOUT_DIR)/$(FIGURES_STAGE).spef \
  $(PNR) -exit -no_splash -threads $(THREADS) scripts/layout_figures.tcl
.PHONY: check-layout-figures check-layout-figures-selftest
check-layout-figures: $(LAYOUT_DIR)/$(FIGURES_STAGE).odb
	FIGURES_CLOCKS=$(LAYOUT_DIR)/figures_clock.rpt $(FIGURES) 2>&1 | tee $(LAYOUT_DIR)/figures.log

# copies of the specification, each with one target changed, must fail on that target
FIGURES_CASES = "planned 60,000|placed cells 65334 are" \
  "drop-planned|states no single planned size" \
  "skew clk 0.20|clk register skew 0.260 ns" \
  "skew hclk 0.030|hclk register skew 0.038 ns" \
  "window clk 0.6 0.8|u_macro/A_CLK is clocked 0.5[0-9]* ns before the clk registers' mean"
check-layout-figures-selftest: $(LAYOUT_DIR)/$(FIGURES_STAGE).odb
	@status=0; \
	for case in $(FIGURES_CASES); do \
	  change=$${case%%|*}; expect=$${case#*|}; \
	  python3 scripts/spec_variant.py doc/spec.rst $(LAYOUT_DIR)/selftest_spec.rst $$change || exit 1; \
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
