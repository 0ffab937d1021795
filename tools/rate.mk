# sustained rate of the top's workload run over many seeds, built as the
# sign-off's bench is built
RATE ?= $(BUILD)/rate
RATE_DESIGN ?= design.json
RATE_SEEDS ?= $(shell seq 12 43)
RATE_JOBS ?= 8
RATE_MODELS := $(XCHECK_MODELS)
rate_sources = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join(d["files"] + d["bench"]["files"]))')
rate_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')

# $(call rate_run,DESIGN,FOLDER)
define rate_run
	rm -rf $(2)
	mkdir -p $(2)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module ilm_tb -o bench \
	  --Mdir $(2)/obj -j $(RATE_JOBS) $(RATE_MODELS) $(call rate_sources,$(1)) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
	printf '%s\n' $(RATE_SEEDS) | xargs -P $(RATE_JOBS) -I SEED sh -c \
	  '$(2)/obj/bench +verilator+seed+1 +test=workload +seed=SEED +period_ns=$(call rate_period,$(1)) > $(2)/seedSEED.log 2>&1'
endef

rate-top: $(RATE_MODELS)
	$(call rate_run,$(RATE_DESIGN),$(RATE)/top)

rate-seeds:
	-$(MAKE) --no-print-directory rate-top
	python3 scripts/rate_seeds.py --config ilm_top $(RATE)/top --seeds '$(RATE_SEEDS)' --out $(RATE)/seeds.csv

.PHONY: rate-top rate-seeds
