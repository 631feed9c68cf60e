# the hand-off views read together at a flop-free top, in each mode, and timed against sign-off's
# port slacks; sign-off's figures come from INTEGRATION_SIGNOFF_<variant> when it is given, e.g.
# make handoff-integration INTEGRATION_SIGNOFF_eco2=build/so_slack_eco2
# and otherwise from a slack run of the sign-off command that make keeps in $(INTEGRATION_DIR)

.PHONY: handoff-integration handoff-integration-one handoff-integration-signoff handoff-integration-selftest \
  handoff-integration-table

INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_VARIANTS ?= base eco2 $(GRADE) $(DEP4) $(METAL)
INTEGRATION_MODES ?= func capture shift
INTEGRATION_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
INTEGRATION_VARIANT ?= base
INTEGRATION_MODE ?= func
INTEGRATION_CORNER ?= slow_1p08V_125C

# Slacks at the top may differ from sign-off's by the parasitics and the model's table lookup alone;
# the integration notes derive this figure, and outputs may read lower by the clock's spread as well.
INTEGRATION_TOLERANCE ?= 0.035

# layout, constraints and sign-off configuration of each revision; the base and the late changes are
# variants of one configuration, and the grade and the derivative are levels of their own, each
# with a build folder of its own
integration_levels := $(GRADE) $(DEP4) $(METAL)
integration_def = $(if $(filter base,$(1)),$(LAYOUT_DIR)/final.def,$(ECO_BUILD)/$(1)/layout/final.def)
integration_constraints = $(if $(filter base,$(1)),constraints,$(ECO_BUILD)/$(1)/constraints)
integration_config = $(if $(filter $(integration_levels),$(1)),signoff/$(1).toml,signoff/dalyan_dep.toml)
integration_config_flags = $(if $(filter $(integration_levels),$(1)),,-D variant=$(1))
integration_signoff = $(or $(INTEGRATION_SIGNOFF_$(1)),$(INTEGRATION_DIR)/signoff_$(1))

handoff-integration: handoff
	@status=0; \
	for variant in $(INTEGRATION_VARIANTS); do \
	  for mode in $(INTEGRATION_MODES); do \
	    for corner in $(INTEGRATION_CORNERS); do \
	      $(MAKE) --no-print-directory handoff-integration-one INTEGRATION_VARIANT=$$variant INTEGRATION_MODE=$$mode \
	        INTEGRATION_CORNER=$$corner || status=1; \
	    done; \
	  done; \
	done; \
	for variant in $(INTEGRATION_VARIANTS); do \
	  for mode in $(INTEGRATION_MODES); do \
	    for corner in $(INTEGRATION_CORNERS); do \
	      tail -1 $(INTEGRATION_DIR)/$$variant/$$mode/$$corner/compare.txt 2>/dev/null \
	        || echo "integration $$variant $$mode $$corner: FAIL, no comparison"; \
	    done; \
	  done; \
	done; \
	exit $$status

# the figures of the last comparisons as the tables of the integration notes, the grade's and the
# derivative's each in a file of its own for its section
integration_table = python3 scripts/handoff_integration.py table --folder $(INTEGRATION_DIR) --variants $(1) \
  --modes $(INTEGRATION_MODES) --corners $(INTEGRATION_CORNERS) --out $(2)
integration_revisions = $(filter-out $(integration_levels),$(INTEGRATION_VARIANTS))

handoff-integration-table:
	$(if $(integration_revisions),$(call integration_table,$(integration_revisions),doc/integration_slacks.inc))
	$(foreach level,$(filter $(integration_levels),$(INTEGRATION_VARIANTS)),\
	  $(call integration_table,$(level),doc/integration_slacks_$(level).inc);)

handoff-integration-signoff: $(foreach variant,$(INTEGRATION_VARIANTS),$(INTEGRATION_DIR)/signoff_$(variant)/report.json)

# sign-off's slack check of one revision, rerun when its layout or constraints change
define integration_signoff_rule
$(INTEGRATION_DIR)/signoff_$(1)/report.json: $(call integration_def,$(1)) \
  $(foreach mode,func capture shift,$(call integration_constraints,$(1))/$(mode).sdc)
	mkdir -p $(INTEGRATION_DIR)
	signoff run $(call integration_config,$(1)) $(call integration_config_flags,$(1)) --only slack --out $(INTEGRATION_DIR)/signoff_$(1) \
	  >$(INTEGRATION_DIR)/signoff_$(1).log 2>&1 || { tail -5 $(INTEGRATION_DIR)/signoff_$(1).log; exit 1; }
	@test -s $$@
endef
$(foreach variant,base eco1 eco2 $(integration_levels),$(eval $(call integration_signoff_rule,$(variant))))

