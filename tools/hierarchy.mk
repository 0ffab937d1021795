# $(call layout_run,LEVEL,SCRIPT,LOG)
# as layout in tools.mk, but the exit status is left to the caller, for a
# check that must fail on a bad input
layout_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ENGINE_DIR=$(BUILD)/ilm_engine \
  SDC_FILE=constraints/$(1).func.sdc THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) $(2) > $(3) 2>&1
