# synthesis, place and route, simulation and equivalence commands
SYNTH = gatesyn
PNR = laypnr
SIM = poppy sim
EQUIV = eqcheck

# synthesis at the slow corner, from the sources that design.json lists
SYNTH_NETLIST = build/dalyan_dep/synth.v
SYNTH_SDC = constraints/func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(SYNTH_NETLIST): design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $@ $(SYNTH_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Error)|FLOW-04[0-6]' $(@D)/synth.log || true

# the placed netlist of the CI flow proved equal to the RTL, in a work folder beside the
# synthesis netlist, so that each level has its own
.PHONY: ci-equiv sim
ci-equiv:
	tools/eqcheck/prove.sh $(LAYOUT_DIR)/place.odb $(dir $(SYNTH_NETLIST))equiv $(dir $(SYNTH_NETLIST))hints $(RTL_FILES)

# every run of the testbench in the simulator; one run with SIM_RUN='+test=gaps'
SIM_RUN ?=
sim:
	tools/sim.sh $(SIM_RUN)

# the including Makefile chooses the default goal
.DEFAULT_GOAL :=

# clock tree: bound the skew, or the tree builder spends about 0.9 ns of it on timing
CTS_ARGS = -max_skew 0.15

# timer warnings that the chip-level reading of the hand-off views expects
TIMER_MESSAGES = tools/timer_messages.txt