# the func model keeps the name without a mode
integration_here := $(INTEGRATION_DIR)/$(INTEGRATION_VARIANT)/$(INTEGRATION_MODE)/$(INTEGRATION_CORNER)
integration_views := $(BUILD)/handoff/$(INTEGRATION_VARIANT)
integration_lef := $(integration_views)/$(DESIGN_NAME).lef
integration_lib := $(integration_views)/$(DESIGN_NAME)_$(if $(filter func,$(INTEGRATION_MODE)),,$(INTEGRATION_MODE)_)$(INTEGRATION_CORNER).lib
integration_sdc := $(integration_views)/$(DESIGN_NAME)_$(INTEGRATION_MODE)_$(INTEGRATION_CORNER).sdc
integration_capture_lib := $(integration_views)/$(DESIGN_NAME)_capture_$(INTEGRATION_CORNER).lib
integration_capture_sdc := $(integration_views)/$(DESIGN_NAME)_capture_$(INTEGRATION_CORNER).sdc
integration_report := $(call integration_signoff,$(INTEGRATION_VARIANT))/report.json
integration_allow := $(call integration_config,$(INTEGRATION_VARIANT))

# top netlist and constraints, with the views' pins and arcs checked
integration_top = python3 scripts/handoff_integration.py top --lef $(strip $(1)) --liberty $(strip $(2)) --pin-order $(integration_views)/pin_order.txt \
  --sdc $(strip $(3)) --allow $(integration_allow) --out $(strip $(4))

# the views timed at the top by the router's timer
integration_time = INTEGRATION_CORNER=$(INTEGRATION_CORNER) INTEGRATION_LEF=$(strip $(1)) INTEGRATION_LIB=$(strip $(2)) \
  INTEGRATION_TOP_V=$(strip $(3))/top.v INTEGRATION_TOP_SDC=$(strip $(3))/top.sdc INTEGRATION_TIMING=$(strip $(3))/timing.txt \
  $(PNR) -exit -no_splash -threads $(THREADS) flow/handoff_integration.tcl >$(strip $(3))/timer.log 2>&1

integration_compare = python3 scripts/handoff_integration.py compare --expect $(strip $(1))/expect.json --timing $(strip $(1))/timing.txt \
  --log $(strip $(1))/timer.log --signoff $(strip $(2)) --mode $(INTEGRATION_MODE) --corner $(INTEGRATION_CORNER) \
  --layout-def $(call integration_def,$(INTEGRATION_VARIANT)) --messages $(TIMER_MESSAGES) --tolerance $(INTEGRATION_TOLERANCE) \
  --label "$(INTEGRATION_VARIANT) $(INTEGRATION_MODE) $(INTEGRATION_CORNER)" --out $(strip $(1))/compare.txt

$(integration_here)/top.v $(integration_here)/top.sdc $(integration_here)/expect.json &: $(integration_lef) $(integration_lib) \
  $(integration_sdc) $(integration_views)/pin_order.txt $(integration_allow) scripts/handoff_integration.py
	mkdir -p $(integration_here)
	$(call integration_top,$(integration_lef),$(integration_lib),$(integration_sdc),$(integration_here)) | tee $(integration_here)/views.txt

$(integration_here)/timing.txt: $(integration_here)/top.v $(integration_here)/top.sdc flow/handoff_integration.tcl
	$(call integration_time,$(integration_lef),$(integration_lib),$(integration_here)) \
	  || { tail -20 $(integration_here)/timer.log; exit 1; }

# The comparison is redone on every call, so that a changed or missing sign-off folder is never
# read from an old result.
handoff-integration-one: $(integration_here)/timing.txt $(integration_here)/expect.json \
  $(if $(INTEGRATION_SIGNOFF_$(INTEGRATION_VARIANT)),,$(integration_report))
	$(call integration_compare,$(integration_here),$(call integration_signoff,$(INTEGRATION_VARIANT)))

# each broken copy must fail on the fault named, or the check is a miss; the late output is the return
# group's worst at the top, because any other may have 0.5 ns to spare and leave the group's figure as it was.
# The capture mode's cases take that mode's model and constraints at the same corner.
integration_selftest := $(INTEGRATION_DIR)/selftest
integration_expect = if { $(2); } >$(integration_selftest)/$(1).log 2>&1; then echo "MISS $(1) passed"; status=1; \
  elif grep -qF "$(strip $(3))" $(integration_selftest)/$(1).log; then echo "ok   $(1) fails: $(strip $(3))"; \
  else echo "MISS $(1) did not fail on: $(strip $(3))"; tail -3 $(integration_selftest)/$(1).log; status=1; fi

