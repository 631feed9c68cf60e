TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all synth floorplan place cts grt drt gds layout ci-flow check-floorplan check-floorplan-selftest picture clean-layout

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD ?= build
LAYOUT_DIR := $(BUILD)/layout
FLOW_SDC ?= constraints/flow.sdc
SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)
OPENROAD ?= openroad
PYTHON_EXE ?= python3
THREADS ?= 8
CTS_ARGS ?=
PIN_ORDER ?= flow/pin_order.txt
ROUTED_NAME ?= final
export PLATFORM_DIR LAYOUT_DIR FLOW_SDC SYNTH_NETLIST CTS_ARGS PIN_ORDER CORE_SIZE BAND_HEIGHTS HELD_OUTLINE EAST_CHANNEL SETUP_MARGIN ROUTED_NAME \
  CLOCK_FIX_SLEW CLOCK_FIX_ROUNDS CLOCK_FIX_SKEW CLOCK_FIX_GATE_BUFFER CLOCK_FIX_SRAM_EARLY SPARE_PLAN

all: place

synth: $(SYNTH_NETLIST)

$(LAYOUT_DIR):
	mkdir -p $@

# A stage is redone only when the checksum of its inputs changes. The .sum file keeps its date
# while the content stays the same, so make looks no further than it. A fourth argument names a
# script that works on the stage's database after it, within the same target.
define stage
$(LAYOUT_DIR)/$(1).sum: $(2) FORCE | $(LAYOUT_DIR)
	@{ sha256sum $$(filter-out FORCE,$$^); echo "$$(PNR) $$(THREADS) $$(PLATFORM_DIR) $$(CTS_ARGS)$$(if $$(CORE_SIZE), core $$(CORE_SIZE))$$(if $$(BAND_HEIGHTS), bands $$(BAND_HEIGHTS))$$(if $$(EAST_CHANNEL), east channel $$(EAST_CHANNEL))$$(if $$(SETUP_MARGIN), setup margin $$(SETUP_MARGIN))$$(if $$(filter clock_fix,$(1)), clock fix $$(CLOCK_FIX_SLEW) $$(CLOCK_FIX_ROUNDS) $$(CLOCK_FIX_SKEW)$$(if $$(CLOCK_FIX_GATE_BUFFER), $$(CLOCK_FIX_GATE_BUFFER))$$(if $$(CLOCK_FIX_SRAM_EARLY), sram $$(CLOCK_FIX_SRAM_EARLY)))"; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(LAYOUT_DIR)/$(or $(3),$(1)).odb $(LAYOUT_DIR)/$(or $(3),$(1)).def &: $(LAYOUT_DIR)/$(1).sum
	$$(PNR) -exit -no_splash -threads $$(THREADS) flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log$(if $(4),; \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) flow/$(4).tcl 2>&1 | tee $(LAYOUT_DIR)/$(4).log)
	@test -s $(LAYOUT_DIR)/$(or $(3),$(1)).odb && test -s $(LAYOUT_DIR)/$(or $(3),$(1)).def
endef

# SRAM timing views
# The flow platform's copies of the SRAM Liberty give A_DOUT a max_capacitance of "6.4e-14" in a
# library whose unit is the pF, which the placer took as no load at all. The kit's own views give
# the 64 fF that sign-off reads, so the flow takes those.
SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_VIEWS := $(foreach size,64x64 256x64,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
  $(LAYOUT_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(corner).lib))

$(LAYOUT_DIR)/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	mkdir -p $(@D)
	grep -q 'max_capacitance  *: *0.064' $<
	cp $< $@

LIBERTY_TCL := flow/liberty.tcl $(SRAM_VIEWS)
$(eval $(call stage,floorplan,$(SYNTH_NETLIST) $(LIBERTY_TCL) flow/floorplan.tcl))
$(eval $(call stage,macros,$(LAYOUT_DIR)/floorplan.odb $(LIBERTY_TCL) flow/macros.tcl))
$(eval $(call stage,pins,$(LAYOUT_DIR)/macros.odb $(LIBERTY_TCL) $(PIN_ORDER) flow/pins.tcl))
$(eval $(call stage,scan_swap,$(LAYOUT_DIR)/pins.odb $(LIBERTY_TCL) flow/scan_swap.tcl))
$(eval $(call stage,power_grid,$(LAYOUT_DIR)/scan_swap.odb $(LIBERTY_TCL) flow/power_grid.tcl))
# spare cells right after global placement, where SPARE_PLAN names a plan (the derivative), so that
# the scan stitch takes their flops into the chains
$(eval $(call stage,global_place,$(LAYOUT_DIR)/power_grid.odb $(LIBERTY_TCL) $(SDC_FILES) flow/timing.tcl flow/global_place.tcl$(if \
  $(SPARE_PLAN), $(SPARE_PLAN) flow/spares.tcl),,$(if $(SPARE_PLAN),spares)))
