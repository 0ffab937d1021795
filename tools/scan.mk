SCAN ?= $(BUILD)/scan
SCAN_ENGINE_NETLIST ?= $(BUILD)/ilm_engine/6_dpl.v
SCAN_TOP_NETLIST ?= $(BUILD)/ilm_top/6_dpl.v
SCAN_ENGINE_CHAINS ?= $(BUILD)/ilm_engine/5_stitch.chains
SCAN_TOP_CHAINS ?= $(BUILD)/ilm_top/5_stitch.chains
SCAN_MEMORIES := $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v

# the stitching stage writes the length of every chain beside its database
$(BUILD)/%/5_stitch.chains: $(BUILD)/%/5_stitch.odb
	@test -f $@

# $(call scan_sim,DEFINES,NETLISTS,CHAIN_TABLES,LOG)
scan_sim = poppy sim $(1) tests/scan/ilm_scan_tb.sv $(2) $(SCAN)/models/*.v $(SCAN_MEMORIES) \
  --top ilm_scan_tb -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) --cache $(SCAN)/cache \
  $$(python3 tests/scan/chain_lengths.py $(3)) > $(4) 2>&1; \
  status=$$?; grep -E '^(chain|PASS|FAIL|ERROR)' $(4) | head -30; \
  grep -q '^PASS' $(4) && exit $$status; exit 1

# the kit's cell models are written for RVT, and the other flavours have the
# same functions, so the run-time copies are renamed for each flavour
$(SCAN)/models.done: tools/scan.mk
	rm -rf $(SCAN)/models
	mkdir -p $(SCAN)/models
	for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN)/models/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done
	printf 'module TAPCELL_ASAP7_75t_L ();\nendmodule\n' > $(SCAN)/models/TAPCELL_ASAP7_75t_L.v
	touch $@

scan: scan-engine scan-top

scan-engine: $(SCAN)/models.done $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_CHAINS)
	$(call scan_sim,,$(SCAN_ENGINE_NETLIST),--engine $(SCAN_ENGINE_CHAINS),$(SCAN)/engine.log)

scan-top: $(SCAN)/models.done $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_ENGINE_CHAINS)
	$(call scan_sim,+define+SCAN_TOP,$(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST),--engine $(SCAN_ENGINE_CHAINS) --top $(SCAN_TOP_CHAINS),$(SCAN)/top.log)

# one flop cut out of an engine chain, which must fail
scan-broken: $(SCAN)/models.done $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_CHAINS)
	python3 tests/scan/break_chain.py $(SCAN_ENGINE_NETLIST) $(SCAN)/broken_engine.v
	$(call scan_sim,,$(SCAN)/broken_engine.v,--engine $(SCAN_ENGINE_CHAINS),$(SCAN)/broken.log)

scan-selftest:
	@if $(MAKE) --no-print-directory scan-broken; then echo 'FAIL scan-broken passed with a broken chain'; exit 1; \
	else echo 'PASS scan-broken failed as expected'; fi

.PHONY: scan scan-engine scan-top scan-broken scan-selftest
