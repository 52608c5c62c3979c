BUILD := build
THREADS ?= 4

# Speed grade (doc/plan.rst, "Speed grades"): empty for the released 1,350 MHz
# grade, or g1500. A grade other than the released one lays out the released
# grade's synthesized netlists in a build folder of its own, with its own
# constraints' values (RMU_GRADE, read by the SDC), layout settings (mk/grade.mk)
# and sign-off configurations.
GRADE ?=
GRADE_BUILD := $(BUILD)$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TILE_NAME := rmu_tile$(GRADE_SUFFIX)
TOP_NAME := rmu$(GRADE_SUFFIX)
TILE_CONFIG := signoff/$(TILE_NAME).toml
TOP_CONFIG := signoff/$(TOP_NAME).toml
ifneq ($(GRADE),)
export RMU_GRADE := $(GRADE)
endif
include mk/grade.mk

# sign-off's own extraction of a level, from a run of its parasitics check alone
# (mk/views.mk), which the hand-off views take; $(1) is the design
signoff_parasitics = $(BUILD)/signoff/$(1)$(GRADE_SUFFIX).parasitics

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
	@new=$@.new.$$$$; { md5sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
	signoff run $(TILE_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TILE_NAME).function
function-top:
	signoff run $(TOP_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP_NAME).function

# function checks beside the flow of both grades, then the checks of the routed levels
# the 1,500 MHz grade shares the RTL, testbench and synthesis, so its function
# checks are those of the released grade; its own layout steps get their own
# routed check and equivalence of both final netlists
.PHONY: route-g1500
check: function route route-g1500
	$(MAKE) check-routed early check-floorplan equiv check-scan check-reset check-gating
	$(MAKE) GRADE=g1500 check-routed early check-floorplan equiv
route-g1500: $(BUILD)/tile/synth.v $(BUILD)/top/synth.v
	$(MAKE) GRADE=g1500 route

# whole sign-off, tile first
# the hand-off views are written and every Liberty view of both levels is checked
# at every corner first: sign-off compares the views with the committed ones, and
# the slow views' checks give planted faults their input. SIGNOFF_FLAGS takes
# --record or --release.
SIGNOFF_FLAGS ?=
signoff: route view-files check-views
	signoff run $(TILE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) metrics check-scan check-reset check-gating

# the whole sign-off of both grades, the released grade first; the layouts of
# both grades are built side by side under make -j first
.PHONY: signoff-grades
signoff-grades: route route-g1500
	$(MAKE) signoff
	$(MAKE) GRADE=g1500 signoff

# small layout pictures for the documents
pictures: $(GRADE_BUILD)/tile/place.png $(GRADE_BUILD)/top/place.png $(GRADE_BUILD)/tile/final.png $(GRADE_BUILD)/top/final.png
	convert $(GRADE_BUILD)/tile/place.png -resize 200x -colors 64 runs/$(TILE_NAME)_place.png
	convert $(GRADE_BUILD)/top/place.png -resize 360x -colors 64 runs/$(TOP_NAME)_place.png
	convert $(GRADE_BUILD)/tile/final.png -resize 200x -colors 64 runs/$(TILE_NAME)_final.png
	convert $(GRADE_BUILD)/top/final.png -resize 360x -colors 64 runs/$(TOP_NAME)_final.png

# floorplan targets and planted faults
check-floorplan: $(GRADE_BUILD)/tile/place.odb $(GRADE_BUILD)/top/place.odb
	CHECK_LEVEL=tile CHECK_DEF=$(GRADE_BUILD)/tile/place.def CHECK_SYNTH_CELLS=$(BUILD)/tile/cells.txt CHECK_TOP_LAYER=M6 \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py
	CHECK_LEVEL=top CHECK_DEF=$(GRADE_BUILD)/top/place.def CHECK_LEFS=$(GRADE_BUILD)/tile/rmu_tile.lef CHECK_TOP_LAYER=M7 \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py
	sh tests/floorplan_faults.sh $(GRADE_BUILD)/tile/place.def $(BUILD)/tile/cells.txt
	python3 scripts/check_power_sources.py $(TOP_CONFIG) $(GRADE_BUILD)/top/power_sources.toml
	sed -E '0,/"M9", [0-9.]+, [0-9.]+/s//"M9", 0.000, 0.000/' $(GRADE_BUILD)/top/power_sources.toml > $(GRADE_BUILD)/top/moved_source.toml
	@if python3 scripts/check_power_sources.py $(TOP_CONFIG) $(GRADE_BUILD)/top/moved_source.toml > /dev/null; then \
	  echo "power sources fault: not caught"; exit 1; else echo "power sources fault: caught"; fi

# router violations, open wiring and slack, unless listed as pending
check-routed: $(GRADE_BUILD)/tile/final.odb $(GRADE_BUILD)/top/final.odb
	python3 scripts/check_routed.py $(GRADE_BUILD)/tile/reports $(TILE_NAME)
	python3 scripts/check_routed.py $(GRADE_BUILD)/top/reports $(TOP_NAME)
	sh tests/routed_faults.sh $(GRADE_BUILD)/tile/reports
	$(foreach gate,$(GRADE_ROUTE_GATES),sh tests/overflow_gate/run.sh \
	  $(GRADE_BUILD)/$(word 1,$(subst :, ,$(gate)))/reports/$(word 2,$(subst :, ,$(gate))).rpt $(word 3,$(subst :, ,$(gate))) \
	  flow.$(if $(filter tile,$(word 1,$(subst :, ,$(gate)))),$(TILE_NAME),$(TOP_NAME)) &&) true

early: $(GRADE_BUILD)/tile/place.odb $(GRADE_BUILD)/top/place.odb
	signoff run $(TILE_CONFIG) --early $(GRADE_BUILD)/tile/place.def --out $(BUILD)/signoff/$(TILE_NAME).early
	signoff run $(TOP_CONFIG) --early $(GRADE_BUILD)/top/place.def --out $(BUILD)/signoff/$(TOP_NAME).early

clean:
	rm -rf $(GRADE_BUILD)/tile $(GRADE_BUILD)/top $(BUILD)/signoff