handoff-integration-selftest: $(integration_here)/timing.txt $(integration_here)/expect.json $(integration_report) \
  $(integration_capture_lib) $(integration_capture_sdc) \
  scripts/integration_break.py
	@rm -rf $(integration_selftest)
	@mkdir -p $(addprefix $(integration_selftest)/,arc pin sdc slow open cut missing stale stale_signoff other_signoff capture_arc capture_clock)
	@python3 scripts/integration_break.py drop-arcs $(integration_lib) $(integration_selftest)/arc.lib ret_last
	@python3 scripts/integration_break.py drop-arcs $(integration_capture_lib) $(integration_selftest)/capture_arc.lib scan_en
	@sed '/^set_false_path -hold -from \[get_clocks clk\]/s/-to \[get_clocks hclk\]/-to [get_clocks hclk2]/' \
	  $(integration_capture_sdc) >$(integration_selftest)/capture_clock.sdc
	@python3 scripts/integration_break.py rename-pin $(integration_lef) $(integration_selftest)/pin.lef hist_sof hist_start
	@latest=$$(awk '$$1 == "port" && $$2 ~ /^ret_(valid|last|data)/ {print $$4, $$2}' $(integration_here)/timing.txt \
	  | sort -g | head -1 | cut -d' ' -f2); \
	test -n "$$latest"; \
	python3 scripts/integration_break.py delay-arcs $(integration_lib) $(integration_selftest)/slow.lib $$latest 0.5
	@for case in slow open; do cp $(addprefix $(integration_here)/,top.v top.sdc expect.json) $(integration_selftest)/$$case/; done
	@python3 scripts/integration_break.py drop-delays $(integration_here)/top.sdc $(integration_selftest)/open/top.sdc ret_ready
	@{ cat $(integration_sdc); echo "set_input_transition 0.2 [get_ports hist_sof]"; } >$(integration_selftest)/unknown.sdc
	@for case in cut missing stale; do cp $(addprefix $(integration_here)/,timing.txt timer.log expect.json) $(integration_selftest)/$$case/; done
	@sed -i '$$d' $(integration_selftest)/cut/timing.txt
	@sed -E 's/("[^"]*\/final\.def": ")[0-9a-f]+"/\10"/' $(integration_report) \
	  >$(integration_selftest)/stale_signoff/report.json
	@sed -E 's/("[^"]*)\/final\.def": "/\1\/other.def": "/' $(integration_report) \
	  >$(integration_selftest)/other_signoff/report.json
	@status=0; \
	$(call integration_expect,arc_dropped,$(call integration_top,$(integration_lef),$(integration_selftest)/arc.lib,\
	  $(integration_sdc),$(integration_selftest)/arc),missing arc: ret_last has no clock-to-output arc from clk); \
	$(call integration_expect,pin_renamed,$(call integration_top,$(integration_selftest)/pin.lef,$(integration_lib),\
	  $(integration_sdc),$(integration_selftest)/pin),LEF pin hist_start is not in the Liberty model); \
	$(call integration_expect,capture_arc_dropped,$(call integration_top,$(integration_lef),$(integration_selftest)/capture_arc.lib,\
	  $(integration_capture_sdc),$(integration_selftest)/capture_arc),missing arc: scan_en has no setup or recovery arc to clk); \
	$(call integration_expect,capture_clock_unknown,$(call integration_top,$(integration_lef),$(integration_capture_lib),\
	  $(integration_selftest)/capture_clock.sdc,$(integration_selftest)/capture_clock),unknown clock hclk2); \
	$(call integration_expect,sdc_unknown,$(call integration_top,$(integration_lef),$(integration_lib),\
	  $(integration_selftest)/unknown.sdc,$(integration_selftest)/sdc),unparsed line: set_input_transition); \
	$(call integration_expect,output_late,$(call integration_time,$(integration_lef),$(integration_selftest)/slow.lib,\
	  $(integration_selftest)/slow) && $(call integration_compare,$(integration_selftest)/slow,$(dir $(integration_report))),\
	  FAIL ret_out setup slack); \
	$(call integration_expect,input_unconstrained,$(call integration_time,$(integration_lef),$(integration_lib),\
	  $(integration_selftest)/open) && $(call integration_compare,$(integration_selftest)/open,$(dir $(integration_report))),\
	  unconstrained pin: ret_ready has no setup slack at the top); \
	$(call integration_expect,timing_cut,$(call integration_compare,$(integration_selftest)/cut,$(dir $(integration_report))),\
	  the timer's figures have no end line); \
	$(call integration_expect,signoff_missing,$(call integration_compare,$(integration_selftest)/missing,\
	  $(integration_selftest)/missing_signoff),no sign-off report $(integration_selftest)/missing_signoff/report.json); \
	$(call integration_expect,signoff_stale,$(call integration_compare,$(integration_selftest)/stale,\
	  $(integration_selftest)/stale_signoff),the sign-off run timed another layout); \
	$(call integration_expect,signoff_other_layout,$(call integration_compare,$(integration_selftest)/stale,\
	  $(integration_selftest)/other_signoff),the sign-off run read no layout $(call integration_def,$(INTEGRATION_VARIANT))); \
	exit $$status

# the chip-level reading of every view in each mode and at both corners, with the self-tests of
# the views' checks and of the reading on each view; each runs even when an earlier one fails
.PHONY: handoff-checks
handoff-checks: handoff
	@status=0; \
	$(MAKE) --no-print-directory handoff-integration || { echo "FAIL handoff-integration"; status=1; }; \
	$(foreach view,$(HANDOFF_VIEWS),\
	  $(MAKE) --no-print-directory handoff-selftest $(call handoff_args,$(view)) || { echo "FAIL handoff-selftest $(view)"; status=1; }; \
	  $(MAKE) --no-print-directory handoff-integration-selftest INTEGRATION_VARIANT=$(view) \
	    || { echo "FAIL handoff-integration-selftest $(view)"; status=1; };) \
	exit $$status
