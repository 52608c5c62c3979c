VIEWS ?= $(GRADE_BUILD)/views
VIEW_ROLES ?= slow typical fast
VIEW_CHECK := $(VIEWS)/check
VIEW_GRID := $(VIEWS)/grid
# the grid of the Liberty views' tables, with the constraints' own point (ideal
# slews, 10 fF) on it, and points midway between its points where the tables
# are read back
VIEW_CLOCK_SLEWS := 0 10 20 30 40 60 80 100 120 140 160
VIEW_INPUT_SLEWS := 0 5 10 20 30 40 60 80 120 160 240 320
VIEW_LOADS := 1 2.5 5 7.5 10 12.5 15 20 30 40 50 60 70 80
BETWEEN_CLOCK_SLEWS := 50 110
BETWEEN_INPUT_SLEWS := 50 200
BETWEEN_LOADS := 6.25 45 75
check_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# sign-off's own extraction of each level (signoff_parasitics in the Makefile),
# for the views' parasitics (VIEW_PARASITICS in tools/views.mk). The stamp keeps
# the checksum of the DEF that was extracted; sign-off writes the DEF anew, with
# the groups in another order, so its own copy is not compared.
$(call signoff_parasitics,rmu_tile)/done: $(TILE_CONFIG) $(GRADE_BUILD)/tile/final.def $(GRADE_BUILD)/tile/final.gds
	@mkdir -p $(dir $(@D))
	signoff run $(TILE_CONFIG) --only parasitics -j $(SIGNOFF_CORES) --out $(@D) > $(@D).log 2>&1 \
	  || { tail -5 $(@D).log; exit 1; }
	@md5sum $(GRADE_BUILD)/tile/final.def > $@
$(call signoff_parasitics,rmu)/done: $(TOP_CONFIG) $(GRADE_BUILD)/top/final.def $(GRADE_BUILD)/top/final.gds \
  $(GRADE_BUILD)/tile/final.gds $(foreach role,$(VIEW_ROLES),$(GRADE_BUILD)/tile/rmu_tile_$(role).lib)
	@mkdir -p $(dir $(@D))
	signoff run $(TOP_CONFIG) --only parasitics -j $(SIGNOFF_CORES) --out $(@D) > $(@D).log 2>&1 \
	  || { tail -5 $(@D).log; exit 1; }
	@md5sum $(GRADE_BUILD)/top/final.def > $@

# Liberty views: port timing in OpenSTA, the timer of sign-off, over a grid of
# clock slews, input slews and output loads (scripts/views/characterize.tcl), one
# session for the inputs at each clock slew and one for each load, then the
# tables (scripts/views/write_liberty.py). The parasitics and abstract come from the
# layout sessions (tools/views.mk).
GRID_SCRIPTS := scripts/views/characterize.tcl scripts/views/port_procs.tcl scripts/metrics/session.tcl \
  $(VIEW_GRID)/axes.txt
LIBERTY_SCRIPTS := scripts/views/write_liberty.py scripts/check_views.py
view_kit_lib = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(call check_corner,$(1))_nldm_220123.lib
view_grids = $(foreach slew,$(VIEW_CLOCK_SLEWS),$(VIEW_GRID)/$(1)_$(2)_input$(slew).grid) \
  $(foreach load,$(VIEW_LOADS),$(VIEW_GRID)/$(1)_$(2)_load$(load).grid)
between_grids = $(VIEW_GRID)/$(1)_$(2)_between_input.grid \
  $(foreach load,$(BETWEEN_LOADS),$(VIEW_GRID)/$(1)_$(2)_between_load$(load).grid)
grid_phase = $(if $(filter input%,$(1)),VIEWS_PHASE=input VIEWS_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)" \
    VIEWS_CLOCK_SLEWS=$(patsubst input%,%,$(1)),VIEWS_PHASE=output VIEWS_LOAD=$(patsubst load%,%,$(1)) \
    VIEWS_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)")
