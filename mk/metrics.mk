STA ?= sta
OPENROAD ?= openroad
METRICS := $(GRADE_BUILD)/metrics

TILE_FINAL := $(GRADE_BUILD)/tile/final
TOP_FINAL := $(GRADE_BUILD)/top/final
TILE_LEF := $(GRADE_BUILD)/tile/rmu_tile.lef

# parasitics of each level, with the record of the layout they were extracted from
# the default is sign-off's extraction by its parasitics check alone, which the
# views take too (mk/views.mk). A level set to layout is extracted here from its
# final DEF with the kit's rules. The sessions take a SPEF only when the layout
# beside their netlist has the recorded md5 sum.
TILE_PARASITICS ?= signoff
TOP_PARASITICS ?= signoff
ifeq ($(TILE_PARASITICS),signoff)
tile_spef = $(call signoff_parasitics,rmu_tile)/parasitics/$(1).spef
TILE_SPEF_RECORD := $(call signoff_parasitics,rmu_tile)/done
else
tile_spef = $(METRICS)/parasitics/tile.spef
TILE_SPEF_RECORD := $(METRICS)/parasitics/tile.md5
endif
ifeq ($(TOP_PARASITICS),signoff)
top_spef = $(call signoff_parasitics,rmu)/parasitics/$(1).spef
TOP_SPEF_RECORD := $(call signoff_parasitics,rmu)/done
else
top_spef = $(METRICS)/parasitics/top.spef
TOP_SPEF_RECORD := $(METRICS)/parasitics/top.md5
endif
ifneq ($(filter layout,$(TILE_PARASITICS) $(TOP_PARASITICS)),)
metrics-clock metrics-timing-setup metrics-timing-hold metrics-timing-shift metrics-timing-shift-setup: metrics-parasitics
endif

# a planted fault that the check must catch: $(1) name, $(2) command
define expect_fail
	@if $(2) > $(METRICS)/fault_$(1).log 2>&1; then echo "metrics fault $(1): not caught"; exit 1; \
	  else echo "metrics fault $(1): caught ($$(grep -m1 '^FAIL' $(METRICS)/fault_$(1).log))"; fi
endef

.PHONY: metrics metrics-utilization metrics-channels metrics-clock metrics-slvt metrics-timing metrics-parasitics metrics-ir \
  metrics-arrival metrics-drop-maps
metrics: metrics-utilization metrics-channels metrics-clock metrics-slvt metrics-timing metrics-ir metrics-arrival \
  metrics-drop-maps

metrics-utilization:
	@mkdir -p $(METRICS)
	$(OPENROAD) -python -exit scripts/metrics/utilization.py $(TILE_FINAL).def $(BUILD)/tile/cells.txt
	$(call expect_fail,utilization,METRICS_UTILIZATION_TARGET=0.60 \
	  $(OPENROAD) -python -exit scripts/metrics/utilization.py $(TILE_FINAL).def $(BUILD)/tile/cells.txt)

# top channels on the final layout
# the planted fault moves the east column 3 um east
metrics-channels:
	@mkdir -p $(METRICS)
	CHECK_LEVEL=top CHECK_DEF=$(TOP_FINAL).def CHECK_LEFS=$(TILE_LEF) CHECK_TOP_LAYER=M7 \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py
	sed -E 's/^(    - u_tile[67] rmu_tile \+ FIXED \( )218160 /\1221160 /' $(TOP_FINAL).def > $(METRICS)/wide_channel.def
	@test $$(grep -c 'FIXED ( 221160 ' $(METRICS)/wide_channel.def) -eq 2 || { echo "fault not planted: channel"; exit 1; }
	$(call expect_fail,channels,CHECK_LEVEL=top CHECK_DEF=$(METRICS)/wide_channel.def CHECK_LEFS=$(TILE_LEF) CHECK_TOP_LAYER=M7 \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py)
	@rm -f $(METRICS)/wide_channel.def

