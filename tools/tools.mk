PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff

# slow corner views, threshold flavours in order of preference
SYNTH_VT ?= LVT RVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*DC*

# equivalence reads every flavour, since layout repair may use any
LIBERTY_SS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# $(call synthesize,TOP,OUT,FILES,SDC,BLACKBOXES,MEMORIES[,units])
synthesize = SYNTH_UNITS=$(if $(7),1,0) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES='$(3)' SYNTH_SDC=$(4) \
  SYNTH_BLACKBOXES='$(5)' SYNTH_MEMORIES='$(6)' SYNTH_VT='$(SYNTH_VT)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
  gatesyn tools/synth.tcl > $(2)/1_synth$(if $(7),.units).log 2>&1 || { tail -40 $(2)/1_synth$(if $(7),.units).log; exit 1; }

# $(call layout,LEVEL,SCRIPT,LOG)
layout = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ENGINE_DIR=$(BUILD)/ilm_engine \
  SDC_FILE=constraints/$(1).func.sdc THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }

# $(call reference,TOP,FILES,OUT,BLACKBOXES,REMOVED_PORTS)
reference = gatesyn ref --top $(1) --threads $(THREADS) \
  $(foreach lib,$(LIBERTY_SS) $(MEMORY_LIBERTY),--lib $(lib)) \
  $(foreach box,$(4),--blackbox $(box)) $(foreach port,$(5),--remove-port $(port)) \
  --findings $(3).findings -o $(3) $(2)

# settings of each level's equivalence job
# with several clocks the control rule is off, and glitches and crossings
# are then left to the crossing check
EQUIV_CONTROL_RULE.ilm_engine := on
EQUIV_CONTROL_RULE.ilm_top := off
EQUIV_GOLDEN_X.ilm_engine := free
EQUIV_GOLDEN_X.ilm_top := dont_care

# $(call equivalence,FOLDER,TOP,CLOCKS,RESETS)
# eqcheck takes no path through a link and no input in its own folder, so
# the job runs in the real build folder with its inputs one level below.
# gatesyn's stage files of the level serve as hints
equivalence = rm -rf $(1)/in/stages && cp -r $(1)/../1_synth.stages $(1)/in/stages && \
  cd "$$(realpath $(1))" && \
  sed -e "s|@TOP@|$(2)|" -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))|" \
      -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE.$(2))|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X.$(2))|" \
      -e "s|@RESET@|$(subst ~, ,$(subst $(space),$(comma) ,$(foreach reset,$(4),$(reset):~0)))|" \
      -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SS) $(MEMORY_LIBERTY),'$(lib)'))|" \
      -e "s|@THREADS@|$(THREADS)|" \
      $(CURDIR)/tools/equiv.yaml.in > job.yaml && \
  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -20 eqcheck.out; exit $$status

MEMORY_LIBERTY = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
comma := ,
space := $(subst ,, )

# $(call layout_in,LEVEL,FOLDER,ENGINE_FOLDER,SCRIPT,LOG)
# a layout step whose databases lie in a folder other than the level's own,
# as release 2.1's do. LAYOUT_SDC.LEVEL names that level's functional
# constraints where they are not the ones under constraints/
layout_in = LEVEL=$(1) BUILD_DIR=$(2) ENGINE_DIR=$(3) \
  SDC_FILE=$(or $(LAYOUT_SDC.$(1)),constraints/$(1).func.sdc) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) $(4) > $(5) 2>&1 || { tail -40 $(5); exit 1; }