$(eval $(call stage,scan_stitch,$(LAYOUT_DIR)/global_place.odb $(LIBERTY_TCL) flow/scan_stitch.tcl))
$(eval $(call stage,place,$(LAYOUT_DIR)/scan_stitch.odb $(LIBERTY_TCL) $(SDC_FILES) flow/timing.tcl flow/place.tcl))

CORNERS_TCL := flow/corners.tcl $(SRAM_VIEWS)
TIMING_TCL := $(SDC_FILES) flow/timing.tcl flow/report.tcl
$(eval $(call stage,clock_tree,$(LAYOUT_DIR)/place.odb $(CORNERS_TCL) $(TIMING_TCL) flow/clock_tree.tcl))
$(eval $(call stage,cts,$(LAYOUT_DIR)/clock_tree.odb $(CORNERS_TCL) $(TIMING_TCL) flow/cts.tcl))
$(eval $(call stage,grt,$(LAYOUT_DIR)/cts.odb $(CORNERS_TCL) $(TIMING_TCL) flow/grt.tcl))
$(eval $(call stage,drt,$(LAYOUT_DIR)/grt.odb $(CORNERS_TCL) $(TIMING_TCL) flow/drt.tcl,$(ROUTED_NAME)))

# a clock fix stage on the routed database, where ROUTED_NAME asks for one (the grade)
ifneq ($(ROUTED_NAME),final)
$(eval $(call stage,clock_fix,$(LAYOUT_DIR)/$(ROUTED_NAME).odb $(CORNERS_TCL) $(TIMING_TCL) flow/clock_fix.tcl scripts/scale_spef.py,final))
endif

# routed netlist and parasitics, written with the routed database
$(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb
	@test -s $@

# GDS of the routed layout with the cells' and SRAMs' own layouts
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LAYOUT_DIR)/gds.log
	@test -s $@

floorplan: $(LAYOUT_DIR)/power_grid.odb

place: $(LAYOUT_DIR)/place.odb

cts: $(LAYOUT_DIR)/cts.odb

grt: $(LAYOUT_DIR)/grt.odb

drt: $(LAYOUT_DIR)/final.odb

gds layout: $(LAYOUT_DIR)/final.gds

# checks
CHECK = $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_DIR)/floorplan.def $(CHECK) 2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log
	CHECK_STAGE=placed CHECK_DEF=$(LAYOUT_DIR)/place.def $(CHECK) 2>&1 | tee $(LAYOUT_DIR)/check_placed.log