# clock arrivals at the slow corner, a session a level
# the second planted fault gives the top's session the tile's parasitics record
top_clock = METRICS_LEVEL=top METRICS_NETLIST=$(TOP_FINAL).v METRICS_SPEF=$(call top_spef,SS) METRICS_SPEF_RECORD=$(1) \
  METRICS_TILE_VIEW=$(GRADE_BUILD)/tile/rmu_tile_slow.lib METRICS_SDC=constraints/rmu.sdc METRICS_OUTPUT=$(2) \
  $(STA) -no_splash -exit scripts/metrics/clock_arrivals.tcl
metrics-clock:
	@mkdir -p $(METRICS)
	METRICS_LEVEL=tile METRICS_NETLIST=$(TILE_FINAL).v METRICS_SPEF=$(call tile_spef,SS) METRICS_SPEF_RECORD=$(TILE_SPEF_RECORD) \
	  METRICS_SDC=constraints/rmu_tile.sdc METRICS_OUTPUT=$(METRICS)/tile_clock.tsv \
	  $(STA) -no_splash -exit scripts/metrics/clock_arrivals.tcl > $(METRICS)/tile_clock.log 2>&1 \
	  || { grep -v '^Warning' $(METRICS)/tile_clock.log | tail -5; exit 1; }
	$(call top_clock,$(TOP_SPEF_RECORD),$(METRICS)/top_clock.tsv) > $(METRICS)/top_clock.log 2>&1 \
	  || { grep -v '^Warning' $(METRICS)/top_clock.log | tail -5; exit 1; }
	python3 scripts/metrics/clock_tree.py $(METRICS)/tile_clock.tsv $(METRICS)/top_clock.tsv
	$(call expect_fail,clock,METRICS_UNIT_SKEW_MAX=30 \
	  python3 scripts/metrics/clock_tree.py $(METRICS)/tile_clock.tsv $(METRICS)/top_clock.tsv)
	$(call expect_fail,parasitics_record,$(call top_clock,$(TILE_SPEF_RECORD),$(METRICS)/fault_parasitics_record.tsv))

metrics-slvt:
	@mkdir -p $(METRICS)
	python3 scripts/metrics/slvt_share.py $(TILE_FINAL).v $(TOP_FINAL).v
	$(call expect_fail,slvt,METRICS_SLVT_MAX=0.02 python3 scripts/metrics/slvt_share.py $(TILE_FINAL).v $(TOP_FINAL).v)

# flat timing of both levels, a session a check: setup at SS and hold at FF,
# each in both modes; hold in shift covers the scan paths between the tiles and
# the top, and setup in shift the functional paths that the shift constraints
# keep at the core clock
flat_timing = METRICS_CORNER=$(1) METRICS_CHECK=$(2) METRICS_MODE=$(3) METRICS_TILE_NETLIST=$(TILE_FINAL).v \
  METRICS_TOP_NETLIST=$(TOP_FINAL).v METRICS_TILE_SPEF=$(call tile_spef,$(1)) METRICS_TOP_SPEF=$(call top_spef,$(1)) \
  METRICS_TILE_SPEF_RECORD=$(TILE_SPEF_RECORD) METRICS_TOP_SPEF_RECORD=$(TOP_SPEF_RECORD) \
  METRICS_SDC=constraints/rmu.sdc METRICS_OUTPUT=$(METRICS)/flat_$(2)_$(3).txt $(4) \
  $(STA) -no_splash -exit scripts/metrics/flat_timing.tcl > $(METRICS)/flat_$(2)_$(3).log 2>&1 \
  || { grep -v '^Warning' $(METRICS)/flat_$(2)_$(3).log | tail -5; exit 1; }

# the sessions can run side by side under make -j 4
.PHONY: metrics-timing-setup metrics-timing-hold metrics-timing-shift metrics-timing-shift-setup
metrics-timing-setup:
	@mkdir -p $(METRICS)
	$(call flat_timing,SS,setup,func,METRICS_ARRIVALS=$(METRICS)/flat_arrivals.tsv)

