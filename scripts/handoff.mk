# hand-off views of the base, the eco2 revision, the 160 MHz grade, the four-lane derivative and its
# metal-only change;
# handoff-one makes those of one routed layout, the base unless told otherwise, e.g.
# make handoff-one HANDOFF_LAYOUT=build/eco2/layout HANDOFF_DIR=build/handoff/eco2 HANDOFF_CONSTRAINTS=build/eco2/constraints

.PHONY: handoff handoff-one handoff-selftest
HANDOFF_VIEWS := base eco2 $(GRADE) $(DEP4) $(METAL)

# the layout, folder and constraints of each view; the base's are the defaults
handoff_args = $(if $(filter-out base,$(1)),HANDOFF_LAYOUT=$(ECO_BUILD)/$(1)/layout HANDOFF_DIR=$(BUILD)/handoff/$(1) \
  HANDOFF_CONSTRAINTS=$(ECO_BUILD)/$(1)/constraints)$(if $(filter $(DEP4) $(METAL),$(1)), PIN_ORDER=$(DEP4_PIN_ORDER))

handoff: layout eco2-layout grade-layout dep4-layout metal-layout
	$(foreach view,$(HANDOFF_VIEWS),$(MAKE) --no-print-directory handoff-one $(call handoff_args,$(view)) && ) true

HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff/base
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_WORK = $(HANDOFF_DIR).work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func capture shift
DESIGN_NAME := dalyan_dep
export HANDOFF_LAYOUT HANDOFF_DIR HANDOFF_CONSTRAINTS HANDOFF_WORK

handoff_base := $(HANDOFF_DIR)/$(DESIGN_NAME)
handoff_run = $(PNR) -exit -no_splash -threads $(THREADS)
handoff_corner_tcl := flow/handoff_corner.tcl $(SRAM_VIEWS)

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# GDS as routed
$(handoff_base).gds: $(HANDOFF_LAYOUT)/final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(PIN_ORDER) | $(HANDOFF_DIR)
	cp $< $@

# abstract and netlists
$(handoff_base).lef $(handoff_base).v $(handoff_base).pg.v $(HANDOFF_WORK)/outline.txt &: \
  $(HANDOFF_LAYOUT)/final.odb flow/handoff_views.tcl $(LIBERTY_TCL) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_OUTLINE=$(HANDOFF_WORK)/outline.txt $(handoff_run) flow/handoff_views.tcl >$(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

# parasitics as sign-off extracts them (scripts/parasitics.mk), copied beside the other views
handoff_parasitics := $(HANDOFF_LAYOUT)/kit_parasitics
$(handoff_base)_typ_1p20V_25C.spef: $(handoff_parasitics)/typical.spef | $(HANDOFF_DIR)
	cp $< $@

$(handoff_base)_slow_1p08V_125C.spef: $(handoff_parasitics)/slow.spef | $(HANDOFF_DIR)
	cp $< $@

$(handoff_base)_fast_1p32V_m40C.spef: $(handoff_parasitics)/fast.spef | $(HANDOFF_DIR)
	cp $< $@

# constraints of each mode and corner in plain numbers, each checked in a session of its own
define handoff_sdc
$(handoff_base)_$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2).slacks &: $(HANDOFF_LAYOUT)/final.odb $(handoff_base)_$(2).spef \
  $(HANDOFF_CONSTRAINTS)/$(1).sdc flow/handoff_sdc.tcl $(handoff_corner_tcl) | $(HANDOFF_WORK)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(handoff_base)_$(2).spef HANDOFF_SDC=$(handoff_base)_$(1)_$(2).sdc \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2).slacks $(handoff_run) flow/handoff_sdc.tcl >$(HANDOFF_WORK)/$(1)_$(2).sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).sdc.log; exit 1; }

$(HANDOFF_WORK)/$(1)_$(2).checked: $(handoff_base)_$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2).slacks $(handoff_base)_$(2).spef \
  flow/handoff_check_sdc.tcl
	HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(handoff_base)_$(2).spef HANDOFF_SDC=$(handoff_base)_$(1)_$(2).sdc \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2).slacks $(handoff_run) flow/handoff_check_sdc.tcl >$(HANDOFF_WORK)/$(1)_$(2).check.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).check.log; exit 1; }
	grep '^handoff check:' $(HANDOFF_WORK)/$(1)_$(2).check.log | tee $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# timing models, one mode and one corner loaded in each session; the inputs bounded without clock
