VIEWS ?= $(BUILD)/views
VIEW_ROLES ?= slow typical fast
VIEW_CHECK := $(VIEWS)/check
check_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# port timing of one level and corner, then its Liberty view against it
# $(1) design, $(2) corner role, $(3) netlist, $(4) constraints, $(5) more settings, $(6) block views
define view_check
	@mkdir -p $(VIEW_CHECK)
	@VIEWS_DESIGN=$(1) VIEWS_CORNER=$(call check_corner,$(2)) VIEWS_NETLIST=$(3) VIEWS_SPEF=$(VIEWS)/$(1)/$(1)_$(2).spef \
	  VIEWS_SDC=$(4) VIEWS_OUTPUT=$(VIEW_CHECK)/$(1)_$(2).tsv $(5) \
	  $(STA) -no_splash -exit scripts/views/port_timing.tcl > $(VIEW_CHECK)/$(1)_$(2).log 2>&1 \
	  || { grep -v '^Warning' $(VIEW_CHECK)/$(1)_$(2).log | tail -5; exit 1; }
	python3 scripts/check_views.py $(VIEWS)/$(1)/$(1)_$(2).lib $(VIEW_CHECK)/$(1)_$(2).tsv $(6) > $(VIEW_CHECK)/$(1)_$(2).txt \
	  || { head -20 $(VIEW_CHECK)/$(1)_$(2).txt; tail -1 $(VIEW_CHECK)/$(1)_$(2).txt; exit 1; }
	@tail -1 $(VIEW_CHECK)/$(1)_$(2).txt
endef

.PHONY: views check-views check-views-faults
views: view-files check-views

# the sessions can run side by side under make -j
check-views-tile-%: $(VIEWS)/rmu_tile/rmu_tile_%.lib $(VIEWS)/rmu_tile/rmu_tile_%.spef
	$(call view_check,rmu_tile,$*,$(BUILD)/tile/final.v,constraints/rmu_tile.sdc)

check-views-top-%: $(VIEWS)/rmu/rmu_%.lib $(VIEWS)/rmu/rmu_%.spef $(VIEWS)/rmu_tile/rmu_tile_%.lib
	$(call view_check,rmu,$*,$(BUILD)/top/final.v,constraints/rmu.sdc,VIEWS_TILE_LIBERTY=$(VIEWS)/rmu_tile/rmu_tile_$*.lib,\
	  $(VIEWS)/rmu_tile/rmu_tile_$*.lib)

# planted faults in the tile's slow view
VIEW_FAULTS = sh tests/views/view_faults.sh $(VIEWS)/rmu_tile/rmu_tile_slow.lib $(VIEW_CHECK)/rmu_tile_slow.tsv
check-views: $(foreach role,$(VIEW_ROLES),check-views-tile-$(role) check-views-top-$(role))
	$(VIEW_FAULTS)
check-views-faults: check-views-tile-slow
	$(VIEW_FAULTS)