metrics-timing-hold:
	@mkdir -p $(METRICS)
	$(call flat_timing,FF,hold,func)

metrics-timing-shift:
	@mkdir -p $(METRICS)
	$(call flat_timing,FF,hold,shift)

metrics-timing-shift-setup:
	@mkdir -p $(METRICS)
	$(call flat_timing,SS,setup,shift)

# planted faults: a failing hold report, and a missing one
FLAT_REPORTS := $(METRICS)/flat_setup_func.txt $(METRICS)/flat_hold_func.txt $(METRICS)/flat_setup_shift.txt \
  $(METRICS)/flat_hold_shift.txt
metrics-timing: metrics-timing-setup metrics-timing-hold metrics-timing-shift metrics-timing-shift-setup
	python3 scripts/metrics/flat_timing.py $(FLAT_REPORTS) --arrivals $(METRICS)/flat_arrivals.tsv
	sed 's/^worst_slack_ps .*/worst_slack_ps -3.50/; s/^failing_endpoints .*/failing_endpoints 2/' \
	  $(METRICS)/flat_hold_func.txt > $(METRICS)/flat_hold_fault.txt
	$(call expect_fail,timing,python3 scripts/metrics/flat_timing.py $(METRICS)/flat_setup_func.txt \
	  $(METRICS)/flat_hold_fault.txt $(METRICS)/flat_setup_shift.txt $(METRICS)/flat_hold_shift.txt)
	$(call expect_fail,timing_missing,python3 scripts/metrics/flat_timing.py $(METRICS)/flat_setup_func.txt \
	  $(METRICS)/flat_hold_func.txt $(METRICS)/flat_hold_shift.txt)

# redone on every call, because a prerequisite on the final DEF would start the layout flow
metrics-parasitics:
	@mkdir -p $(METRICS)/parasitics
ifeq ($(TILE_PARASITICS),layout)
	METRICS_DEF=$(TILE_FINAL).def METRICS_OUTPUT=$(METRICS)/parasitics/tile.spef \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/metrics/extract.tcl > $(METRICS)/parasitics/tile.log 2>&1
	md5sum $(TILE_FINAL).def > $(TILE_SPEF_RECORD)
endif
ifeq ($(TOP_PARASITICS),layout)
	METRICS_DEF=$(TOP_FINAL).def METRICS_LEFS=$(TILE_LEF) METRICS_OUTPUT=$(METRICS)/parasitics/top.spef \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/metrics/extract.tcl > $(METRICS)/parasitics/top.log 2>&1
	md5sum $(TOP_FINAL).def > $(TOP_SPEF_RECORD)
endif

# drop of each rail over both levels
# the tile's sign-off report comes from its run fed at the top's M7 crossings
TILE_IR_REPORT ?= $(BUILD)/signoff/$(TILE_NAME)/report.json
TOP_IR_REPORT ?= $(BUILD)/signoff/$(TOP_NAME)/report.json
metrics-ir:
	@mkdir -p $(METRICS)
	python3 scripts/metrics/ir_total.py $(TILE_IR_REPORT) $(TOP_IR_REPORT)
	$(call expect_fail,ir,python3 scripts/metrics/ir_total.py $(TILE_IR_REPORT) $(TOP_IR_REPORT) 0.1)

# sign-off's mean clock arrival at the top's port registers against release 1.1's
# the planted fault moves the figures 3 ps, later at SS and FF and earlier at TT
ARRIVAL_REPORT ?= $(BUILD)/signoff/$(TOP_NAME)/report.json
move_arrivals = import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
  [figures.update({f"clock_arrival_clk_func_{corner}_ns": figures[f"clock_arrival_clk_func_{corner}_ns"] + step}) \
  for corner, step in (("SS", 0.003), ("TT", -0.003), ("FF", 0.003))]; json.dump(report, sys.stdout, indent=1)
