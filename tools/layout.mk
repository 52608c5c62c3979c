LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_THREADS ?= 4
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7

TILE_BUILD ?= $(GRADE_BUILD)/tile
TILE_NETLIST ?= $(BUILD)/tile/synth.v
TILE_SDC ?= constraints/rmu_tile.sdc
TOP_BUILD ?= $(GRADE_BUILD)/top
TOP_NETLIST ?= $(BUILD)/top/synth.v
TOP_SDC ?= constraints/rmu.sdc

# the stages time and repair against the router's forecast of sign-off. The
# report hook writes the forecast's figures and failing paths, then drops the aim
# so that the stage's reports read plain constraints.
PLACE_AIM ?= set_signoff_aim
place_aim_reports = report_worst_slack -max -digits 1 > $(1)/reports/place_aim.rpt; \
  report_tns -max -digits 1 >> $(1)/reports/place_aim.rpt; \
  report_failing_paths -format tsv -slack_max 20 -max_count 200 -file $(1)/reports/place_failing.tsv; \
  set_signoff_aim -off

FLOW_COMMON := flow/common/kit.tcl flow/common/timing.tcl flow/common/scan.tcl

# one session a stage: threads pinned, log beside the database, its tail on failure
define layout_run
	@mkdir -p $(dir $@)logs
	@echo "layout: $(1) -> $(dir $@)logs/$(basename $(notdir $(1)))$(3).log"
	@env ASAP7_DIR=$(ASAP7_DIR) $(2) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(dir $@)logs/$(basename $(notdir $(1)))$(3).log $(1) > /dev/null 2>&1 \
	  || (tail -30 $(dir $@)logs/$(basename $(notdir $(1)))$(3).log; exit 1)
endef

# tile
TILE_ENV = BUILD_DIR=$(TILE_BUILD) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) $(TILE_GRADE_SETTINGS)

$(TILE_BUILD)/floorplan.odb: flow/tile/floorplan.tcl flow/tile/settings.tcl flow/common/pins.tcl $(FLOW_COMMON) $(TILE_NETLIST) $(TILE_SDC)
	$(call layout_run,flow/tile/floorplan.tcl,$(TILE_ENV))

$(TILE_BUILD)/grid.odb: flow/tile/grid.tcl flow/tile/settings.tcl $(TILE_BUILD)/floorplan.odb
	$(call layout_run,flow/tile/grid.tcl,$(TILE_ENV))

$(TILE_BUILD)/place.odb: flow/tile/place.tcl flow/common/reports.tcl $(FLOW_COMMON) $(TILE_BUILD)/grid.odb
	$(call layout_run,flow/tile/place.tcl,$(TILE_ENV) \
	  FLOW_HOOK_PLACE_CONSTRAINTS="$(PLACE_AIM)" FLOW_HOOK_PLACE_REPORTS="$(call place_aim_reports,$(TILE_BUILD))")

# one timing view a session, named by the corner's role
TILE_VIEW_ROLES ?= slow typical fast
TILE_VIEWS := $(foreach role,$(TILE_VIEW_ROLES),$(TILE_BUILD)/rmu_tile_$(role).lib)
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# the views come from the finished tile, so that the top sees the routed clock
# tree. TILE_VIEW_STAGE=place gives early views for floorplanning.
TILE_VIEW_STAGE ?= final
$(TILE_BUILD)/rmu_tile_%.lib: flow/tile/views.tcl flow/common/timing.tcl $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb
	$(call layout_run,flow/tile/views.tcl,$(TILE_ENV) VIEW_STAGE=$(TILE_VIEW_STAGE) FLOW_CORNER=$(call view_corner,$*),_$*)

$(TILE_BUILD)/rmu_tile.lef: $(TILE_BUILD)/rmu_tile_slow.lib

$(TILE_BUILD)/place.png: flow/common/picture.tcl $(TILE_BUILD)/place.odb
	@env QT_QPA_PLATFORM=offscreen ASAP7_DIR=$(ASAP7_DIR) PICTURE_DEF=$(TILE_BUILD)/place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1

.PHONY: tile-floorplan tile-grid tile-place tile-views tile-picture tile-layout
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-grid: $(TILE_BUILD)/grid.odb
tile-place: $(TILE_BUILD)/place.odb
tile-views: $(TILE_VIEWS) $(TILE_BUILD)/rmu_tile.lef
tile-picture: $(TILE_BUILD)/place.png
tile-layout: tile-place tile-views tile-picture

# top, on the tile's abstract and timing views
TOP_ENV = BUILD_DIR=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) $(TOP_GRADE_SETTINGS)
TILE_ABSTRACT := $(TILE_BUILD)/rmu_tile.lef $(TILE_VIEWS)

$(TOP_BUILD)/floorplan.odb: flow/top/floorplan.tcl flow/top/settings.tcl flow/common/pins.tcl $(FLOW_COMMON) \
  $(TOP_NETLIST) $(TOP_SDC) $(TILE_ABSTRACT)
	$(call layout_run,flow/top/floorplan.tcl,$(TOP_ENV))

$(TOP_BUILD)/grid.odb: flow/top/grid.tcl flow/top/settings.tcl $(TOP_BUILD)/floorplan.odb
	$(call layout_run,flow/top/grid.tcl,$(TOP_ENV))

$(TOP_BUILD)/place.odb: flow/top/place.tcl flow/common/reports.tcl $(FLOW_COMMON) $(TOP_BUILD)/grid.odb
	$(call layout_run,flow/top/place.tcl,$(TOP_ENV) \
	  FLOW_HOOK_PLACE_CONSTRAINTS="$(PLACE_AIM)" FLOW_HOOK_PLACE_REPORTS="$(call place_aim_reports,$(TOP_BUILD))")

$(TOP_BUILD)/place.png: flow/common/picture.tcl $(TOP_BUILD)/place.odb
	@env QT_QPA_PLATFORM=offscreen ASAP7_DIR=$(ASAP7_DIR) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(TILE_BUILD)/rmu_tile.lef PICTURE_VIEW=density PICTURE_WIDTH=480 $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1

.PHONY: top-floorplan top-grid top-place top-picture top-layout place
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-grid: $(TOP_BUILD)/grid.odb
top-place: $(TOP_BUILD)/place.odb
top-picture: $(TOP_BUILD)/place.png
top-layout: top-place top-picture
place: tile-layout top-layout
