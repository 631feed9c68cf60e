# the 160 MHz grade, dalyan_dep160: the second change's sources with the grade's own patches,
# laid out from synthesis on in a build folder of its own, on the base's outline and pins
GRADE := dalyan_dep160
GRADE_BUILD := $(ECO_BUILD)/$(GRADE)
GRADE_CORE := 2030.88 1564.92

# a routing channel east of the east column's SRAMs, which also puts their west edge on the
# global router's 7.2 um grid, and the setup margin of timing repair (specification, section
# Speed grade dalyan_dep160)
GRADE_EAST_CHANNEL := 25.28
GRADE_SETUP_MARGIN := 0.15
GRADE_CTS_ARGS ?= $(CTS_ARGS)

# The routed layout is finished by the clock fix stage (specification, section Speed grade
# dalyan_dep160). It aims at 140 ps of clock slew against the 150 ps limit and at a clk register
# skew of 0.27 ns against 0.31 ns, since it measures on the router's own extraction, whose
# figures differ from the checks' by a few picoseconds.
GRADE_CLOCK_FIX := ROUTED_NAME=routed CLOCK_FIX_SLEW=140 CLOCK_FIX_ROUNDS=3 CLOCK_FIX_SKEW=0.27
# layout figures against the grade's own planned size and clock tree targets, and the
# self-test cases of that check for the grade
GRADE_PLANNED := The planned size of the grade is
GRADE_TARGETS := Clock tree targets of the grade
GRADE_FIGURES_CASES := "planned 60,000|placed cells 68636 are" \
  "drop-planned|states no single planned size" \
  "skew clk 0.20|clk register skew 0.237 ns" \
  "skew hclk 0.010|hclk register skew 0.017 ns" \
  "window clk 0.6 0.8|u_macro/A_CLK is clocked 0.5[0-9]* ns before the clk registers"

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) ECO_VARIANTS="base eco1 eco2" \
  FIGURES_PLANNED="$(GRADE_PLANNED)" FIGURES_TARGETS="$(GRADE_TARGETS)" FIGURES_CASES='$(GRADE_FIGURES_CASES)' \
  SYNTH_NETLIST=$(GRADE_BUILD)/synth/synth.v SYNTH_SDC=$(GRADE_BUILD)/constraints/func.sdc \
  RTL_FILES="$(addprefix $(GRADE_BUILD)/,$(eco_design_files))" FLOW_SDC=$(GRADE_BUILD)/constraints/flow.sdc \
  CORE_SIZE="$(GRADE_CORE)" EAST_CHANNEL="$(GRADE_EAST_CHANNEL)" SETUP_MARGIN="$(GRADE_SETUP_MARGIN)" \
  CTS_ARGS="$(GRADE_CTS_ARGS)" $(GRADE_CLOCK_FIX)

# any target of the flow for the grade, such as grade-place or grade-layout
grade-%: $(GRADE_BUILD)/synth/synth.v $(GRADE_BUILD)/design.json FORCE
	$(GRADE_MAKE) $*

# the grade's flow through placement with its floorplan check, for CI
.PHONY: grade-ci-flow
grade-ci-flow: grade-place grade-check-floorplan

# the project's own checks on the grade's routed layout: floorplan and pins with the grade's
# channel, scan shift through every chain, the four-state run of its RTL, the layout figures
# against its own targets and the clock slew; each runs even when an earlier one fails
.PHONY: grade-checks
grade-checks: grade-layout
	@status=0; dir=$(GRADE_BUILD); \
	EAST_CHANNEL=$(GRADE_EAST_CHANNEL) CHECK_STAGE=placed CHECK_DEF=$$dir/layout/final.def $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) scripts/check_floorplan.tcl > $$dir/check_floorplan.log 2>&1 || { echo "FAIL $(GRADE) floorplan check"; status=1; }; \
	tail -3 $$dir/check_floorplan.log; \
	THREADS=$(THREADS) scripts/scan_shift.sh $$dir/layout/final.v $$dir/scan/check > $$dir/check_scan.log 2>&1 \
	  || { echo "FAIL $(GRADE) scan shift"; status=1; }; \
	grep -E '^(PASS|FAIL|chain)' $$dir/check_scan.log | tail -12; \
	python3 scripts/reset_x_files.py $$dir/reset_x --design $$dir/design.json && \
	  $(FOUR_STATE_SIM) $$dir/reset_x/files.f reset_x_tb > $$dir/check_reset_x.log 2>&1 && \
	  grep -q '^PASS reset' $$dir/check_reset_x.log || { echo "FAIL $(GRADE) four-state reset run"; status=1; }; \
	grep -E '^(PASS|FAIL)' $$dir/check_reset_x.log | tail -3; \
	LAYOUT_DIR=$$dir/layout FLOW_SDC=$$dir/constraints/flow.sdc FIGURES_DB=$$dir/layout/final.odb \
	  FIGURES_SPEF=$$dir/layout/final.spef FIGURES_CLOCKS=$$dir/layout/figures_clock.rpt \
	  FIGURES_PLANNED="$(GRADE_PLANNED)" FIGURES_TARGETS="$(GRADE_TARGETS)" \
	  $(PNR) -exit -no_splash -threads $(THREADS) scripts/layout_figures.tcl > $$dir/check_figures.log 2>&1 \
	  || { echo "FAIL $(GRADE) layout figures"; status=1; }; \
	grep -E '^(figure|FAIL|layout figures)' $$dir/check_figures.log; \
	$(MAKE) --no-print-directory check-clock-slew SLEW_LAYOUT=$$dir/layout SLEW_CONSTRAINTS=$$dir/constraints/ \
	  || { echo "FAIL $(GRADE) clock slew"; status=1; }; \
	exit $$status
