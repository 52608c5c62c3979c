BUILD := build
THREADS ?= 4

COMMON_RTL := rtl/rmu_pkg.sv rtl/rmu_clock_gate.sv rtl/rmu_sync.sv rtl/rmu_clock_mux.sv
TILE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv))

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.PHONY: all synth place bench early check signoff clean FORCE
all: place

# a stamp whose date moves only when the content of its inputs does, so that a fresh
# checkout over an old build folder redoes only the stages whose inputs changed
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/tile/synth.inputs: FORCE
	$(call content_stamp,$(TILE_RTL) constraints/rmu_tile.sdc tools/synth.tcl,$(SLOW_LIBS))

$(BUILD)/top/synth.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/rmu.sdc tools/synth.tcl,$(SLOW_LIBS))

include tools/synth.mk
-include tools/layout.mk

synth: $(BUILD)/tile/synth.v $(BUILD)/top/synth.v

bench:
	signoff run signoff/rmu_tile.toml --only lock,design,bench --out $(BUILD)/signoff/rmu_tile.bench
	signoff run signoff/rmu.toml --only lock,design,bench --out $(BUILD)/signoff/rmu.bench

clean:
	rm -rf $(BUILD)/tile $(BUILD)/top $(BUILD)/signoff
