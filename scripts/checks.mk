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

# figures of the final layout that sign-off does not judge: placed cells against the plan,
# utilization without the keep-out, insertion delay and skew, and the SRAM clock branches
FIGURES_STAGE ?= final
.PHONY: check-layout-figures
check-layout-figures: $(LAYOUT_DIR)/$(FIGURES_STAGE).odb
	FIGURES_DB=$< FIGURES_SPEF=$(LAYOUT_DIR)/$(FIGURES_STAGE).spef FIGURES_CLOCKS=$(LAYOUT_DIR)/figures_clock.rpt \
	  $(PNR) -exit -no_splash -threads $(THREADS) scripts/layout_figures.tcl 2>&1 | tee $(LAYOUT_DIR)/figures.log
