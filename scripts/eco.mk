# late changes, each a copy of the frozen sources with the patches of eco/ applied in order
# (make -f scripts/eco.mk eco2-synth, or included after tools/tools.mk)

TOOLS_MK ?= tools/tools.mk
ECO_BUILD ?= build
ECO_SOURCES := rtl model tb constraints
ECO_VARIANTS := base eco1 eco2 dalyan_dep160 dalyan_dep4 dalyan_dep4_metal
ECO_RUNS ?= all

eco_patches_base :=
eco_patches_eco1 := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
eco_patches_eco2 := $(eco_patches_eco1) eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/bench.patch eco/eco2/constraints.patch

# the 160 MHz grade: the second change's sources with the grade's own patches
eco_patches_dalyan_dep160 := $(eco_patches_eco2) $(wildcard grade/rtl.patch) grade/constraints.patch
eco_clocks_dalyan_dep160 := clk=6.25

# the four-lane derivative: the second change's sources with four lanes and its own bench patches
eco_patches_dalyan_dep4 := $(eco_patches_eco2) dalyan_dep4/rtl.patch dalyan_dep4/rtl_power.patch dalyan_dep4/bench.patch dalyan_dep4/bench_fourth_slot.patch

# the metal-only change of the derivative: a rounded amplitude of 0 records no return, and ID 0x44455002
eco_patches_dalyan_dep4_metal := $(eco_patches_dalyan_dep4) dalyan_dep4/metal/rtl.patch dalyan_dep4/metal/model.patch \
  dalyan_dep4/metal/bench.patch

eco_design_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
eco_sources := $(shell find $(ECO_SOURCES) -type f)

# bench sources as the testbench build takes them, SRAM models from the PDK
eco_sram_models := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
eco_bench_runs := $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' '~')

.PHONY: $(ECO_VARIANTS) $(addsuffix -synth,$(ECO_VARIANTS)) $(addsuffix -bench,$(ECO_VARIANTS))

# A hunk that does not apply exactly, with no fuzz, fails the copy. Offsets are accepted.
define eco_variant
$(ECO_BUILD)/$(1)/applied: $(eco_sources) $(eco_patches_$(1)) scripts/eco.mk
	rm -rf $(addprefix $(ECO_BUILD)/$(1)/,$(ECO_SOURCES))
	mkdir -p $(ECO_BUILD)/$(1)
	cp -r $(ECO_SOURCES) $(ECO_BUILD)/$(1)/
	for patch in $(eco_patches_$(1)); do \
	  echo "applying $$$$patch"; \
	  patch -d $(ECO_BUILD)/$(1) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$$$patch || exit 1; \
	done
	touch $$@

$(1): $(ECO_BUILD)/$(1)/applied

# trial synthesis by the project's synthesis rule, pointed at the copy
$(ECO_BUILD)/$(1)/synth/synth.v: $(ECO_BUILD)/$(1)/applied
	$$(MAKE) -f $(TOOLS_MK) SYNTH_NETLIST=$$@ SYNTH_SDC=$(ECO_BUILD)/$(1)/constraints/func.sdc \
	  RTL_FILES="$(addprefix $(ECO_BUILD)/$(1)/,$(eco_design_files))" $$@

$(1)-synth: $(ECO_BUILD)/$(1)/synth/synth.v

# testbench, all runs or those of ECO_RUNS (names as in +test=NAME)
$(ECO_BUILD)/$(1)/bench/Vdalyan_dep_tb: $(ECO_BUILD)/$(1)/applied
	cd $(ECO_BUILD)/$(1) && verilator --binary --timing -Wno-fatal -j 4 +define+FUNCTIONAL -Itb \
	  rtl/dep_pkg.sv model/*.sv $(filter-out rtl/dep_pkg.sv,$(eco_design_files)) tb/models/*.sv $(eco_sram_models) tb/*.sv \
	  --top-module dalyan_dep_tb --Mdir bench > bench.log 2>&1 || { grep %Error bench.log | head -20; exit 1; }

$(1)-bench: $(ECO_BUILD)/$(1)/bench/Vdalyan_dep_tb
	@cd $(ECO_BUILD)/$(1) && failed=0; \
	for run in $(eco_bench_runs); do \
	  args=$$$$(echo $$$$run | tr '~' ' '); \
	  name=$$$$(echo $$$$args | sed 's/+test=\([a-z_]*\).*/\1/'); \
	  if [ "$(ECO_RUNS)" != all ] && ! echo " $(ECO_RUNS) " | grep -q " $$$$name "; then continue; fi; \
	  start=$$$$(date +%s); \
	  verdict=FAIL; \
	  if bench/Vdalyan_dep_tb $$$$args > run_$$$$name.log 2>&1 && grep -q '^BENCH PASS' run_$$$$name.log; then verdict=pass; fi; \
	  [ $$$$verdict = pass ] || failed=1; \
	  echo "$(1) $$$$name $$$$verdict $$$$(( $$$$(date +%s) - start )) s"; \
	done; exit $$$$failed
