# Parasitics of a routed layout as sign-off extracts them: OpenROAD's extraction with the kit's
# rules on the DEF, every cut layer at its LEF resistance, one thread. The slow and fast corners
# scale every capacitance by 1.12 and 0.88 and keep the resistance. The router's own extraction
# read 2.4% more capacitance on the same layouts (tools/README.rst).
KIT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export KIT_RULES

%/kit_parasitics/typical.spef: %/final.def flow/kit_spef.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	mkdir -p $(@D)
	KIT_DEF=$< KIT_SPEF=$@ $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/kit_spef.tcl >$(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; rm -f $@; exit 1; }
	@test -s $@ && test -s $@.cuts

%/kit_parasitics/slow.spef: %/kit_parasitics/typical.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py 1.12 $< $@

%/kit_parasitics/fast.spef: %/kit_parasitics/typical.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py 0.88 $< $@

.PRECIOUS: %/kit_parasitics/typical.spef %/kit_parasitics/slow.spef %/kit_parasitics/fast.spef
