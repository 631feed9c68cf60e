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
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) ECO_VARIANTS="base eco1 eco2" \
  SYNTH_NETLIST=$(GRADE_BUILD)/synth/synth.v SYNTH_SDC=$(GRADE_BUILD)/constraints/func.sdc \
  RTL_FILES="$(addprefix $(GRADE_BUILD)/,$(eco_design_files))" FLOW_SDC=$(GRADE_BUILD)/constraints/flow.sdc \
  CORE_SIZE="$(GRADE_CORE)" EAST_CHANNEL="$(GRADE_EAST_CHANNEL)" SETUP_MARGIN="$(GRADE_SETUP_MARGIN)"

# any target of the flow for the grade, such as grade-place or grade-layout
grade-%: $(GRADE_BUILD)/synth/synth.v $(GRADE_BUILD)/design.json FORCE
	$(GRADE_MAKE) $*