endef

$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_variant,$(variant))))

# cells and registers by module, each change against the netlist it applies to
eco_liberty := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,64x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

$(ECO_BUILD)/eco1/cells.txt: $(ECO_BUILD)/base/synth/synth.v $(ECO_BUILD)/eco1/synth/synth.v scripts/eco_cells.py
	python3 scripts/eco_cells.py $(filter %.v,$^) $(eco_liberty) > $@.new
	mv $@.new $@

$(ECO_BUILD)/eco2/cells.txt: $(ECO_BUILD)/eco1/synth/synth.v $(ECO_BUILD)/eco2/synth/synth.v scripts/eco_cells.py
	python3 scripts/eco_cells.py $(filter %.v,$^) $(eco_liberty) > $@.new
	mv $@.new $@

.PHONY: eco-cells
eco-cells: $(ECO_BUILD)/eco1/cells.txt $(ECO_BUILD)/eco2/cells.txt
	cat $^

# design description of a change, pointing at its copy
$(ECO_BUILD)/%/design.json: $(ECO_BUILD)/%/applied design.json scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(ECO_BUILD)/$* $(eco_clocks_$*) > $@.new
	mv $@.new $@

# layout of a change: a patch of the routed database of the revision it applies to, from the
# synthesis of its RTL, placed and routed on that database alone
ECO_THREADS ?= 8
eco_start_eco1 := build/layout
eco_start_eco2 := $(ECO_BUILD)/eco1/layout
eco_stdcell := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
eco_sram_views := $(wildcard build/layout/lib/*.lib)

# the first change keeps the flop placement with which it was signed off
eco_flops_eco1 := scan
eco_flops_eco2 := logic

# the second change picks its flops' clock nets by their arrival on the start's own extraction
eco_clock_nets_eco2 := $(ECO_BUILD)/eco2/layout/clock_nets.rpt
eco_patch_options_eco2 := --clock-arrivals $(eco_clock_nets_eco2) --spec doc/spec.rst

$(eco_clock_nets_eco2): $(eco_start_eco2)/final.odb $(eco_start_eco2)/final.spef $(ECO_BUILD)/eco1/constraints/flow.sdc \
  flow/eco_clock_nets.tcl flow/corners.tcl flow/timing.tcl flow/report.tcl
	mkdir -p $(@D)
	LAYOUT_DIR=$(eco_start_eco2) FLOW_SDC=$(ECO_BUILD)/eco1/constraints/flow.sdc CLOCK_NETS_DB=$(eco_start_eco2)/final.odb \
	  CLOCK_NETS_SPEF=$(eco_start_eco2)/final.spef CLOCK_NETS_REPORT=$@.new \
	  $(PNR) -exit -no_splash -threads $(ECO_THREADS) flow/eco_clock_nets.tcl > $(@D)/clock_nets.log 2>&1
	@grep -q '^window clk ' $@.new && grep -q '^upper ' $@.new
	mv $@.new $@

define eco_layout
$(ECO_BUILD)/$(1)/layout/patch.tcl: $(eco_start_$(1))/final.v $(eco_start_$(1))/final.def $(ECO_BUILD)/$(1)/synth/synth.v scripts/eco_patch.py \
  $(eco_clock_nets_$(1)) $(if $(eco_clock_nets_$(1)),doc/spec.rst)
	mkdir -p $$(@D)
	PYTHONHASHSEED=0 python3 scripts/eco_patch.py --old $(eco_start_$(1))/final.v --def $(eco_start_$(1))/final.def \
	  --new $(ECO_BUILD)/$(1)/synth/synth.v --liberty $(eco_stdcell)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(eco_stdcell)/lef/sg13g2_stdcell.lef --prefix $(1) --flops-by $(eco_flops_$(1)) $(eco_patch_options_$(1)) \
	  --tcl $$@.new --summary $$(@D)/patch.json \
	  > $$(@D)/patch.log
	mv $$@.new $$@

$(ECO_BUILD)/$(1)/layout/eco.sum: $(ECO_BUILD)/$(1)/layout/patch.tcl $(eco_start_$(1))/final.odb $(eco_start_$(1))/final.spef \
  flow/eco.tcl flow/corners.tcl flow/timing.tcl flow/report.tcl $(ECO_BUILD)/$(1)/constraints/flow.sdc FORCE
	@{ sha256sum $$(filter-out FORCE,$$^); echo "$$(PNR) $(ECO_THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) layout: inputs changed"; fi

$(ECO_BUILD)/$(1)/layout/final.odb $(ECO_BUILD)/$(1)/layout/final.def $(ECO_BUILD)/$(1)/layout/final.v \
  $(ECO_BUILD)/$(1)/layout/final.spef &: $(ECO_BUILD)/$(1)/layout/eco.sum
	mkdir -p $(ECO_BUILD)/$(1)/layout/lib
	cp $(eco_start_$(1))/lib/*.lib $(ECO_BUILD)/$(1)/layout/lib/
	cp $(eco_start_$(1))/outline.tcl $(eco_start_$(1))/regions.tcl $(ECO_BUILD)/$(1)/layout/
	LAYOUT_DIR=$(ECO_BUILD)/$(1)/layout FLOW_SDC=$(ECO_BUILD)/$(1)/constraints/flow.sdc \
	  ECO_START_DB=$(eco_start_$(1))/final.odb ECO_PATCH=$(ECO_BUILD)/$(1)/layout/patch.tcl \
	  $$(PNR) -exit -no_splash -threads $(ECO_THREADS) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/$(1)/layout/eco.log
	@test -s $(ECO_BUILD)/$(1)/layout/final.odb && test -s $(ECO_BUILD)/$(1)/layout/final.def

$(ECO_BUILD)/$(1)/layout/final.gds: $(ECO_BUILD)/$(1)/layout/final.def flow/gds.py
	LAYOUT_DIR=$(ECO_BUILD)/$(1)/layout $$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO_BUILD)/$(1)/layout/gds.log
	@test -s $$@

$(ECO_BUILD)/$(1)/layout/final.png: $(ECO_BUILD)/$(1)/layout/final.def flow/picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO_BUILD)/$(1)/layout/picture.log 2>&1
	@test -s $$@

$(ECO_BUILD)/$(1)/layout/new_cells.png: $(ECO_BUILD)/$(1)/layout/final.def $(ECO_BUILD)/$(1)/layout/patch.json scripts/eco_picture.py
	$$(PYTHON_EXE) scripts/eco_picture.py --def $$< --patch $(ECO_BUILD)/$(1)/layout/patch.json --prefix $(1) --png $$@ \
	  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(1)-layout: $(ECO_BUILD)/$(1)/layout/final.gds $(ECO_BUILD)/$(1)/design.json
endef

$(foreach variant,eco1 eco2,$(eval $(call eco_layout,$(variant))))
.PHONY: eco1-layout eco2-layout FORCE

# the project's own checks on a change's layout: floorplan and pins, scan shift through the
# chains as changed, the four-state run of the changed RTL, the layout figures and the supply
# wiring against the start; each runs even when an earlier one fails
FOUR_STATE_SIM ?= tools/four_state_sim.sh
define eco_checks
$(1)-checks: $(1)-layout
	@status=0; dir=$(ECO_BUILD)/$(1); \
	CHECK_STAGE=placed CHECK_DEF=$$$$dir/layout/final.def $$(OPENROAD) -exit -no_splash -threads $$(THREADS) \
	  scripts/check_floorplan.tcl > $$$$dir/check_floorplan.log 2>&1 || { echo "FAIL $(1) floorplan check"; status=1; }; \
	tail -3 $$$$dir/check_floorplan.log; \
	THREADS=$$(THREADS) scripts/scan_shift.sh $$$$dir/layout/final.v $$$$dir/scan/check > $$$$dir/check_scan.log 2>&1 \
	  || { echo "FAIL $(1) scan shift"; status=1; }; \
	grep -E '^(PASS|FAIL|chain)' $$$$dir/check_scan.log | tail -12; \
	python3 scripts/reset_x_files.py $$$$dir/reset_x --design $$$$dir/design.json && \
	  $(FOUR_STATE_SIM) $$$$dir/reset_x/files.f reset_x_tb > $$$$dir/check_reset_x.log 2>&1 && \
	  grep -q '^PASS reset' $$$$dir/check_reset_x.log || { echo "FAIL $(1) four-state reset run"; status=1; }; \
	grep -E '^(PASS|FAIL)' $$$$dir/check_reset_x.log | tail -3; \
	LAYOUT_DIR=$$$$dir/layout FLOW_SDC=$$$$dir/constraints/flow.sdc FIGURES_DB=$$$$dir/layout/final.odb \
	  FIGURES_SPEF=$$$$dir/layout/final.spef FIGURES_CLOCKS=$$$$dir/layout/figures_clock.rpt \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) scripts/layout_figures.tcl > $$$$dir/check_figures.log 2>&1 \
	  || { echo "FAIL $(1) layout figures"; status=1; }; \
	grep -E '^(figure|FAIL|layout figures)' $$$$dir/check_figures.log; \
	python3 scripts/check_supply_shapes.py $(eco_start_$(1))/final.def $$$$dir/layout/final.def || { echo "FAIL $(1) supply wiring"; status=1; }; \
	python3 scripts/eco_except.py --check signoff/$(1).toml $$$$dir/layout/patch.json || { echo "FAIL $(1) except list"; status=1; }; \
	exit $$$$status
.PHONY: $(1)-checks
endef
$(foreach variant,eco1 eco2,$(eval $(call eco_checks,$(variant))))

# a copy of the first change's DEF with one supply strap moved must fail the supply comparison
.PHONY: check-supply-shapes-selftest
check-supply-shapes-selftest: $(ECO_BUILD)/eco1/layout/final.def
	python3 scripts/supply_break.py $< $(ECO_BUILD)/eco1/layout/supply_broken.def
	@if python3 scripts/check_supply_shapes.py build/layout/final.def $(ECO_BUILD)/eco1/layout/supply_broken.def \
	  > $(ECO_BUILD)/eco1/layout/supply_selftest.log 2>&1; then \
	  echo "MISS the moved strap passed the supply comparison"; exit 1; \
	elif grep -q '^FAIL supply net VDD' $(ECO_BUILD)/eco1/layout/supply_selftest.log; then \
	  grep '^FAIL' $(ECO_BUILD)/eco1/layout/supply_selftest.log; echo "ok   the moved strap fails the supply comparison"; \
	else \
	  cat $(ECO_BUILD)/eco1/layout/supply_selftest.log; echo "MISS the moved strap did not fail on VDD"; exit 1; \
	fi

# the except lists of both [frozen] tables, from the patch summaries
.PHONY: eco-except
eco-except: $(ECO_BUILD)/eco1/layout/patch.tcl $(ECO_BUILD)/eco2/layout/patch.tcl
	python3 scripts/eco_except.py signoff/eco1.toml $(ECO_BUILD)/eco1/layout/patch.json
	python3 scripts/eco_except.py signoff/eco2.toml $(ECO_BUILD)/eco2/layout/patch.json

# slack of the relink's compare stage and of both crossings on each revision, for the run records
.PHONY: eco-paths
eco-paths: build/layout/final.odb $(ECO_BUILD)/eco1/layout/final.odb $(ECO_BUILD)/eco2/layout/final.odb
	for dir in build/layout:constraints $(ECO_BUILD)/eco1/layout:$(ECO_BUILD)/eco1/constraints \
	  $(ECO_BUILD)/eco2/layout:$(ECO_BUILD)/eco2/constraints; do \
	  layout=$${dir%%:*}; constraints=$${dir#*:}; \
	  LAYOUT_DIR=$$layout FLOW_SDC=$$constraints/flow.sdc PATHS_DB=$$layout/final.odb PATHS_SPEF=$$layout/final.spef \
	    $(PNR) -exit -no_splash -threads $(THREADS) flow/eco_paths.tcl > $$layout/paths.log 2>&1 || exit 1; \
	  echo "== $$layout"; grep -E '^Startpoint|^Endpoint|slack \(|^paths' $$layout/paths.log; \
	done
