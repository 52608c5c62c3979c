BUILD := build
THREADS ?= 4

# sign-off's own extraction of a level, from a run of its parasitics check alone
# (mk/views.mk), which the hand-off views take
signoff_parasitics = $(BUILD)/signoff/$(1).parasitics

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

.PHONY: all synth place function function-tile function-top early check check-floorplan check-routed pictures signoff clean FORCE
all: place

# content stamp of a stage's inputs
# its date moves only when the content of the inputs changes, which keeps a fresh
# checkout over an old build folder from redoing stages whose inputs are unchanged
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
-include tools/route.mk
-include tools/equiv.mk
-include tools/sim.mk
-include tools/views.mk
include mk/metrics.mk
include mk/views.mk

synth: $(BUILD)/tile/synth.v $(BUILD)/top/synth.v

# function checks of each level
SIGNOFF_CORES ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function: function-tile function-top
function-tile:
	signoff run signoff/rmu_tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rmu_tile.function
function-top:
	signoff run signoff/rmu.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rmu.function

# function checks beside the flow, then the checks of the routed levels
check: function route
	$(MAKE) check-routed early check-floorplan equiv check-scan check-reset

# whole sign-off, tile first
# the hand-off views are written and every Liberty view of both levels is checked
# at every corner first: sign-off compares the views with the committed ones, and
# the slow views' checks give planted faults their input. SIGNOFF_FLAGS takes
# --record or --release.
SIGNOFF_FLAGS ?=
signoff: route view-files check-views
	signoff run signoff/rmu_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/rmu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) metrics check-scan check-reset

# small layout pictures for the documents
pictures: $(BUILD)/tile/place.png $(BUILD)/top/place.png $(BUILD)/tile/final.png $(BUILD)/top/final.png
	convert $(BUILD)/tile/place.png -resize 200x -colors 64 runs/rmu_tile_place.png
	convert $(BUILD)/top/place.png -resize 360x -colors 64 runs/rmu_place.png
	convert $(BUILD)/tile/final.png -resize 200x -colors 64 runs/rmu_tile_final.png
	convert $(BUILD)/top/final.png -resize 360x -colors 64 runs/rmu_final.png

# floorplan targets and planted faults
check-floorplan: $(BUILD)/tile/place.odb $(BUILD)/top/place.odb
	CHECK_LEVEL=tile CHECK_DEF=$(BUILD)/tile/place.def CHECK_SYNTH_CELLS=$(BUILD)/tile/cells.txt CHECK_TOP_LAYER=M6 \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py
	CHECK_LEVEL=top CHECK_DEF=$(BUILD)/top/place.def CHECK_LEFS=$(BUILD)/tile/rmu_tile.lef CHECK_TOP_LAYER=M7 \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py
	sh tests/floorplan_faults.sh $(BUILD)/tile/place.def $(BUILD)/tile/cells.txt
	python3 scripts/check_power_sources.py signoff/rmu.toml $(BUILD)/top/power_sources.toml
	sed -E '0,/"M9", [0-9.]+, [0-9.]+/s//"M9", 0.000, 0.000/' $(BUILD)/top/power_sources.toml > $(BUILD)/top/moved_source.toml
	@if python3 scripts/check_power_sources.py signoff/rmu.toml $(BUILD)/top/moved_source.toml > /dev/null; then \
	  echo "power sources fault: not caught"; exit 1; else echo "power sources fault: caught"; fi

# router violations, open wiring and slack, unless listed as pending
check-routed: $(BUILD)/tile/final.odb $(BUILD)/top/final.odb
	python3 scripts/check_routed.py $(BUILD)/tile/reports rmu_tile
	python3 scripts/check_routed.py $(BUILD)/top/reports rmu
	sh tests/routed_faults.sh $(BUILD)/tile/reports

early: $(BUILD)/tile/place.odb $(BUILD)/top/place.odb
	signoff run signoff/rmu_tile.toml --early $(BUILD)/tile/place.def --out $(BUILD)/signoff/rmu_tile.early
	signoff run signoff/rmu.toml --early $(BUILD)/top/place.def --out $(BUILD)/signoff/rmu.early

clean:
	rm -rf $(BUILD)/tile $(BUILD)/top $(BUILD)/signoff
