# $(call layout_in,LEVEL,FOLDER,ENGINE_FOLDER,SCRIPT,LOG)
# a layout step whose databases lie in a folder other than the level's own,
# as the ECO's do
layout_in = LEVEL=$(1) BUILD_DIR=$(2) ENGINE_DIR=$(3) \
  SDC_FILE=constraints/$(1).func.sdc THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) $(4) > $(5) 2>&1 || { tail -40 $(5); exit 1; }