# latency take their checks from a second model written with ideal clocks, and the clock pins the
# load at which their drivers have the delay of the extracted wire. The func model keeps the name
# without a mode.
handoff_lib_name = $(handoff_base)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
handoff_model = $(HANDOFF_WORK)/model_$(if $(filter func,$(1)),,$(1)_)$(2)
define handoff_lib
$(call handoff_lib_name,$(1),$(2)): $(HANDOFF_LAYOUT)/final.odb $(handoff_base)_$(2).spef $(handoff_base)_$(1)_$(2).sdc \
  flow/handoff_lib.tcl flow/handoff_pin_load.tcl $(handoff_corner_tcl) scripts/handoff_lib_bounds.py scripts/handoff_lib_loads.py \
  | $(HANDOFF_WORK)
	HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(handoff_base)_$(2).spef HANDOFF_SDC=$(handoff_base)_$(1)_$(2).sdc \
	  HANDOFF_MODEL_SDC=$(call handoff_model,$(1),$(2)).sdc HANDOFF_MODEL_LIB=$(call handoff_model,$(1),$(2)).lib \
	  HANDOFF_IDEAL_LIB=$(call handoff_model,$(1),$(2))_ideal.lib HANDOFF_BOUND_ENDPOINTS=$(call handoff_model,$(1),$(2))_endpoints.txt \
	  HANDOFF_CLOCK_DRIVERS=$(call handoff_model,$(1),$(2))_clock_drivers.txt \
	  $(handoff_run) flow/handoff_lib.tcl >$(HANDOFF_WORK)/lib_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/lib_$(1)_$(2).log; exit 1; }
	python3 scripts/handoff_lib_bounds.py --model $(call handoff_model,$(1),$(2)).lib --ideal $(call handoff_model,$(1),$(2))_ideal.lib \
	  --sdc $(call handoff_model,$(1),$(2)).sdc --endpoints $(call handoff_model,$(1),$(2))_endpoints.txt \
	  --out $(call handoff_model,$(1),$(2))_bounded.lib | tee -a $(HANDOFF_WORK)/lib_$(1)_$(2).log
	HANDOFF_CORNER=$(2) HANDOFF_CLOCK_DRIVERS=$(call handoff_model,$(1),$(2))_clock_drivers.txt \
	  HANDOFF_CLOCK_LOADS=$(call handoff_model,$(1),$(2))_clock_loads.txt $(PNR) -exit -no_splash -threads 1 flow/handoff_pin_load.tcl \
	  >$(HANDOFF_WORK)/pin_load_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/pin_load_$(1)_$(2).log; exit 1; }
	python3 scripts/handoff_lib_loads.py --model $(call handoff_model,$(1),$(2))_bounded.lib \
	  --loads $(call handoff_model,$(1),$(2))_clock_loads.txt --out $$@ | tee -a $(HANDOFF_WORK)/lib_$(1)_$(2).log
	@test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(mode),$(corner)))))

handoff_mode_libs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib_name,$(1),$(corner)))
handoff_libs := $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_libs,$(mode)))

# each mode's models slower at each slower corner
define handoff_lib_check
$(HANDOFF_WORK)/lib_$(1).checked: $(call handoff_mode_libs,$(1)) scripts/check_lib_corners.py
	python3 scripts/check_lib_corners.py $(call handoff_mode_libs,$(1)) | tee $$@.log
	mv $$@.log $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_lib_check,$(mode))))

$(HANDOFF_WORK)/lef.checked: $(handoff_base).lef $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_WORK)/outline.txt scripts/check_lef.py
	python3 scripts/check_lef.py $(handoff_base).lef $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_WORK)/outline.txt | tee $@

handoff_views := $(handoff_base).gds $(handoff_base).lef $(handoff_base).v $(handoff_base).pg.v $(HANDOFF_DIR)/pin_order.txt \
  $(handoff_libs) $(foreach corner,$(HANDOFF_CORNERS),$(handoff_base)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_base)_$(mode)_$(corner).sdc))
handoff_checks := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/lib_$(mode).checked) $(HANDOFF_WORK)/lef.checked \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(mode)_$(corner).checked))

handoff-one: $(handoff_views) $(handoff_checks)
	@ls -l $(handoff_views)

# each broken copy must fail its check on the fault named, or the check is a miss
handoff_selftest := $(HANDOFF_WORK)/selftest
handoff_expect = if $(2) >$(handoff_selftest)/$(1).log 2>&1; then echo "MISS $(1) passed"; status=1; \
  elif grep -qF "$(3)" $(handoff_selftest)/$(1).log; then echo "ok   $(1) fails: $(3)"; \
  else echo "MISS $(1) did not fail on: $(3)"; tail -3 $(handoff_selftest)/$(1).log; status=1; fi

