EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_STAGE ?= final

# eqcheck refuses paths through a symbolic link, and build/ is one
EQUIV_DIR ?= $(or $(realpath $(GRADE_BUILD)),$(CURDIR)/$(GRADE_BUILD))/equiv

# every threshold flavor that the layout may swap in, slow corner
EQUIV_LIB_NAMES := SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
  AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
EQUIV_LIBS := $(foreach flavor,RVT LVT SLVT,$(foreach name,$(EQUIV_LIB_NAMES),$(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(flavor),$(name))))

# one equivalence run
# eqcheck needs its inputs one folder below the run folder: the reference, the
# synthesis stages and the final netlist without the stitched scan outputs.
# $(1) level, $(2) top module, $(3) rtl, $(4) extra reference options, $(5) job options, $(6) wall budget in s
define equiv_run
	@test -f $(GRADE_BUILD)/$(1)/$(EQUIV_STAGE).v || { echo "equiv: $(GRADE_BUILD)/$(1)/$(EQUIV_STAGE).v missing"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@cp -r $(BUILD)/$(1)/stages $(EQUIV_DIR)/$(1)/in/stages
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(4) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(3) > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	cd $(EQUIV_DIR)/$(1) && python3 $(CURDIR)/tools/equiv_job.py --top $(2) --ref in/ref.v \
	  --netlist $(CURDIR)/$(GRADE_BUILD)/$(1)/$(EQUIV_STAGE).v --netlist-copy in/net.v --remove-port scan_out $(5) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --hints in/stages --threads $(EQUIV_THREADS) --wall $(6) \
	  --report report.json --log eqcheck.log -o job.yaml
	@cd $(EQUIV_DIR)/$(1) && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  echo "equiv $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -h 'Verdict' run.log; \
	  test $$status -eq 0 || { tail -20 run.log; exit 1; }
endef

.PHONY: equiv equiv-tile equiv-top
equiv: equiv-tile equiv-top

equiv-tile:
	$(call equiv_run,tile,rmu_tile,$(TILE_RTL),,--clock clk --const scan_en=0,1800)

# the tile is a black box in both designs, compared at its pins
equiv-top:
	$(call equiv_run,top,rmu,$(TOP_RTL),--blackbox rmu_tile,--clock clk --clock pclk --const scan_en=0 --const scan_mode=0,3600)