between_phase = $(if $(filter input,$(1)),VIEWS_PHASE=input VIEWS_INPUT_SLEWS="$(BETWEEN_INPUT_SLEWS)",\
    VIEWS_PHASE=output VIEWS_LOAD=$(patsubst load%,%,$(1))) VIEWS_CLOCK_SLEWS="$(BETWEEN_CLOCK_SLEWS)"

# the grid's points, rewritten only when they change, so that a new grid times anew
$(VIEW_GRID)/axes.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "clock $(VIEW_CLOCK_SLEWS)" "input $(VIEW_INPUT_SLEWS)" "load $(VIEW_LOADS)" \
	  "between $(BETWEEN_CLOCK_SLEWS) / $(BETWEEN_INPUT_SLEWS) / $(BETWEEN_LOADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) design, $(2) corner role, $(3) netlist, $(4) constraints, $(5) more settings.
# The grid is written beside its name and moved there when whole: the grids are
# precious, so a call that is stopped keeps them, and a half-written one would
# otherwise stand as newer than its inputs.
define view_grid
	@mkdir -p $(VIEW_GRID)/logs
	@echo "views: port timing over the grid -> $@"
	@VIEWS_DESIGN=$(1) VIEWS_CORNER=$(call check_corner,$(2)) VIEWS_NETLIST=$(3) VIEWS_SPEF=$(VIEWS)/$(1)/$(1)_$(2).spef \
	  VIEWS_SDC=$(4) VIEWS_OUTPUT=$@.part $(5) \
	  $(STA) -no_splash -exit scripts/views/characterize.tcl > $(VIEW_GRID)/logs/$(notdir $@).log 2>&1 \
	  || { grep -v '^Warning' $(VIEW_GRID)/logs/$(notdir $@).log | tail -5; rm -f $@.part; exit 1; }
	@mv $@.part $@
endef

# $(1) corner role; a grid file's stem names its share (input<clock slew> or load<load>)
define view_grid_rules
$(VIEW_GRID)/rmu_tile_$(1)_between_%.grid: $(GRID_SCRIPTS) $(GRADE_BUILD)/tile/final.v $(VIEWS)/rmu_tile/rmu_tile_$(1).spef \
  constraints/rmu_tile.sdc
	$$(call view_grid,rmu_tile,$(1),$(GRADE_BUILD)/tile/final.v,constraints/rmu_tile.sdc,$$(call between_phase,$$*))
$(VIEW_GRID)/rmu_tile_$(1)_%.grid: $(GRID_SCRIPTS) $(GRADE_BUILD)/tile/final.v $(VIEWS)/rmu_tile/rmu_tile_$(1).spef \
  constraints/rmu_tile.sdc
	$$(call view_grid,rmu_tile,$(1),$(GRADE_BUILD)/tile/final.v,constraints/rmu_tile.sdc,$$(call grid_phase,$$*))
$(VIEWS)/rmu_tile/rmu_tile_$(1).lib: $(LIBERTY_SCRIPTS) $(call view_grids,rmu_tile,$(1)) $(VIEWS)/rmu_tile/rmu_tile.lef
	python3 scripts/views/write_liberty.py $$@ $(VIEWS)/rmu_tile/rmu_tile.lef $(call view_kit_lib,$(1)) \
	  $(call view_grids,rmu_tile,$(1))

$(VIEW_GRID)/rmu_$(1)_between_%.grid: $(GRID_SCRIPTS) $(GRADE_BUILD)/top/final.v $(VIEWS)/rmu/rmu_$(1).spef constraints/rmu.sdc \
  $(VIEWS)/rmu_tile/rmu_tile_$(1).lib
	$$(call view_grid,rmu,$(1),$(GRADE_BUILD)/top/final.v,constraints/rmu.sdc,$$(call between_phase,$$*) \
	  VIEWS_TILE_LIBERTY=$(VIEWS)/rmu_tile/rmu_tile_$(1).lib)
