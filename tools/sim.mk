POPPY ?= poppy
PYTHON ?= python3 -B
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 170
SIM_BUILD := $(GRADE_BUILD)/sim

# the check scripts fill in the file list and the testbench's top
SIM_COMMAND = $(POPPY) sim -f {files} --top {top} --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# zero-delay cell models for every flavor the netlists use
SIM_CELLS := $(SIM_BUILD)/kit_cells.v
$(SIM_CELLS): scripts/scan_shift/kit_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift/kit_models.py --output $@

SIM_TILE_NETLIST ?= $(GRADE_BUILD)/tile/final.v
SIM_TOP_NETLIST ?= $(GRADE_BUILD)/top/final.v

.PHONY: check-scan check-scan-design check-scan-faults check-reset check-reset-design check-reset-faults
check-scan: check-scan-design check-scan-faults
check-reset: check-reset-design check-reset-faults

# scan shift through every chain of both levels, then three planted faults
SCAN_RUN = $(PYTHON) scripts/scan_shift/run_scan.py --cells $(SIM_CELLS) --bench tests/scan/scan_shift_tb.sv \
  --simulate "$(SIM_COMMAND)" --timeout $(SIM_TIMEOUT)
SCAN_FAULT = $(PYTHON) scripts/scan_shift/plant_fault.py --cells $(SIM_CELLS)

check-scan-design: $(SIM_CELLS)
	$(SCAN_RUN) --top rmu_tile --netlist $(SIM_TILE_NETLIST) --work $(SIM_BUILD)/scan/tile
	$(SCAN_RUN) --top rmu --define SCAN_TOP --netlist $(SIM_TILE_NETLIST) --netlist $(SIM_TOP_NETLIST) --work $(SIM_BUILD)/scan/top

check-scan-faults: $(SIM_CELLS)
	@mkdir -p $(SIM_BUILD)/scan/faults
	$(SCAN_FAULT) enable --chain 1 --netlist $(SIM_TILE_NETLIST) --module rmu_tile --output $(SIM_BUILD)/scan/faults/tile_enable.v
	$(SCAN_RUN) --top rmu_tile --netlist $(SIM_BUILD)/scan/faults/tile_enable.v --work $(SIM_BUILD)/scan/tile_enable --expect chain=1
	$(SCAN_FAULT) clock --netlist $(SIM_TOP_NETLIST) --module rmu --output $(SIM_BUILD)/scan/faults/top_clock.v
	$(SCAN_RUN) --top rmu --define SCAN_TOP --netlist $(SIM_TILE_NETLIST) --netlist $(SIM_BUILD)/scan/faults/top_clock.v \
	  --work $(SIM_BUILD)/scan/top_clock --expect chain=0
	$(SCAN_FAULT) swap --instance u_tile3 --netlist $(SIM_TOP_NETLIST) --module rmu --output $(SIM_BUILD)/scan/faults/top_swap.v
	$(SCAN_RUN) --top rmu --define SCAN_TOP --netlist $(SIM_TILE_NETLIST) --netlist $(SIM_BUILD)/scan/faults/top_swap.v \
	  --work $(SIM_BUILD)/scan/top_swap --expect "trace=scan_out[6] starts at scan_in[7]"

# four-state reset of the tile alone and of the top with its tiles, then two planted faults
RESET_RUN = $(PYTHON) scripts/reset_sim/run_reset.py --cells $(SIM_CELLS) --simulate "$(SIM_COMMAND)" --timeout $(SIM_TIMEOUT)
RESET_FAULT = $(PYTHON) scripts/reset_sim/plant_fault.py --cells $(SIM_CELLS)

check-reset-design: $(SIM_CELLS)
	$(RESET_RUN) --bench tests/reset/reset_tile_tb.sv --bench-top reset_tile_tb --netlist $(SIM_TILE_NETLIST) --work $(SIM_BUILD)/reset/tile
	$(RESET_RUN) --bench tests/reset/reset_top_tb.sv --bench-top reset_top_tb --netlist $(SIM_TILE_NETLIST) --netlist $(SIM_TOP_NETLIST) \
	  --work $(SIM_BUILD)/reset/top

check-reset-faults: $(SIM_CELLS)
	@mkdir -p $(SIM_BUILD)/reset/faults
	$(RESET_FAULT) --netlist $(SIM_TILE_NETLIST) --module rmu_tile --port match_valid --output $(SIM_BUILD)/reset/faults/tile_valid.v
	$(RESET_RUN) --bench tests/reset/reset_tile_tb.sv --bench-top reset_tile_tb --netlist $(SIM_BUILD)/reset/faults/tile_valid.v \
	  --work $(SIM_BUILD)/reset/tile_valid --expect match_valid
	$(RESET_FAULT) --netlist $(SIM_TOP_NETLIST) --library $(SIM_TILE_NETLIST) --module rmu --port res_valid --output $(SIM_BUILD)/reset/faults/top_valid.v
	$(RESET_RUN) --bench tests/reset/reset_top_tb.sv --bench-top reset_top_tb --netlist $(SIM_TILE_NETLIST) --netlist $(SIM_BUILD)/reset/faults/top_valid.v \
	  --work $(SIM_BUILD)/reset/top_valid --expect res_valid

# S1 container gating in RTL, then the enable taken from the registered selects
# the run uses the RTL alone, so it is the same for every grade
GATING_BUILD := $(BUILD)/gating
GATING_RUN = $(PYTHON) scripts/gating/run_gating.py --design design.json --bench tests/gating/kit_cells.sv \
  --bench tests/gating/gating_tb.sv --bench-top gating_tb --simulate "$(SIM_COMMAND)" --timeout $(SIM_TIMEOUT)

.PHONY: check-gating check-gating-design check-gating-fault
check-gating: check-gating-design check-gating-fault

check-gating-design:
	$(GATING_RUN) --work $(GATING_BUILD)/design

check-gating-fault:
	@mkdir -p $(GATING_BUILD)/fault
	$(PYTHON) scripts/gating/plant_fault.py --source rtl/top/rmu_crossbar.sv --output $(GATING_BUILD)/fault/rmu_crossbar.sv
	$(GATING_RUN) --substitute rtl/top/rmu_crossbar.sv=$(GATING_BUILD)/fault/rmu_crossbar.sv --work $(GATING_BUILD)/fault \
	  --expect "first header under a new select"