# each case must fail on the check named in its header, or the check is a miss
check-floorplan-selftest: | $(LAYOUT_DIR)
	@status=0; \
	for case in tests/cases/floorplan_*.def; do \
	  stage=$$(sed -n 's/^# stage: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_STAGE=$$stage CHECK_DEF=$$case $(CHECK) >$(LAYOUT_DIR)/selftest.log 2>&1; then \
	    echo "MISS $$case passed the floorplan check"; status=1; \
	  elif grep -qF "FAIL $$expect" $(LAYOUT_DIR)/selftest.log; then \
	    echo "ok   $$case fails: $$expect"; \
	  else \
	    echo "MISS $$case did not fail on: $$expect"; tail -3 $(LAYOUT_DIR)/selftest.log; status=1; \
	  fi; \
	done; \
	exit $$status

ci-flow: place check-floorplan check-floorplan-selftest

# picture of the routed layout
picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/picture.log
	@test -s $@

# pin order from the floorplan regions, written once and then kept as the block's own
.PHONY: pin-order
pin-order: $(LAYOUT_DIR)/macros.odb
	$(PNR) -exit -no_splash -threads $(THREADS) scripts/pin_order.tcl 2>&1 | tee $(LAYOUT_DIR)/pin_order.log

clean-layout:
	rm -rf $(LAYOUT_DIR)

# cells, registers and area of each unit, and the cells that each layout stage adds
# (reads the synthesized netlist and the stage DEFs as built, and builds nothing)
UNIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,64x64 256x64,$(SRAM_LIB_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
LAYOUT_STAGES := floorplan scan_swap global_place scan_stitch place clock_tree cts grt final
.PHONY: unit-sizes
unit-sizes:
	python3 scripts/unit_sizes.py $(SYNTH_NETLIST) $(UNIT_LIBERTY) \
	  --stages $(foreach stage,$(LAYOUT_STAGES),$(stage)=$(LAYOUT_DIR)/$(stage).def)

include scripts/parasitics.mk
include scripts/checks.mk
include scripts/eco.mk
include scripts/proofs.mk
include scripts/grade.mk
include scripts/dalyan_dep4.mk
include scripts/dalyan_dep4_metal.mk

# the whole sign-off of the base revision: every stage to GDS, the sign-off command and the
# project's own checks; each runs even when an earlier one fails, and the target fails at the end
SIGNOFF_CHECKS = check-floorplan check-scan check-scan-selftest check-reset-x check-reset-x-selftest check-layout-figures \
  check-layout-figures-selftest check-supply-shapes-selftest eco1-checks eco2-checks

# the whole sign-off of every revision and level: the base to GDS, both late changes on its
# routed database, the grade and the four-lane derivative from their own synthesis
# (SIGNOFF_GRADE= and SIGNOFF_DEP4= leave them out), the sign-off command on each
# (SIGNOFF_FLAGS=--release for the release), the project's own checks and the hand-off views'; each
# runs even when an earlier one fails, and the target fails at the end. The layouts are built
# one after another; SIGNOFF_PARALLEL sign-off runs go side by side, each with its own log in
# build/signoff_logs.
SIGNOFF_VARIANTS ?= base eco1 eco2
SIGNOFF_GRADE ?= $(GRADE)
SIGNOFF_GRADE_CHECKS = grade-checks grade-check-layout-figures-selftest grade-check-clock-slew-selftest
SIGNOFF_DEP4 ?= $(DEP4)
SIGNOFF_DEP4_CHECKS = dep4-checks dep4-selftests dep4-dispatch-check dep4-dispatch-check-selftest dep4-mutant-proofs \
  dep4-mutant-proofs-selftest dep4-mutant-reset dep4-power-proofs dep4-power-proofs-selftest dep4-report-gate-enables \
  dep4-clock-tree-record dep4-power-record dep4-power-record-selftest
# the metal-only change on the derivative's stepping (SIGNOFF_METAL= leaves it out)
SIGNOFF_METAL ?= $(METAL)
SIGNOFF_METAL_CHECKS = metal-checks metal-report-gate-enables metal-eco-selftest
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 2
# the hand-off views of every level read at a chip-level top against the sign-off runs above, with
# the self-tests of the views' checks and of that reading; only when every level is signed off
SIGNOFF_HANDOFF ?= $(if $(and $(filter base,$(SIGNOFF_VARIANTS)),$(filter eco2,$(SIGNOFF_VARIANTS)),$(SIGNOFF_GRADE),$(SIGNOFF_DEP4),$(SIGNOFF_METAL)),handoff-checks)
signoff_integration = INTEGRATION_SIGNOFF_base=$(BUILD)/signoff/dalyan_dep-base INTEGRATION_SIGNOFF_eco2=$(BUILD)/signoff/dalyan_dep-eco2 \
  INTEGRATION_SIGNOFF_$(GRADE)=$(BUILD)/signoff/$(GRADE) INTEGRATION_SIGNOFF_$(DEP4)=$(BUILD)/signoff/$(DEP4) \
  INTEGRATION_SIGNOFF_$(METAL)=$(BUILD)/signoff/$(METAL)
signoff_runs = $(foreach variant,$(SIGNOFF_VARIANTS),dalyan_dep:$(variant)) $(foreach level,$(SIGNOFF_GRADE) $(SIGNOFF_DEP4) $(SIGNOFF_METAL),$(level):)
.PHONY: signoff
signoff: layout picture eco1-layout eco2-layout $(ECO_BUILD)/eco1/layout/final.png $(ECO_BUILD)/eco2/layout/final.png \
  $(if $(SIGNOFF_GRADE),grade-layout grade-picture) $(if $(SIGNOFF_DEP4),dep4-layout dep4-picture) $(if $(SIGNOFF_METAL),metal-layout metal-picture)
	@status=0; runs=; mkdir -p $(BUILD)/signoff_logs; \
	for run in $(signoff_runs); do \
	  config=$${run%%:*}; variant=$${run#*:}; name=$$config$${variant:+-$$variant}; \
	  while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do sleep 5; done; \
	  echo "sign-off of $$name started $$(date +%H:%M:%S)"; \
	  signoff run signoff/$$config.toml $${variant:+-D variant=$$variant} -j $(THREADS) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff_logs/$$name.log 2>&1 & \
	  runs="$$runs $$!:$$name"; \
	done; \
	for run in $$runs; do \
	  wait $${run%%:*} || status=1; \
	  echo "sign-off of $${run#*:}: $$(tail -1 $(BUILD)/signoff_logs/$${run#*:}.log)"; \
	done; \
	for check in $(SIGNOFF_CHECKS) $(if $(SIGNOFF_GRADE),$(SIGNOFF_GRADE_CHECKS)) $(if $(SIGNOFF_DEP4),$(SIGNOFF_DEP4_CHECKS)) $(if $(SIGNOFF_METAL),$(SIGNOFF_METAL_CHECKS)) \
	  $(SIGNOFF_HANDOFF); do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=final $(signoff_integration) || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

include scripts/handoff.mk
include scripts/integration.mk
