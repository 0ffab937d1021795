REGPORT ?= $(BUILD)/regport
REGPORT_SEED ?= 1
REGPORT_DESIGN ?= designs/ilm_top_reserved.json
REGPORT_BAD_DESIGN ?= design.json
REGPORT_BENCH ?= tests/regport/ilm_regport_tb.sv
REGPORT_TIMEOUT ?= 900
REGPORT_ARGS ?=
REGPORT_SOURCES ?= eco-sources
regport_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# the memory and clock-gate models of the four-state check serve here too
REGPORT_MODELS := $(XCHECK_MODELS)

# $(call regport_sim,DESIGN,FOLDER)
# a run without its summary line fails, whatever the exit status
define regport_sim
	@mkdir -p $(2)
	@printf '%s\n' $(call regport_sources,$(1)) $(REGPORT_BENCH) > $(2)/files.f
	@rm -f $(2)/run.log
	@start=$$(date +%s); \
	timeout $(REGPORT_TIMEOUT) poppy sim -f $(2)/files.f $(REGPORT_MODELS) --top ilm_regport_tb --seed $(REGPORT_SEED) \
	  --threads 1 --build-threads 1 --timescale 1ps/100fs --cache $(REGPORT)/cache +seed=$(REGPORT_SEED) $(REGPORT_ARGS) \
	  > $(2)/run.log 2>&1; \
	status=$$?; echo "$$(( $$(date +%s) - start )) s wall" >> $(2)/run.log; \
	grep -E '^(table clear|case |acknowledges|PASS regport|FAIL regport)' $(2)/run.log | grep -v '^case a point'; \
	tail -1 $(2)/run.log; \
	grep -q '^PASS regport' $(2)/run.log && exit $$status; exit 1
endef

regport: $(REGPORT_MODELS) $(REGPORT_SOURCES)
	$(call regport_sim,$(REGPORT_DESIGN),$(REGPORT)/fixed)

regport-bad: $(REGPORT_MODELS)
	$(call regport_sim,$(REGPORT_BAD_DESIGN),$(REGPORT)/bad)

# release 2.0's register crossing must fail, and on the read after the held
# write of the sweep rather than for any other reason
regport-selftest:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory regport-bad; then \
	  echo 'FAIL regport-bad passed on the register crossing of release 2.0'; exit 1; fi
	@grep -q '^FAIL regport: ' $(REGPORT)/bad/run.log \
	  || { echo 'FAIL regport-bad ended without its summary'; exit 1; }
	@grep -Eq '^case a wrong read data: [1-9]' $(REGPORT)/bad/run.log \
	  || { echo 'FAIL regport-bad failed without a wrong read in the sweep'; exit 1; }
	@grep -Eq ' 0 failures other than wrong read data' $(REGPORT)/bad/run.log \
	  || { echo 'FAIL regport-bad failed on more than wrong read data'; exit 1; }
	@echo "PASS regport-bad failed on wrong read data alone, after a held acknowledge across a core reset," \
	  "at $$(grep -c "^case a point" $(REGPORT)/bad/run.log) points of the sweep"

.PHONY: regport regport-bad regport-selftest
