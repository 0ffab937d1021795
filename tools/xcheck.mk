XCHECK ?= $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_MODELS := $(XCHECK)/models/fakeram_256x128.v $(XCHECK)/models/fakeram_256x64.v $(XCHECK)/models/ICGx2_ASAP7_75t_L.v
XCHECK_TOP_DESIGN ?= design.json
XCHECK_ENGINE_DESIGN ?= designs/ilm_engine.json
XCHECK_BENCHES ?= tests/xcheck
XCHECK_TOP_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_TOP_DESIGN)"))["files"]))') $(XCHECK_BENCHES)/ilm_xcheck_tb.sv
XCHECK_ENGINE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_ENGINE_DESIGN)"))["files"]))') $(XCHECK_BENCHES)/ilm_xcheck_engine_tb.sv

# file lists from the design descriptions, so a new RTL file needs no edit here
$(XCHECK)/top.f: $(XCHECK_TOP_DESIGN) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XCHECK_TOP_SOURCES) > $@

$(XCHECK)/engine.f: $(XCHECK_ENGINE_DESIGN) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XCHECK_ENGINE_SOURCES) > $@

# $(call xcheck_sim,FILE_LIST,BENCH,LOG,PLUSARGS)
xcheck_sim = rm -f $(3); poppy sim -f $(1) $(XCHECK_MODELS) --top $(2) --seed $(XCHECK_SEED) \
  --threads 1 --build-threads 1 --timescale 1ps/100fs --cache $(XCHECK)/cache $(4) > $(3) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(3) | head -12; \
  grep -q '^PASS' $(3) && exit $$status; exit 1

# the kit's memory models OR new data into the old word, so the copies
# write it plainly and keep every other behaviour, X on a disabled read included
$(XCHECK)/models/fakeram_%.v: $(PLATFORM_DIR)/verilog/fakeram_%.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# latch-based clock gate, transparent while the clock is low
define XCHECK_ICG_MODEL
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef

$(XCHECK)/models/ICGx2_ASAP7_75t_L.v: tools/xcheck.mk
	@mkdir -p $(@D)
	$(file >$@,$(XCHECK_ICG_MODEL))

xcheck: xcheck-top xcheck-engine

xcheck-top: $(XCHECK_MODELS) $(XCHECK)/top.f $(XCHECK_TOP_SOURCES)
	$(call xcheck_sim,$(XCHECK)/top.f,ilm_xcheck_tb,$(XCHECK)/top.log)

xcheck-engine: $(XCHECK_MODELS) $(XCHECK)/engine.f $(XCHECK_ENGINE_SOURCES)
	$(call xcheck_sim,$(XCHECK)/engine.f,ilm_xcheck_engine_tb,$(XCHECK)/engine.log)

# no reset at all, which must leave outputs unknown
xcheck-bad: $(XCHECK_MODELS) $(XCHECK)/top.f $(XCHECK_TOP_SOURCES)
	$(call xcheck_sim,$(XCHECK)/top.f,ilm_xcheck_tb,$(XCHECK)/bad.log,+reset_cycles=0)

# the bad run must fail, and on unknown outputs rather than on anything else
xcheck-selftest:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-bad; then \
	  echo 'FAIL xcheck-bad passed without a reset'; exit 1; fi
	@grep -q 'is unknown at' $(XCHECK)/bad.log || { echo 'FAIL xcheck-bad failed without an unknown output'; exit 1; }
	@echo 'PASS xcheck-bad failed on unknown outputs as expected'

.PHONY: xcheck xcheck-top xcheck-engine xcheck-bad xcheck-selftest

# the same benches on the final netlists, with the kit's cell models as the
# scan simulation takes them and the memory models above
XCHECK_NETLIST_MEMORIES := $(XCHECK)/models/fakeram_256x128.v $(XCHECK)/models/fakeram_256x64.v
XCHECK_ENGINE_NETLIST ?= $(BUILD)/ilm_engine/final.v
XCHECK_TOP_NETLIST ?= $(BUILD)/ilm_top/final.v

# $(call xcheck_netlist_sim,FILE_LIST,BENCH,LOG,PLUSARGS)
xcheck_netlist_sim = rm -f $(3); poppy sim -f $(1) --top $(2) --seed $(XCHECK_SEED) -nospecify \
  --threads $(THREADS) --build-threads $(THREADS) --timescale 1ps/100fs --cache $(XCHECK)/cache +netlist $(4) > $(3) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(3) | head -12; \
  grep -q '^PASS' $(3) && exit $$status; exit 1

$(XCHECK)/engine_netlist.f: $(SCAN)/models.done $(XCHECK_NETLIST_MEMORIES) $(XCHECK_ENGINE_NETLIST)
	@printf '%s\n' $(XCHECK_BENCHES)/ilm_xcheck_engine_tb.sv $(XCHECK_ENGINE_NETLIST) $(SCAN)/models/*.v $(XCHECK_NETLIST_MEMORIES) > $@

$(XCHECK)/top_netlist.f: $(SCAN)/models.done $(XCHECK_NETLIST_MEMORIES) $(XCHECK_TOP_NETLIST) $(XCHECK_ENGINE_NETLIST)
	@printf '%s\n' $(XCHECK_BENCHES)/ilm_xcheck_tb.sv $(XCHECK_TOP_NETLIST) $(XCHECK_ENGINE_NETLIST) $(SCAN)/models/*.v \
	  $(XCHECK_NETLIST_MEMORIES) > $@

xcheck-netlists: xcheck-engine-netlist xcheck-top-netlist

xcheck-engine-netlist: $(XCHECK)/engine_netlist.f
	$(call xcheck_netlist_sim,$<,ilm_xcheck_engine_tb,$(XCHECK)/engine_netlist.log)

xcheck-top-netlist: $(XCHECK)/top_netlist.f
	$(call xcheck_netlist_sim,$<,ilm_xcheck_tb,$(XCHECK)/top_netlist.log)

# the engine's netlist without a reset must fail on unknown outputs
xcheck-netlist-bad: $(XCHECK)/engine_netlist.f
	$(call xcheck_netlist_sim,$<,ilm_xcheck_engine_tb,$(XCHECK)/netlist_bad.log,+reset_cycles=0)

xcheck-netlist-selftest:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-netlist-bad; then \
	  echo 'FAIL xcheck-netlist-bad passed without a reset'; exit 1; fi
	@grep -q 'is unknown at' $(XCHECK)/netlist_bad.log || { echo 'FAIL xcheck-netlist-bad failed without an unknown output'; exit 1; }
	@echo 'PASS xcheck-netlist-bad failed on unknown outputs as expected'

.PHONY: xcheck-netlists xcheck-engine-netlist xcheck-top-netlist xcheck-netlist-bad xcheck-netlist-selftest
