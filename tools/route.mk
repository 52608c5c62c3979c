KLAYOUT ?= klayout

# each stage repairs against the router's forecast of sign-off and drops it
# before its reports, so that these read plain constraints
ROUTE_AIM ?= set_signoff_aim
route_hooks = FLOW_HOOK_$(1)_CONSTRAINTS="$(2)" FLOW_HOOK_$(1)_REPORTS="set_signoff_aim -off"

# the top times by tables alone, as sign-off does, without the cures against
# switching neighbours. With them the default forecast padded hold at the header
# inputs with about 2,900 buffers in the west strip, which then overflowed at
# global route, and repair_design on global routes buffered 11,000 nets over or
# into the tiles (RSZ-9972) for noise that no limit asks about.
TOP_CTS_AIM ?= set_signoff_aim -plain
TOP_ROUTE_AIM ?= set_signoff_aim -off; set_signoff_parts -noise_cures 0 -block_copies 0
ROUTE_COMMON := flow/common/kit.tcl flow/common/corners.tcl flow/common/stage_reports.tcl

# router DRC count and open check on the filled layout
finish_checks = detailed_route -check_only -output_drc $(1)/reports/final_drc.rpt; \
  check_wiring > $(1)/reports/final_wiring.rpt

# GDS merge of the DEF's wiring and the cells' GDS
# the reader takes LEF paths from the DEF's folder, so they are given whole
KIT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS = $(foreach flavor,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
define gds_run
	@echo "gds: $(1) -> $@"
	@$(KLAYOUT) -zz -r flow/common/gds.py -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt -rd design=$(1) \
	  -rd "lefs=$(KIT_LEFS) $(3)" -rd "cells=$(2)" -rd output=$@ > $(dir $@)logs/gds.log 2>&1 \
	  || (tail -20 $(dir $@)logs/gds.log; exit 1)
endef

# tile
$(TILE_BUILD)/cts.odb: flow/tile/cts.tcl $(ROUTE_COMMON) $(TILE_SDC) $(TILE_BUILD)/place.odb
	$(call layout_run,flow/tile/cts.tcl,$(TILE_ENV) $(call route_hooks,CTS,$(ROUTE_AIM)))

$(TILE_BUILD)/route.odb: flow/tile/route.tcl $(ROUTE_COMMON) $(TILE_BUILD)/cts.odb
	$(call layout_run,flow/tile/route.tcl,$(TILE_ENV) $(call route_hooks,ROUTE,$(ROUTE_AIM)))

$(TILE_BUILD)/eco.odb: flow/tile/eco.tcl flow/common/eco.tcl $(ROUTE_COMMON) $(TILE_BUILD)/route.odb
	$(call layout_run,flow/tile/eco.tcl,$(TILE_ENV) $(call route_hooks,ECO,$(ROUTE_AIM)))

# the routed stage that the finish takes: route, or eco after a repair round
TILE_ROUTED ?= eco
$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def &: flow/tile/finish.tcl $(ROUTE_COMMON) $(TILE_BUILD)/$(TILE_ROUTED).odb
	$(call layout_run,flow/tile/finish.tcl,$(TILE_ENV) ROUTED_STAGE=$(TILE_ROUTED) \
	  FLOW_HOOK_FINISH_CHECKS="$(call finish_checks,$(TILE_BUILD))" FLOW_HOOK_FINISH_REPORTS="set_signoff_aim -off")

$(TILE_BUILD)/final.gds: flow/common/gds.py $(TILE_BUILD)/final.def
	$(call gds_run,$(TILE_BUILD)/final.def,$(KIT_GDS))

$(TILE_BUILD)/final.png: flow/common/picture.tcl $(TILE_BUILD)/final.def
	@env QT_QPA_PLATFORM=offscreen ASAP7_DIR=$(ASAP7_DIR) PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_BUILD)/logs/picture_final.log 2>&1

.PHONY: tile-cts tile-route tile-eco tile-final tile-gds tile-routed
tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-final: $(TILE_BUILD)/final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-routed: tile-gds $(TILE_BUILD)/final.png tile-views

# top, on the finished tile's views and GDS
$(TOP_BUILD)/cts.odb: flow/top/cts.tcl flow/common/clock_balance.tcl $(ROUTE_COMMON) $(TOP_SDC) $(TOP_BUILD)/place.odb
	$(call layout_run,flow/top/cts.tcl,$(TOP_ENV) $(call route_hooks,CTS,$(TOP_CTS_AIM)))

$(TOP_BUILD)/route.odb: flow/top/route.tcl $(ROUTE_COMMON) $(TOP_BUILD)/cts.odb
	$(call layout_run,flow/top/route.tcl,$(TOP_ENV) $(call route_hooks,ROUTE,$(TOP_ROUTE_AIM)))

$(TOP_BUILD)/eco.odb: flow/top/eco.tcl flow/common/eco.tcl $(ROUTE_COMMON) $(TOP_BUILD)/route.odb
	$(call layout_run,flow/top/eco.tcl,$(TOP_ENV) $(call route_hooks,ECO,$(TOP_ROUTE_AIM)))

TOP_ROUTED ?= eco
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def &: flow/top/finish.tcl $(ROUTE_COMMON) $(TOP_BUILD)/$(TOP_ROUTED).odb
	$(call layout_run,flow/top/finish.tcl,$(TOP_ENV) ROUTED_STAGE=$(TOP_ROUTED) \
	  FLOW_HOOK_FINISH_CHECKS="$(call finish_checks,$(TOP_BUILD))" FLOW_HOOK_FINISH_REPORTS="set_signoff_aim -off")

$(TOP_BUILD)/final.gds: flow/common/gds.py $(TOP_BUILD)/final.def $(TILE_BUILD)/final.gds
	$(call gds_run,$(TOP_BUILD)/final.def,$(KIT_GDS) $(TILE_BUILD)/final.gds,$(abspath $(TILE_BUILD)/rmu_tile.lef))

$(TOP_BUILD)/final.png: flow/common/picture.tcl $(TOP_BUILD)/final.def
	@env QT_QPA_PLATFORM=offscreen ASAP7_DIR=$(ASAP7_DIR) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(TILE_BUILD)/rmu_tile.lef PICTURE_VIEW=density PICTURE_WIDTH=480 \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_BUILD)/logs/picture_final.log 2>&1

.PHONY: top-cts top-route top-eco top-final top-gds top-routed route
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-routed: top-gds $(TOP_BUILD)/final.png
route: tile-routed top-routed