metrics-arrival:
	@mkdir -p $(METRICS)
	python3 scripts/metrics/mean_arrival.py $(ARRIVAL_REPORT) $(TOP_NAME)
	python3 -c '$(move_arrivals)' $(ARRIVAL_REPORT) > $(METRICS)/moved_arrival.json
	$(call expect_fail,arrival,python3 scripts/metrics/mean_arrival.py $(METRICS)/moved_arrival.json $(TOP_NAME))

# drop maps of each level and rail
# one colour scale a level, full red at the level's share of the drop
drop_map = python3 scripts/metrics/drop_map.py $(dir $(1))ir/$(2).voltage.csv --supply 0.7 \
  $(if $(filter VSS,$(2)),--ground) --def $(3) --scale $(4) --bin $(5) --output $(METRICS)/drop_$(6)_$(2).png
.PHONY: metrics-drop-maps
metrics-drop-maps:
	@mkdir -p $(METRICS)
	$(call drop_map,$(TILE_IR_REPORT),VDD,$(TILE_FINAL).def,3.5,1.0,tile)
	$(call drop_map,$(TILE_IR_REPORT),VSS,$(TILE_FINAL).def,3.5,1.0,tile)
	$(call drop_map,$(TOP_IR_REPORT),VDD,$(TOP_FINAL).def,13.3,2.0,top)
	$(call drop_map,$(TOP_IR_REPORT),VSS,$(TOP_FINAL).def,13.3,2.0,top)

# bump map over the tile outlines
# the planted faults run first, so that a script that takes bad input leaves no picture
TOP_BUILD ?= $(GRADE_BUILD)/top
.PHONY: bump-map
bump-map: $(TOP_BUILD)/bumps.png

$(TOP_BUILD)/bumps.png: scripts/bump_map.py tests/bump_map_faults.sh tests/cases/bumps_broken_line.csv $(TOP_BUILD)/grid.odb
	sh tests/bump_map_faults.sh $(TOP_BUILD)/grid.def $(TILE_LEF)
	python3 scripts/bump_map.py $(TOP_BUILD)/bumps.csv --def $(TOP_BUILD)/grid.def --lef $(TILE_LEF) --output $@

# windows that sign-off's drc drew at the top, in its whole run and in the runs of
# other seeds (signoff run --only drc --seed N --out $(BUILD)/signoff/NAME.drc-seedN),
# with the markers each judged. The planted fault gives a run's notes one window
# more than it streamed.
DRC_WINDOW_GRID ?= 28
DRC_WINDOW_RUNS ?= $(BUILD)/signoff/$(TOP_NAME) $(sort $(wildcard $(BUILD)/signoff/$(TOP_NAME).drc-seed*))
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
.PHONY: metrics-drc-windows
metrics-drc-windows:
	@mkdir -p $(METRICS)/moved_windows
	$(KLAYOUT_PYTHON) scripts/metrics/drc_windows.py --grid $(DRC_WINDOW_GRID) $(DRC_WINDOW_RUNS) > $(METRICS)/drc_windows.txt \
	  || { cat $(METRICS)/drc_windows.txt; exit 1; }
	grep -v "^  window" $(METRICS)/drc_windows.txt
	sed -E 's/on ([0-9]+) of the die/on 1\1 of the die/' $(firstword $(DRC_WINDOW_RUNS))/report.json > $(METRICS)/moved_windows/report.json
	@grep -q 'on 1[0-9]* of the die' $(METRICS)/moved_windows/report.json || { echo "fault not planted: drc windows"; exit 1; }
	ln -sfn $(abspath $(firstword $(DRC_WINDOW_RUNS)))/drc $(METRICS)/moved_windows/drc
	$(call expect_fail,drc_windows,$(KLAYOUT_PYTHON) scripts/metrics/drc_windows.py --grid $(DRC_WINDOW_GRID) $(METRICS)/moved_windows)
