# the metal-only change dalyan_dep4_metal: the derivative's routed stepping with its spare gates
# rewired to the changed RTL, nothing placed, removed, moved or resized
METAL := dalyan_dep4_metal
METAL_BUILD := $(ECO_BUILD)/$(METAL)
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_START := $(DEP4_BUILD)/layout
METAL_THREADS ?= $(THREADS)

$(METAL_BUILD)/constraints/flow.sdc: $(METAL_BUILD)/applied
	@test -s $@

# connection changes of the spares, checked against the synthesis of the changed RTL
$(METAL_LAYOUT)/patch.tcl: $(METAL_START)/final.v $(METAL_START)/final.def $(METAL_BUILD)/synth/synth.v \
  scripts/metal_eco.py scripts/eco_patch.py
	mkdir -p $(@D)
	PYTHONHASHSEED=0 python3 scripts/metal_eco.py --old $(METAL_START)/final.v --def $(METAL_START)/final.def \
	  --new $(METAL_BUILD)/synth/synth.v --liberty $(eco_stdcell)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --tcl $@.new --summary $(@D)/patch.json > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log
	mv $@.new $@

$(METAL_LAYOUT)/eco.sum: $(METAL_LAYOUT)/patch.tcl $(METAL_START)/final.odb flow/metal_eco.tcl flow/corners.tcl \
  flow/timing.tcl flow/report.tcl $(METAL_BUILD)/constraints/flow.sdc FORCE
	@{ sha256sum $(filter-out FORCE,$^); echo "$(PNR) $(METAL_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(METAL) layout: inputs changed"; fi

$(METAL_LAYOUT)/final.odb $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final.spef &: $(METAL_LAYOUT)/eco.sum
	mkdir -p $(METAL_LAYOUT)/lib
	cp $(METAL_START)/lib/*.lib $(METAL_LAYOUT)/lib/
	cp $(METAL_START)/outline.tcl $(METAL_START)/regions.tcl $(METAL_LAYOUT)/
	LAYOUT_DIR=$(METAL_LAYOUT) FLOW_SDC=$(METAL_BUILD)/constraints/flow.sdc METAL_START_DB=$(METAL_START)/final.odb \
	  METAL_PATCH=$(METAL_LAYOUT)/patch.tcl \
	  $(PNR) -exit -no_splash -threads $(METAL_THREADS) flow/metal_eco.tcl 2>&1 | tee $(METAL_LAYOUT)/eco.log
	@test -s $(METAL_LAYOUT)/final.odb && test -s $(METAL_LAYOUT)/final.def

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def flow/gds.py
	LAYOUT_DIR=$(METAL_LAYOUT) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(METAL_LAYOUT)/gds.log
	@test -s $@

$(METAL_LAYOUT)/final.png: $(METAL_LAYOUT)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(METAL_LAYOUT)/picture.log 2>&1
	@test -s $@

# the spare groups on the stepping, and the spares that the change has taken
spare_picture_views := --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
$(METAL_START)/spares.png: $(METAL_START)/final.def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $< --png $@ $(spare_picture_views)

$(METAL_LAYOUT)/spares.png: $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/patch.tcl scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $< --png $@ --metal $(METAL_LAYOUT)/patch.json $(spare_picture_views)

.PHONY: metal-layout metal-picture metal-checks metal-report-gate-enables
metal-layout: $(METAL_LAYOUT)/final.gds $(METAL_BUILD)/design.json

metal-picture: $(METAL_LAYOUT)/final.png $(METAL_LAYOUT)/spares.png $(METAL_START)/spares.png

# The project's own checks on the changed layout: floorplan and pins, scan shift through every
# chain, the four-state run of the changed RTL with its own ID, the layout figures and the clock
# slew at every tree pin, since the router moves neighbours and clock trunks too. Each runs even
# when an earlier one fails.
metal-checks: metal-layout
	@status=0; dir=$(METAL_BUILD); \
	CHECK_STAGE=placed CHECK_DEF=$$dir/layout/final.def $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) scripts/check_floorplan.tcl > $$dir/check_floorplan.log 2>&1 || { echo "FAIL $(METAL) floorplan check"; status=1; }; \
	tail -3 $$dir/check_floorplan.log; \
	THREADS=$(THREADS) scripts/scan_shift.sh $$dir/layout/final.v $$dir/scan/check > $$dir/check_scan.log 2>&1 \
	  || { echo "FAIL $(METAL) scan shift"; status=1; }; \
	grep -E '^(PASS|FAIL|chain)' $$dir/check_scan.log | tail -12; \
	python3 scripts/reset_x_files.py $$dir/reset_x --design $$dir/design.json && \
	  $(FOUR_STATE_SIM) $$dir/reset_x/files.f reset_x_tb > $$dir/check_reset_x.log 2>&1 && \
	  grep -q '^PASS reset' $$dir/check_reset_x.log || { echo "FAIL $(METAL) four-state reset run"; status=1; }; \
	grep -E '^(PASS|FAIL)' $$dir/check_reset_x.log | tail -3; \
	LAYOUT_DIR=$$dir/layout FLOW_SDC=$$dir/constraints/flow.sdc FIGURES_DB=$$dir/layout/final.odb \
	  FIGURES_SPEF=$$dir/layout/final.spef FIGURES_CLOCKS=$$dir/layout/figures_clock.rpt \
	  FIGURES_PLANNED="$(DEP4_PLANNED)" FIGURES_TARGETS="$(DEP4_TARGETS)" \
	  $(PNR) -exit -no_splash -threads $(THREADS) scripts/layout_figures.tcl > $$dir/check_figures.log 2>&1 \
	  || { echo "FAIL $(METAL) layout figures"; status=1; }; \
	grep -E '^(figure|FAIL|layout figures)' $$dir/check_figures.log; \
	$(MAKE) --no-print-directory check-clock-slew SLEW_LAYOUT=$$dir/layout SLEW_CONSTRAINTS=$$dir/constraints/ \
	  || { echo "FAIL $(METAL) clock slew"; status=1; }; \
	exit $$status

# setup slack at the clock gates' enables on the changed layout, the slot gates among them, on the
# kit's extraction at the slow corner
metal-report-gate-enables: metal-layout $(METAL_LAYOUT)/kit_parasitics/slow.spef
	GATE_STAGE=final GATE_MARGIN=0 GATE_SPEF=$(METAL_LAYOUT)/kit_parasitics/slow.spef LAYOUT_DIR=$(METAL_LAYOUT) \
	  FLOW_SDC=$(METAL_BUILD)/constraints/flow.sdc \
	  $(PNR) -exit -no_splash -threads $(THREADS) flow/gate_enables.tcl > $(METAL_LAYOUT)/gate_enables_final.log 2>&1 \
	  || { tail -5 $(METAL_LAYOUT)/gate_enables_final.log; exit 1; }
	@grep '^gate enables' $(METAL_LAYOUT)/gate_enables_final.log

# The patch's own simulation check must fail when the changed RTL asks for a zero test that the
# spares do not build: here one of bits 25:12 only, so that a product of 2048 differs.
METAL_SELFTEST := $(METAL_BUILD)/selftest
.PHONY: metal-eco-selftest
metal-eco-selftest: $(METAL_BUILD)/applied $(METAL_START)/final.v $(METAL_START)/final.def
	@rm -rf $(METAL_SELFTEST); mkdir -p $(METAL_SELFTEST)
	@cp -r $(METAL_BUILD)/rtl $(METAL_SELFTEST)/
	@patch -d $(METAL_SELFTEST) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
	  < tests/cases/metal_zero_test_short.patch > /dev/null
	@$(MAKE) --no-print-directory -f $(TOOLS_MK) SYNTH_NETLIST=$(METAL_SELFTEST)/synth/synth.v \
	  SYNTH_SDC=$(METAL_BUILD)/constraints/func.sdc \
	  RTL_FILES="$(addprefix $(METAL_SELFTEST)/,$(eco_design_files))" \
	  $(METAL_SELFTEST)/synth/synth.v > $(METAL_SELFTEST)/synth.log 2>&1 || { tail -5 $(METAL_SELFTEST)/synth.log; exit 1; }
	@if PYTHONHASHSEED=0 python3 scripts/metal_eco.py --old $(METAL_START)/final.v --def $(METAL_START)/final.def \
	  --new $(METAL_SELFTEST)/synth/synth.v --liberty $(eco_stdcell)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --tcl $(METAL_SELFTEST)/patch.tcl --summary $(METAL_SELFTEST)/patch.json > $(METAL_SELFTEST)/patch.log 2>&1; then \
	  echo "MISS the short zero test passed the patch check"; exit 1; \
	elif grep -q 'patched netlist differs from the new one at' $(METAL_SELFTEST)/patch.log; then \
	  grep -m1 'differs' $(METAL_SELFTEST)/patch.log | cut -c1-200; echo "ok   the short zero test fails the patch check"; \
	else \
	  tail -3 $(METAL_SELFTEST)/patch.log; echo "MISS the short zero test did not fail on the simulation check"; exit 1; \
	fi
