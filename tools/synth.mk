GATESYN ?= gatesyn

$(BUILD)/tile/synth.v: $(BUILD)/tile/synth.inputs
	@mkdir -p $(@D)
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl rmu_tile $(@D) constraints/rmu_tile.sdc $(TILE_RTL) > $(@D)/synth.log 2>&1

$(BUILD)/top/synth.v: $(BUILD)/top/synth.inputs
	@mkdir -p $(@D)
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOX=rmu_tile \
	  $(GATESYN) tools/synth.tcl rmu $(@D) constraints/rmu.sdc $(TOP_RTL) > $(@D)/synth.log 2>&1