$(VIEW_GRID)/rmu_$(1)_%.grid: $(GRID_SCRIPTS) $(GRADE_BUILD)/top/final.v $(VIEWS)/rmu/rmu_$(1).spef constraints/rmu.sdc \
  $(VIEWS)/rmu_tile/rmu_tile_$(1).lib
	$$(call view_grid,rmu,$(1),$(GRADE_BUILD)/top/final.v,constraints/rmu.sdc,$$(call grid_phase,$$*) \
	  VIEWS_TILE_LIBERTY=$(VIEWS)/rmu_tile/rmu_tile_$(1).lib)
$(VIEWS)/rmu/rmu_$(1).lib: $(LIBERTY_SCRIPTS) $(call view_grids,rmu,$(1)) $(VIEWS)/rmu/rmu.lef $(VIEWS)/rmu_tile/rmu_tile_$(1).lib
	python3 scripts/views/write_liberty.py $$@ $(VIEWS)/rmu/rmu.lef $(call view_kit_lib,$(1)) \
	  $(call view_grids,rmu,$(1)) --block $(VIEWS)/rmu_tile/rmu_tile_$(1).lib
endef
$(foreach role,$(VIEW_ROLES),$(eval $(call view_grid_rules,$(role))))

# port timing of one level and corner, then its Liberty view against it, at the
# constraints' own point and between the points of its grid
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
	python3 scripts/views/check_between.py $(VIEWS)/$(1)/$(1)_$(2).lib $(call between_grids,$(1),$(2)) \
	  $(if $(6),--block $(6)) > $(VIEW_CHECK)/$(1)_$(2)_between.txt \
	  || { head -20 $(VIEW_CHECK)/$(1)_$(2)_between.txt; tail -1 $(VIEW_CHECK)/$(1)_$(2)_between.txt; exit 1; }
	@tail -1 $(VIEW_CHECK)/$(1)_$(2)_between.txt
endef

.PHONY: views check-views check-views-faults
views: view-files check-views

# the sessions can run side by side under make -j
check-views-tile-%: $(VIEWS)/rmu_tile/rmu_tile_%.lib $(VIEWS)/rmu_tile/rmu_tile_%.spef \
  $(VIEW_GRID)/rmu_tile_%_between_input.grid $(foreach load,$(BETWEEN_LOADS),$(VIEW_GRID)/rmu_tile_%_between_load$(load).grid)
	$(call view_check,rmu_tile,$*,$(GRADE_BUILD)/tile/final.v,constraints/rmu_tile.sdc)

check-views-top-%: $(VIEWS)/rmu/rmu_%.lib $(VIEWS)/rmu/rmu_%.spef $(VIEWS)/rmu_tile/rmu_tile_%.lib \
  $(VIEW_GRID)/rmu_%_between_input.grid $(foreach load,$(BETWEEN_LOADS),$(VIEW_GRID)/rmu_%_between_load$(load).grid)
	$(call view_check,rmu,$*,$(GRADE_BUILD)/top/final.v,constraints/rmu.sdc,VIEWS_TILE_LIBERTY=$(VIEWS)/rmu_tile/rmu_tile_$*.lib,\
	  $(VIEWS)/rmu_tile/rmu_tile_$*.lib)

# planted faults in the tile's and the top's slow views
VIEW_FAULTS = sh tests/views/view_faults.sh $(VIEWS)/rmu_tile/rmu_tile_slow.lib $(VIEW_CHECK)/rmu_tile_slow.tsv \
  $(VIEWS)/rmu/rmu_slow.lib $(VIEW_CHECK)/rmu_slow.tsv $(call between_grids,rmu_tile,slow)
check-views: $(foreach role,$(VIEW_ROLES),check-views-tile-$(role) check-views-top-$(role))
	$(VIEW_FAULTS)
check-views-faults: check-views-tile-slow check-views-top-slow
	$(VIEW_FAULTS)

# the grids stay for the next run, also those that only the checks read; make
# keeps an intermediate file only when it is named here, since a pattern keeps
# only files whose rule has this very pattern as its target
.PRECIOUS: $(VIEW_GRID)/%.grid $(foreach role,$(VIEW_ROLES),$(call between_grids,rmu_tile,$(role)) $(call between_grids,rmu,$(role)))