handoff-selftest: $(handoff_views)
	@mkdir -p $(handoff_selftest)
	@sed 's/get_ports hist_ready\]/get_ports hist_readyy]/' $(handoff_base)_func_typ_1p20V_25C.sdc >$(handoff_selftest)/misnamed.sdc
	@sed '/^set_input_delay -clock clk -max/s/-max [0-9.]*/-max 3.0/' $(handoff_base)_func_typ_1p20V_25C.sdc >$(handoff_selftest)/shifted.sdc
	@sed '/^  PIN ret_last$$/,/^  END ret_last$$/d' $(handoff_base).lef >$(handoff_selftest)/pinless.lef
	@sed '/pin("rst_n")/,/^    }$$/s/setup_rising/hold_rising/' $(HANDOFF_WORK)/model_slow_1p08V_125C_ideal.lib \
	  >$(handoff_selftest)/ideal_without_setup.lib
	@grep -v '^rst_n ' $(HANDOFF_WORK)/model_slow_1p08V_125C_endpoints.txt >$(handoff_selftest)/no_endpoints.txt || true
	@grep -v '^hclk ' $(HANDOFF_WORK)/model_slow_1p08V_125C_clock_loads.txt >$(handoff_selftest)/no_hclk_load.txt || true
	@sed 's/^clk .*/clk 1.000000/' $(HANDOFF_WORK)/model_slow_1p08V_125C_clock_loads.txt >$(handoff_selftest)/heavy_clk_load.txt
	@sed 's/^\(clk\) [0-9.]*/\1 5.0/' $(HANDOFF_WORK)/model_slow_1p08V_125C_clock_drivers.txt >$(handoff_selftest)/slow_clk_driver.txt
	@status=0; \
	$(call handoff_expect,misnamed_port,HANDOFF_CORNER=typ_1p20V_25C HANDOFF_SPEF=$(handoff_base)_typ_1p20V_25C.spef \
	  HANDOFF_SDC=$(handoff_selftest)/misnamed.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/func_typ_1p20V_25C.slacks \
	  $(handoff_run) flow/handoff_check_sdc.tcl,does not read cleanly); \
	$(call handoff_expect,shifted_input_delay,HANDOFF_CORNER=typ_1p20V_25C HANDOFF_SPEF=$(handoff_base)_typ_1p20V_25C.spef \
	  HANDOFF_SDC=$(handoff_selftest)/shifted.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/func_typ_1p20V_25C.slacks \
	  $(handoff_run) flow/handoff_check_sdc.tcl,port slacks differently); \
	$(call handoff_expect,slow_view_as_fast,python3 scripts/check_lib_corners.py $(handoff_base)_slow_1p08V_125C.lib \
	  $(handoff_base)_typ_1p20V_25C.lib $(handoff_base)_slow_1p08V_125C.lib,not faster at each faster corner); \
	$(call handoff_expect,keepout_closed,python3 scripts/check_lef.py $(HANDOFF_WORK)/$(DESIGN_NAME).full.lef \
	  $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_WORK)/outline.txt,lies over the keep-out); \
	$(call handoff_expect,pin_missing,python3 scripts/check_lef.py $(handoff_selftest)/pinless.lef \
	  $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_WORK)/outline.txt,ret_last of the pin order has no pin); \
	$(call handoff_expect,bound_arc_missing,python3 scripts/handoff_lib_bounds.py --model $(HANDOFF_WORK)/model_slow_1p08V_125C.lib \
	  --ideal $(handoff_selftest)/ideal_without_setup.lib --sdc $(HANDOFF_WORK)/model_slow_1p08V_125C.sdc \
	  --endpoints $(HANDOFF_WORK)/model_slow_1p08V_125C_endpoints.txt \
	  --out $(handoff_selftest)/bound.lib,rst_n has no setup_rising arc to clk); \
	$(call handoff_expect,bound_endpoint_missing,python3 scripts/handoff_lib_bounds.py --model $(HANDOFF_WORK)/model_slow_1p08V_125C.lib \
	  --ideal $(HANDOFF_WORK)/model_slow_1p08V_125C_ideal.lib --sdc $(HANDOFF_WORK)/model_slow_1p08V_125C.sdc \
	  --endpoints $(handoff_selftest)/no_endpoints.txt --out $(handoff_selftest)/bound.lib,rst_n has no worst endpoint); \
	$(call handoff_expect,clock_load_missing,python3 scripts/handoff_lib_loads.py --model $(HANDOFF_WORK)/model_slow_1p08V_125C_bounded.lib \
	  --loads $(handoff_selftest)/no_hclk_load.txt --out $(handoff_selftest)/loaded.lib,clock pin hclk has no effective load); \
	$(call handoff_expect,clock_load_above_pin,python3 scripts/handoff_lib_loads.py --model $(HANDOFF_WORK)/model_slow_1p08V_125C_bounded.lib \
	  --loads $(handoff_selftest)/heavy_clk_load.txt --out $(handoff_selftest)/loaded.lib,clock pin clk: effective load 1.000000 pF is not within); \
	$(call handoff_expect,clock_driver_out_of_range,HANDOFF_CORNER=slow_1p08V_125C HANDOFF_CLOCK_DRIVERS=$(handoff_selftest)/slow_clk_driver.txt \
	  HANDOFF_CLOCK_LOADS=$(handoff_selftest)/clock_loads.txt $(PNR) -exit -no_splash -threads 1 flow/handoff_pin_load.tcl,clk driver delay 5.0 ns lies outside); \
	exit $$status
