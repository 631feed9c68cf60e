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
# layout figures against the grade's own planned size and clock tree targets, and the
# self-test cases of that check for the grade
GRADE_PLANNED := The planned size of the grade is
GRADE_TARGETS := Clock tree targets of the grade
GRADE_FIGURES_CASES := "planned 60,000|placed cells 68356 are" \
  "drop-planned|states no single planned size" \
  "skew clk 0.20|clk register skew 0.234 ns" \
  "skew hclk 0.010|hclk register skew 0.016 ns" \
  "window clk 0.6 0.8|u_macro/A_CLK is clocked 0.5[0-9]* ns before the clk registers"

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) ECO_VARIANTS="base eco1 eco2" \
  FIGURES_PLANNED="$(GRADE_PLANNED)" FIGURES_TARGETS="$(GRADE_TARGETS)" FIGURES_CASES='$(GRADE_FIGURES_CASES)' \
  SYNTH_NETLIST=$(GRADE_BUILD)/synth/synth.v SYNTH_SDC=$(GRADE_BUILD)/constraints/func.sdc \
  RTL_FILES="$(addprefix $(GRADE_BUILD)/,$(eco_design_files))" FLOW_SDC=$(GRADE_BUILD)/constraints/flow.sdc \
  CORE_SIZE="$(GRADE_CORE)" EAST_CHANNEL="$(GRADE_EAST_CHANNEL)" SETUP_MARGIN="$(GRADE_SETUP_MARGIN)"

# any target of the flow for the grade, such as grade-place or grade-layout
grade-%: $(GRADE_BUILD)/synth/synth.v $(GRADE_BUILD)/design.json FORCE
	$(GRADE_MAKE) $*
