BUILD ?= build
THREADS ?= 8

include tools/tools.mk

ENGINE := $(BUILD)/ilm_engine
TOP := $(BUILD)/ilm_top

# release 2.1: the ECO of the engine, and the top laid out again around it
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/reserved_labels
ECO_ENGINE := $(ECO)/ilm_engine
ECO_TOP := $(ECO)/ilm_top
ECO_TOP_SDC := $(ECO_SOURCES)/constraints/ilm_top.func.sdc
LAYOUT_SDC.ilm_top := $(ECO_TOP_SDC)
ECO_ENGINE_VIEWS := $(ECO_ENGINE)/ilm_engine.lef $(ECO_ENGINE)/ilm_engine_SS.lib $(ECO_ENGINE)/ilm_engine_TT.lib \
  $(ECO_ENGINE)/ilm_engine_FF.lib $(ECO_ENGINE)/ilm_engine_SS.latency
ECO_TOP_LAYOUT := $(addprefix $(ECO_TOP)/,11_final.odb final.def final.v final.spef)
ECO_TOP_VIEWS := $(ECO_TOP)/ilm_top.lef $(ECO_TOP)/ilm_top_SS.lib $(ECO_TOP)/ilm_top_TT.lib $(ECO_TOP)/ilm_top_FF.lib
ENGINE_VIEWS := $(ENGINE)/ilm_engine.lef $(ENGINE)/ilm_engine_SS.lib $(ENGINE)/ilm_engine_TT.lib $(ENGINE)/ilm_engine_FF.lib \
  $(ENGINE)/ilm_engine_SS.latency

# the engine's sources come from its design description once it exists
ENGINE_RTL := $(if $(wildcard designs/ilm_engine.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ilm_engine.json"))["files"]))'),$(wildcard rtl/*.sv))
TOP_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

$(ENGINE)/% equiv-engine: MEMORIES := fakeram_256x128
$(TOP)/% equiv-top: MEMORIES := fakeram_256x64

all: synth

# checksums
# a stage is redone when the content of an input changes, not its date,
# because a fresh checkout gives every file a new date
define checksum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# synthesis
$(ENGINE)/1_synth.sum: FORCE
	$(call checksum,$(ENGINE_RTL) constraints/ilm_engine.func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VT) $(SYNTH_DONT_USE))

$(ENGINE)/1_synth.v: $(ENGINE)/1_synth.sum
	rm -rf $(@D)/1_synth.stages
	$(call synthesize,ilm_engine,$(@D),$(ENGINE_RTL),constraints/ilm_engine.func.sdc,,$(MEMORIES))

$(TOP)/1_synth.sum: FORCE
	$(call checksum,$(TOP_RTL) constraints/ilm_top.func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VT) $(SYNTH_DONT_USE))

$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	rm -rf $(@D)/1_synth.stages
	$(call synthesize,ilm_top,$(@D),$(TOP_RTL),constraints/ilm_top.func.sdc,ilm_engine,$(MEMORIES))

# cells by unit, from a second run that keeps every module
$(ENGINE)/1_synth.units.txt: $(ENGINE)/1_synth.sum
	$(call synthesize,ilm_engine,$(@D),$(ENGINE_RTL),constraints/ilm_engine.func.sdc,,$(MEMORIES),units)

$(TOP)/1_synth.units.txt: $(TOP)/1_synth.sum
	$(call synthesize,ilm_top,$(@D),$(TOP_RTL),constraints/ilm_top.func.sdc,ilm_engine,$(MEMORIES),units)

synth: $(ENGINE)/1_synth.v $(TOP)/1_synth.v
units: $(ENGINE)/1_synth.units.txt $(TOP)/1_synth.units.txt

# layout stages
# each stage reads the database of the one before and writes its own
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(3) $(4) FORCE
	$$(call checksum,$(BUILD)/$(1)/$(3) flow/$(2).tcl $(wildcard flow/$(2).$(1).tcl) flow/common.tcl tools/layout_steps.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(4),$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call layout,$(1),flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)
endef

$(eval $(call layout_stage,ilm_engine,2_floorplan,1_synth.v))
$(eval $(call layout_stage,ilm_engine,3_pdn,2_floorplan.odb))
$(eval $(call layout_stage,ilm_engine,4_scan,3_pdn.odb))
$(eval $(call layout_stage,ilm_engine,5_gpl,4_scan.odb))
$(eval $(call layout_stage,ilm_engine,5_stitch,5_gpl.odb))
$(eval $(call layout_stage,ilm_engine,6_dpl,5_stitch.odb,flow/spares.tcl scripts/spare_places.py))
$(eval $(call layout_stage,ilm_engine,7_cts,6_dpl.odb))
$(eval $(call layout_stage,ilm_engine,8_grt,7_cts.odb))
$(eval $(call layout_stage,ilm_engine,9_drt,8_grt.odb))
$(eval $(call layout_stage,ilm_engine,10_fill,9_drt.odb))
$(eval $(call layout_stage,ilm_engine,11_final,10_fill.odb))

$(eval $(call layout_stage,ilm_top,2_floorplan,1_synth.v,$(ENGINE_VIEWS)))
$(eval $(call layout_stage,ilm_top,3_pdn,2_floorplan.odb))
$(eval $(call layout_stage,ilm_top,4_scan,3_pdn.odb))
$(eval $(call layout_stage,ilm_top,5_gpl,4_scan.odb))
$(eval $(call layout_stage,ilm_top,5_stitch,5_gpl.odb))
$(eval $(call layout_stage,ilm_top,6_dpl,5_stitch.odb,flow/spares.tcl scripts/spare_places.py))
$(eval $(call layout_stage,ilm_top,7_cts,6_dpl.odb,$(ENGINE_VIEWS)))
$(eval $(call layout_stage,ilm_top,8_grt,7_cts.odb))
$(eval $(call layout_stage,ilm_top,9_drt,8_grt.odb))
$(eval $(call layout_stage,ilm_top,10_fill,9_drt.odb))
$(eval $(call layout_stage,ilm_top,11_final,10_fill.odb))

# the final stage writes the level's DEF, netlist and parasitics beside its
# database
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/11_final.odb
	@test -f $@

# GDS
# the cells' drawn layouts are merged into the final DEF, with the block's
# own GDS at the top; the memories have abstracts only and stay empty
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream,DEF,GDS,EXTRA_LEFS,BLOCK_GDS)
stream = klayout -zz -rd def=$(1) -rd gds=$(2) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs='$(KIT_LEFS) $(3)' -rd cells='$(KIT_GDS)' -rd blocks='$(4)' -rd empty='^fakeram' \
  -r flow/gds.py > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

$(ENGINE)/final.gds: $(ENGINE)/final.def flow/gds.py
	$(call stream,$<,$@)

$(TOP)/final.gds: $(TOP)/final.def $(ENGINE)/final.gds $(ENGINE)/ilm_engine.lef flow/gds.py
	$(call stream,$<,$@,$(ENGINE)/ilm_engine.lef,$(ENGINE)/final.gds)

# a stage's database as DEF and netlist, for sign-off and equivalence
$(BUILD)/%.def $(BUILD)/%.v &: $(BUILD)/%.odb
	STAGE=$(notdir $*) $(call layout,$(firstword $(subst /, ,$*)),flow/export.tcl,$(BUILD)/$*.export.log)

# engine views for the top, one corner a session, from the routed database
VIEW_STAGE ?= 11_final

$(ENGINE)/views.sum: $(ENGINE)/$(VIEW_STAGE).odb FORCE
	$(call checksum,$(ENGINE)/$(VIEW_STAGE).odb $(wildcard $(ENGINE)/final.spef) flow/views.tcl flow/common.tcl constraints/ilm_engine.func.sdc,$(VIEW_STAGE))

$(ENGINE)/ilm_engine_SS.lib $(ENGINE)/ilm_engine.lef $(ENGINE)/ilm_engine_SS.latency &: $(ENGINE)/views.sum
	CORNER=slow VIEW_STAGE=$(VIEW_STAGE) $(call layout,ilm_engine,flow/views.tcl,$(ENGINE)/views_slow.log)

$(ENGINE)/ilm_engine_TT.lib: $(ENGINE)/views.sum
	CORNER=typical VIEW_STAGE=$(VIEW_STAGE) $(call layout,ilm_engine,flow/views.tcl,$(ENGINE)/views_typical.log)

$(ENGINE)/ilm_engine_FF.lib: $(ENGINE)/views.sum
	CORNER=fast VIEW_STAGE=$(VIEW_STAGE) $(call layout,ilm_engine,flow/views.tcl,$(ENGINE)/views_fast.log)

# the top's hand-off views, written the same way from its routed database
$(TOP)/views.sum: $(TOP)/11_final.odb FORCE
	$(call checksum,$(TOP)/11_final.odb $(wildcard $(TOP)/final.spef) $(ENGINE_VIEWS) flow/views.tcl flow/common.tcl constraints/ilm_top.func.sdc,11_final)

$(TOP)/ilm_top_SS.lib $(TOP)/ilm_top.lef &: $(TOP)/views.sum
	CORNER=slow VIEW_STAGE=11_final $(call layout,ilm_top,flow/views.tcl,$(TOP)/views_slow.log)

$(TOP)/ilm_top_TT.lib: $(TOP)/views.sum
	CORNER=typical VIEW_STAGE=11_final $(call layout,ilm_top,flow/views.tcl,$(TOP)/views_typical.log)

$(TOP)/ilm_top_FF.lib: $(TOP)/views.sum
	CORNER=fast VIEW_STAGE=11_final $(call layout,ilm_top,flow/views.tcl,$(TOP)/views_fast.log)

TOP_VIEWS := $(TOP)/ilm_top.lef $(TOP)/ilm_top_SS.lib $(TOP)/ilm_top_TT.lib $(TOP)/ilm_top_FF.lib

# the views committed under views/, copied as built
commit-views: $(ENGINE_VIEWS) $(TOP_VIEWS)
	cp $(ENGINE)/ilm_engine.lef $(ENGINE)/ilm_engine_SS.lib $(ENGINE)/ilm_engine_TT.lib $(ENGINE)/ilm_engine_FF.lib views/ilm_engine/
	cp $(TOP)/ilm_top.lef $(TOP)/ilm_top_SS.lib $(TOP)/ilm_top_TT.lib $(TOP)/ilm_top_FF.lib views/ilm_top/

# layout pictures
$(BUILD)/%/picture.png: $(BUILD)/%/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=$(BUILD)/$* ENGINE_DIR=$(ENGINE) DEF_FILE=$< IMAGE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

engine-place: $(ENGINE)/6_dpl.def
engine-views: $(ENGINE_VIEWS)
engine-final: $(ENGINE)/final.def $(ENGINE)/final.gds $(ENGINE)/final.v $(ENGINE)/final.spef $(ENGINE_VIEWS)
top-place: $(TOP)/6_dpl.def
top-final: $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef
top-views: $(TOP_VIEWS)
picture: $(ENGINE)/picture.png $(TOP)/picture.png

# equivalence
# the latest netlist of each level against its RTL, without the scan
# outputs, which the chains drive only after stitching
ENGINE_NETLIST ?= $(ENGINE)/final.v
TOP_NETLIST ?= $(TOP)/1_synth.v

equiv-engine: $(ENGINE_NETLIST)
	rm -rf $(ENGINE)/equiv
	mkdir -p $(ENGINE)/equiv/in
	$(call reference,ilm_engine,$(ENGINE_RTL),$(ENGINE)/equiv/in/ref.v,,scan_out)
	python3 scripts/remove_ports.py $(ENGINE_NETLIST) $(ENGINE)/equiv/in/net.v --module ilm_engine --port scan_out
	$(call equivalence,$(ENGINE)/equiv,ilm_engine,core_clk,rst_n)

equiv-top: $(TOP_NETLIST)
	rm -rf $(TOP)/equiv
	mkdir -p $(TOP)/equiv/in
	$(call reference,ilm_top,$(TOP_RTL),$(TOP)/equiv/in/ref.v,ilm_engine,scan_out)
	python3 scripts/remove_ports.py $(TOP_NETLIST) $(TOP)/equiv/in/net.v --module ilm_top --port scan_out
	$(call equivalence,$(TOP)/equiv,ilm_top,core_clk reg_clk,core_rst_n reg_rst_n)

# sign-off
# the early checks take the placed DEF where the level has one
ENGINE_EARLY ?= $(ENGINE)/6_dpl.def
TOP_EARLY ?= $(TOP)/1_synth.v

# partial runs write to folders of their own, since a run empties its
# folder and the whole sign-off's reports stay in build/signoff
PARTIAL := $(BUILD)/signoff-partial

early-engine: $(ENGINE_EARLY)
	signoff run signoff/ilm_engine.toml --early $< --out $(PARTIAL)/early/ilm_engine

early-top: $(TOP_EARLY)
	signoff run signoff/ilm_top.toml --early $< --out $(PARTIAL)/early/ilm_top

check-engine:
	signoff run signoff/ilm_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out $(PARTIAL)/check/ilm_engine

check-top:
	signoff run signoff/ilm_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(PARTIAL)/check/ilm_top

validate:
	signoff validate signoff/ilm_engine.toml
	signoff validate signoff/ilm_top.toml
	signoff validate signoff/ilm_engine_reserved.toml
	signoff validate signoff/ilm_top_reserved.toml

# checks across the hierarchy
# flat timing, clock insertion and skew over both levels' registers, and
# the SLVT share, from each level's routed netlist and parasitics, at each
# corner and mode
HIERARCHY := $(BUILD)/hierarchy
HIERARCHY_RUNS := slow_func slow_shift fast_func fast_shift
HIERARCHY_INPUTS := $(TOP)/final.v $(TOP)/final.spef $(ENGINE)/final.v $(ENGINE)/final.spef \
  flow/hierarchy.tcl flow/common.tcl constraints/ilm_top.func.sdc constraints/ilm_top.shift.sdc

$(HIERARCHY)/%.txt: $(HIERARCHY_INPUTS)
	@mkdir -p $(@D)
	CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) REPORT=$@.part \
	  $(call layout,ilm_top,flow/hierarchy.tcl,$(HIERARCHY)/$*.log)
	@mv $@.part $@

hierarchy: $(foreach run,$(HIERARCHY_RUNS),$(HIERARCHY)/$(run).txt)
	@cat $^

# the bad input: every cell SLVT, a 300 ps period, the clock paths of one
# engine three times slower and a hold uncertainty of 500 ps
hierarchy-selftest: $(HIERARCHY_INPUTS)
	@mkdir -p $(HIERARCHY)
	sed -E 's/_ASAP7_75t_(L|R)\b/_ASAP7_75t_SL/g' $(TOP)/final.v > $(HIERARCHY)/bad.v
	sed -e 's/-period 943/-period 300/' constraints/ilm_top.func.sdc > $(HIERARCHY)/bad.sdc
	echo 'set_timing_derate -late 3.0 -cell_delay [get_cells u_engine0/*]' >> $(HIERARCHY)/bad.sdc
	echo 'set_clock_uncertainty -hold 500 [get_clocks core_clk]' >> $(HIERARCHY)/bad.sdc
	@if CORNER=slow MODE=func REPORT=$(HIERARCHY)/bad.txt HIER_NETLIST=$(HIERARCHY)/bad.v HIER_SDC=$(HIERARCHY)/bad.sdc \
	  $(call layout_run,ilm_top,flow/hierarchy.tcl,$(HIERARCHY)/bad.log); then \
	  echo 'FAIL the hierarchy check passed the bad input'; exit 1; fi
	@cat $(HIERARCHY)/bad.txt
	@test $$(grep -c '^FAIL' $(HIERARCHY)/bad.txt) -eq 5 || { echo 'FAIL the hierarchy check missed a fault of the bad input'; exit 1; }
	@echo 'PASS the hierarchy check failed on each fault of the bad input'

# hold buffers by the pins that their chains end on
$(BUILD)/%/hold_classes.txt: $(BUILD)/%/11_final.odb $(BUILD)/%/final.spef flow/hold_classes.tcl flow/common.tcl
	REPORT=$@.part $(call layout,$*,flow/hold_classes.tcl,$(BUILD)/$*/hold_classes.log)
	@mv $@.part $@

$(TOP)/hold_classes.txt: $(ENGINE_VIEWS)

hold-classes: $(ENGINE)/hold_classes.txt $(TOP)/hold_classes.txt
	@cat $^

# cells added after synthesis by reason and net class, with sign-off's
# power of each instance at the sustained workload
$(BUILD)/%/buffer_classes.txt: $(BUILD)/%/11_final.odb $(BUILD)/%/final.spef $(BUILD)/signoff/%/power/instances.tsv \
  flow/buffer_classes.tcl flow/common.tcl
	INSTANCE_POWER=$(BUILD)/signoff/$*/power/instances.tsv REPORT=$@.part \
	  $(call layout,$*,flow/buffer_classes.tcl,$(BUILD)/$*/buffer_classes.log)
	@mv $@.part $@

$(TOP)/buffer_classes.txt: $(ENGINE_VIEWS)

buffer-classes: $(ENGINE)/buffer_classes.txt $(TOP)/buffer_classes.txt
	@cat $^

# utilization and floorplan of each level as routed
utilization: $(ENGINE)/final.def $(TOP)/final.def
	python3 scripts/check_floorplan.py --level ilm_engine --def $(ENGINE)/final.def --chains
	python3 scripts/check_floorplan.py --level ilm_top --def $(TOP)/final.def --chains

# every level from the sources to GDS and views, the sign-off command on
# each, one at a time and the engine first, then the project's own checks.
# every step runs, and the verdict lines are repeated at the end.
# SIGNOFF_FLAGS go whole to both configurations, so that
# SIGNOFF_FLAGS=--release gives them the release bars, and
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
# the target fails where the sign-off command fails (FAIL or ERROR) on
# either configuration, and on any failing project check
CONFIGURATIONS := ilm_engine ilm_top ilm_engine_reserved ilm_top_reserved
VERDICTS := $(BUILD)/verdicts

# $(1) configuration
run_signoff = echo "== $(1) with flags '$(SIGNOFF_FLAGS)'" | tee $(VERDICTS)/$(1).log; \
  { signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(VERDICTS)/$(1).rc; } 2>&1 | tee -a $(VERDICTS)/$(1).log; \
  test "`cat $(VERDICTS)/$(1).rc`" = 0 || status=1

PROJECT_CHECKS := hierarchy utilization xcheck ir-maps bump-plan-check grid-plan-check hold-classes buffer-classes \
  hash-rules hash-rules-selftest equiv-engine cell-counts handoff handoff-selftest view-corners \
  spare-reach spare-reach-selftest spare-tables-check spare-tables-selftest xcheck-netlists xcheck-netlist-selftest

signoff: engine-final top-final top-views eco-engine-final eco-top-final $(ECO_SOURCES)/patched $(ECO_ENGINE)/1_synth.v
	@rm -rf $(VERDICTS); mkdir -p $(VERDICTS)
	status=0; \
	$(foreach name,$(CONFIGURATIONS),$(call run_signoff,$(name));) \
	$(MAKE) -k $(PROJECT_CHECKS) $(ECO_CHECKS) IR_RUN='make signoff at $(COMMIT)' || status=1; \
	$(MAKE) -k scan SCAN_ENGINE_NETLIST=$(ENGINE)/final.v SCAN_TOP_NETLIST=$(TOP)/final.v || status=1; \
	echo 'Verdicts of make signoff:'; \
	for name in $(CONFIGURATIONS); do head -1 $(VERDICTS)/$$name.log; grep '^SIGNOFF ' $(VERDICTS)/$$name.log \
	  || { echo "no verdict line for $$name"; status=1; }; done; \
	if [ $$status = 0 ]; then echo 'make signoff: PASS'; else echo 'make signoff: FAIL'; fi; \
	exit $$status

# checks of the project's own scripts, each seen to fail on a bad input
model-test:
	python3 -m model.test_model

floorplan-check: $(ENGINE)/6_dpl.def
	python3 scripts/check_floorplan.py --level ilm_engine --def $< --chains

floorplan-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --level ilm_engine --def tests/cases/floorplan_bad_engine.def > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo 'FAIL the floorplan check passed the bad floorplan'; exit 1; fi
	@grep -q 'FAIL' $(BUILD)/floorplan_bad.log
	@echo 'PASS the floorplan check failed on the bad floorplan'

# a spare flop stitched between two chain flops, and one whose SI reads a
# chain flop, made from the placed engine, each fail as such and on nothing else
SPARE_BAD := $(BUILD)/floorplan_spares

floorplan-spare-selftest: $(ENGINE)/6_dpl.def
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@for fault in stitched tapped; do \
	  python3 tests/scan/spare_faults.py $$fault $< $(SPARE_BAD)/$$fault.def || exit 1; \
	  if python3 scripts/check_floorplan.py --level ilm_engine --def $(SPARE_BAD)/$$fault.def --chains > $(SPARE_BAD)/$$fault.log 2>&1; then \
	    echo "FAIL the floorplan check passed a spare flop $$fault into a chain"; exit 1; fi; \
	done
	@grep '^FAIL' $(SPARE_BAD)/stitched.log $(SPARE_BAD)/tapped.log
	@grep -q '^FAIL spare flop .* shifts into the chain at ' $(SPARE_BAD)/stitched.log \
	  && grep -q '^FAIL spare flop .* takes SI from the chain at ' $(SPARE_BAD)/tapped.log \
	  && ! grep -q ' shifts into ' $(SPARE_BAD)/tapped.log \
	  && ! grep -h '^FAIL' $(SPARE_BAD)/stitched.log $(SPARE_BAD)/tapped.log | grep -qv '^FAIL spare flop ' \
	  || { echo 'FAIL the floorplan check missed a spare flop in a chain, or failed on something else'; exit 1; }
	@echo 'PASS the floorplan check failed on a spare flop stitched into a chain and on one whose SI reads a chain'

# spare cells
# the reach of the spare clusters over each level's logic, and the cluster
# tables committed under doc/. the top's DEF holds the engines as blocks,
# whose own spares are in the engine's DEF
SPARES := $(BUILD)/spares
SPARE_LEVELS := engine top

spare-reach: $(ENGINE)/final.def $(TOP)/final.def $(ENGINE)/ilm_engine.lef
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  python3 scripts/spare_reach.py --def $(BUILD)/ilm_$$level/final.def --lef $(ENGINE)/ilm_engine.lef || status=1; \
	done; \
	exit $$status

# the bad input: the engine's final DEF without the cluster whose removal
# leaves a logic cell farthest from the others
spare-reach-selftest: $(ENGINE)/final.def
	@rm -rf $(SPARES)/selftest && mkdir -p $(SPARES)/selftest
	@python3 scripts/spare_reach.py --def $< --weakest > $(SPARES)/selftest/weakest.txt \
	  || { cat $(SPARES)/selftest/weakest.txt; echo 'FAIL no cluster of the engine is needed for the reach'; exit 1; }
	@read cluster distance < $(SPARES)/selftest/weakest.txt; \
	python3 tests/spares/remove_cluster.py $< $$cluster $(SPARES)/selftest/removed.def || exit 1; \
	if python3 scripts/spare_reach.py --def $(SPARES)/selftest/removed.def > $(SPARES)/selftest/removed.log; then \
	  cat $(SPARES)/selftest/removed.log; echo "FAIL the reach check passed the engine without cluster $$cluster"; exit 1; fi; \
	grep '^FAIL' $(SPARES)/selftest/removed.log; \
	grep -q "^FAIL .* beyond .* the farthest $$distance um" $(SPARES)/selftest/removed.log \
	  || { cat $(SPARES)/selftest/removed.log; echo "FAIL the reach check failed on the engine without cluster $$cluster for another reason"; exit 1; }; \
	echo "PASS the reach check failed on the engine without cluster $$cluster (worst reach $$distance um)"

spare-tables: $(ENGINE)/final.def $(TOP)/final.def $(ENGINE)/ilm_engine.lef
	for level in $(SPARE_LEVELS); do \
	  python3 scripts/spare_table.py --def $(BUILD)/ilm_$$level/final.def --lef $(ENGINE)/ilm_engine.lef \
	    --out doc/spare_clusters_$$level.csv || exit 1; \
	done

# the committed tables must be the ones that the final layouts give
spare-tables-check: $(ENGINE)/final.def $(TOP)/final.def $(ENGINE)/ilm_engine.lef
	@mkdir -p $(SPARES)
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  python3 scripts/spare_table.py --def $(BUILD)/ilm_$$level/final.def --lef $(ENGINE)/ilm_engine.lef \
	    --out $(SPARES)/spare_clusters_$$level.csv \
	    && { $(call table_compare,$(SPARES)/spare_clusters_$$level.csv,doc/spare_clusters_$$level.csv,the final layout); } || status=1; \
	done; \
	exit $$status

# the bad inputs: the engine's final DEF with a spare flop moved onto a
# clock gate's output, and with the clock port taken off its net
spare-tables-selftest: $(ENGINE)/final.def
	@rm -rf $(SPARES)/tables_bad && mkdir -p $(SPARES)/tables_bad
	@sed -e 's/ ( spare_c00_dff0 CLK )//' -e '0,/ GCLK ) /s// GCLK ) ( spare_c00_dff0 CLK ) /' $< > $(SPARES)/tables_bad/gated.def
	@sed -e 's/( PIN core_clk ) //' $< > $(SPARES)/tables_bad/unclocked.def
	@for case in gated unclocked; do \
	  if python3 scripts/spare_table.py --def $(SPARES)/tables_bad/$$case.def --out $(SPARES)/tables_bad/$$case.csv \
	    > $(SPARES)/tables_bad/$$case.log; then echo "FAIL the cluster table was written for the $$case case"; exit 1; fi; \
	done
	@grep -q '^FAIL spare_c00_dff0 is clocked through the clock gate' $(SPARES)/tables_bad/gated.log \
	  || { cat $(SPARES)/tables_bad/gated.log; echo 'FAIL the cluster table missed the gated spare flop'; exit 1; }
	@grep -q '^FAIL the clock of spare_c00_dff0/CLK reaches no port' $(SPARES)/tables_bad/unclocked.log \
	  || { head -5 $(SPARES)/tables_bad/unclocked.log; echo 'FAIL the cluster table missed the clock without its port'; exit 1; }
	@grep -h -m 1 '^FAIL' $(SPARES)/tables_bad/gated.log $(SPARES)/tables_bad/unclocked.log
	@echo 'PASS the cluster table failed on a gated spare flop and on a clock without its port'

.PHONY: spare-reach spare-reach-selftest spare-tables spare-tables-check spare-tables-selftest

# static drop from bump to cell pin over both levels, with maps at peak and
# at 1.25 times peak, from the sign-off runs as they stand
IR := $(BUILD)/ir

# the maps name the run and commit that made them
COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null), with local changes)
IR_RUN ?= make ir-maps at $(COMMIT)

ir-maps:
	python3 scripts/ir_maps.py --top $(BUILD)/signoff/ilm_top --engine $(BUILD)/signoff/ilm_engine \
	  --def $(TOP)/final.def --out $(IR) --run '$(IR_RUN)'

# the bad inputs: an engine cell 30 mV below the supply, and the same case
# with the last line of a voltage file cut short
IR_CASE := tests/cases/ir_hotspot
ir_check = python3 scripts/ir_maps.py --top $(1)/top --engine $(1)/engine --def $(1)/top.def --out $(2) > $(2).log 2>&1

ir-selftest:
	@rm -rf $(IR)/selftest
	@mkdir -p $(IR)/selftest
	@if $(call ir_check,$(IR_CASE),$(IR)/selftest/hotspot); then \
	  echo 'FAIL the IR check passed the hot spot'; exit 1; fi
	@grep -q '^FAIL VDD composite drop' $(IR)/selftest/hotspot.log || { cat $(IR)/selftest/hotspot.log; \
	  echo 'FAIL the IR check missed the hot spot'; exit 1; }
	@cp -r $(IR_CASE) $(IR)/selftest/truncated
	@head -c -9 $(IR_CASE)/engine/ir/VSS.voltage.csv > $(IR)/selftest/truncated/engine/ir/VSS.voltage.csv
	@if $(call ir_check,$(IR)/selftest/truncated,$(IR)/selftest/truncated_out); then \
	  echo 'FAIL the IR check passed a truncated voltage file'; exit 1; fi
	@grep -q '^FAIL .*cannot be parsed' $(IR)/selftest/truncated_out.log || { cat $(IR)/selftest/truncated_out.log; \
	  echo 'FAIL the IR check missed the truncated voltage file'; exit 1; }
	@cat $(IR)/selftest/hotspot.log $(IR)/selftest/truncated_out.log | grep '^FAIL'
	@echo 'PASS the IR check failed on the hot spot and on the truncated voltage file'

# the bump plan and the maps committed under doc/
bump-plan:
	python3 scripts/bump_plan.py --def $(TOP)/final.def --out doc/bump_plan.csv

# a generated table against a committed one, with the DEF's path masked
TABLE_MASK := sed -e '1s|(.*\.def)$$|(DEF)|'
table_compare = $(TABLE_MASK) $(1) > $(1).new; $(TABLE_MASK) $(2) > $(1).old; \
  if cmp -s $(1).old $(1).new; then echo "PASS $(2) matches $(3)"; \
  else diff $(1).old $(1).new | head -5; echo "FAIL $(2) differs from $(3)"; false; fi

# the committed bump plan must be the one that the final layout gives
bump-plan-check:
	@mkdir -p $(IR)
	python3 scripts/bump_plan.py --def $(TOP)/final.def --out $(IR)/bump_plan.csv
	@$(call table_compare,$(IR)/bump_plan.csv,doc/bump_plan.csv,the final layout)

# the committed maps, from the last sign-off runs
doc-ir: ir-maps bump-plan
	for map in VDD_peak VDD_scaled VSS_peak VSS_scaled; do cp $(IR)/$$map.png doc/ir_$$map.png; done

# the grid tables committed under doc/
grid-plan:
	python3 scripts/grid_plan.py --def $(ENGINE)/final.def --out doc/grid_engine.csv
	python3 scripts/grid_plan.py --def $(TOP)/final.def --out doc/grid_top.csv

# the committed grid tables must be the ones that the final layouts give
grid-plan-check:
	@mkdir -p $(IR)
	@status=0; \
	for level in engine top; do \
	  python3 scripts/grid_plan.py --def $(BUILD)/ilm_$$level/final.def --out $(IR)/grid_$$level.csv \
	    && { $(call table_compare,$(IR)/grid_$$level.csv,doc/grid_$$level.csv,the final layout); } || status=1; \
	done; \
	exit $$status

# the bad inputs: a cut of the engine's grid with one VDD M5 strap 0.096 um
# wide instead of 0.120 um, held to the table of the cut at the right width,
# and the same cut ended inside SPECIALNETS
GRID_CASE := tests/cases/grid_plan_bad_width
GRID_SELFTEST := $(IR)/grid_selftest

grid-plan-selftest:
	@rm -rf $(GRID_SELFTEST)
	@mkdir -p $(GRID_SELFTEST)
	@sed -e 's/NEW M5 96 /NEW M5 120 /' $(GRID_CASE).def > $(GRID_SELFTEST)/repaired.def
	@python3 scripts/grid_plan.py --def $(GRID_SELFTEST)/repaired.def --out $(GRID_SELFTEST)/repaired.csv > /dev/null
	@{ $(call table_compare,$(GRID_SELFTEST)/repaired.csv,$(GRID_CASE).expected.csv,the repaired case); } \
	  > $(GRID_SELFTEST)/repaired.log || { cat $(GRID_SELFTEST)/repaired.log; \
	  echo 'FAIL the grid check does not accept the case at the right width'; exit 1; }
	@python3 scripts/grid_plan.py --def $(GRID_CASE).def --out $(GRID_SELFTEST)/width.csv > /dev/null
	@if { $(call table_compare,$(GRID_SELFTEST)/width.csv,$(GRID_CASE).expected.csv,the strap of the wrong width); } \
	  > $(GRID_SELFTEST)/width.log; then echo 'FAIL the grid check passed the strap of the wrong width'; exit 1; fi
	@grep -q '^> stripe,VDD,M5,.*0\.096' $(GRID_SELFTEST)/width.log || { cat $(GRID_SELFTEST)/width.log; \
	  echo 'FAIL the grid check missed the strap of the wrong width'; exit 1; }
	@head -n 60 $(GRID_CASE).def > $(GRID_SELFTEST)/truncated.def
	@if python3 scripts/grid_plan.py --def $(GRID_SELFTEST)/truncated.def --out $(GRID_SELFTEST)/truncated.csv \
	  > $(GRID_SELFTEST)/truncated.log; then echo 'FAIL the grid table was written from a truncated DEF'; exit 1; fi
	@grep -q '^FAIL .*ends inside SPECIALNETS' $(GRID_SELFTEST)/truncated.log || { cat $(GRID_SELFTEST)/truncated.log; \
	  echo 'FAIL the grid table missed the truncated DEF'; exit 1; }
	@cat $(GRID_SELFTEST)/width.log $(GRID_SELFTEST)/truncated.log
	@echo 'PASS the grid check failed on the strap of the wrong width and on the truncated DEF'

# hand-off views
# the hand-off is release 2.1: the ECO'd engine and release 2.0's top
# around it, with the ECO's change list and changed masks. each level's
# final views are copied as built. The constraints of each
# mode and corner are written without sign-off's arrival procedures, and
# join the hand-off only once they time every port group as the project's
# own at that corner
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_LEVELS := ilm_engine ilm_top
HANDOFF_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach tag,SS FF,$(level).$(mode).$(tag))))
handoff_views = final.gds $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib final.v final.spef
HANDOFF_COPIES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_views,$(level))))
HANDOFF_PLANS := $(addprefix $(HANDOFF)/,bump_plan.csv grid_engine.csv grid_top.csv spare_clusters_engine_reserved.csv spare_clusters_top_reserved.csv \
  eco_changes.csv eco_masks.csv) \
  $(foreach map,VDD_peak VDD_scaled VSS_peak VSS_scaled,$(HANDOFF)/ir_$(map).png)
HANDOFF_CONSTRAINTS := $(foreach run,$(HANDOFF_RUNS),$(HANDOFF)/$(firstword $(subst ., ,$(run)))/$(run).sdc)
HANDOFF_CHECKS := $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_SDC)/$(run).check.txt)

HANDOFF_DIR.ilm_engine := $(ECO_ENGINE)
HANDOFF_DIR.ilm_top := $(ECO_TOP)

$(filter $(HANDOFF)/ilm_engine/%,$(HANDOFF_COPIES)): $(HANDOFF)/ilm_engine/%: $(ECO_ENGINE)/%
	@mkdir -p $(@D)
	cp $< $@

$(filter $(HANDOFF)/ilm_top/%,$(HANDOFF_COPIES)): $(HANDOFF)/ilm_top/%: $(ECO_TOP)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PLANS): $(HANDOFF)/%: doc/%
	@mkdir -p $(@D)
	cp $< $@

# $(call handoff_session,LEVEL,MODE.TAG,STEP,LOG), one session a corner
handoff_session = MODE=$(basename $(2)) CORNER=$(if $(filter %.SS,$(2)),slow,fast) STEP=$(3) OUT_DIR=$(HANDOFF_SDC) \
  $(call layout_in,$(1),$(HANDOFF_DIR.$(1)),$(ECO_ENGINE),flow/handoff.tcl,$(4))

define handoff_level
$(HANDOFF_SDC)/$(1).%.sdc: $(HANDOFF_DIR.$(1))/11_final.odb $(HANDOFF_DIR.$(1))/final.spef $(or $(LAYOUT_SDC.$(1)),constraints/$(1).func.sdc) constraints/$(1).shift.sdc \
  flow/handoff.tcl flow/common.tcl $(2)
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),$$*,sdc,$(HANDOFF_SDC)/$(1).$$*.sdc.log)

$(HANDOFF_SDC)/$(1).%.check.txt: $(HANDOFF_SDC)/$(1).%.sdc
	REPORT=$$@.part $$(call handoff_session,$(1),$$*,check,$(HANDOFF_SDC)/$(1).$$*.check.log)
	@mv $$@.part $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF_SDC)/$(1).%.check.txt
	@mkdir -p $$(@D)
	cp $(HANDOFF_SDC)/$(1).$$*.sdc $$@
endef

$(eval $(call handoff_level,ilm_engine))
$(eval $(call handoff_level,ilm_top,$(ECO_ENGINE_VIEWS)))

.SECONDARY: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_SDC)/$(run).sdc) $(HANDOFF_CHECKS)

handoff: eco-engine-final eco-top-final $(HANDOFF_COPIES) $(HANDOFF_PLANS) $(HANDOFF_CONSTRAINTS)
	@cat $(HANDOFF_CHECKS)
	python3 scripts/manifest.py --folder $(HANDOFF) --out $(HANDOFF)/manifest.csv

handoff-manifest: handoff
	cp $(HANDOFF)/manifest.csv doc/handoff_manifest.csv

# the bad inputs: the engine's functional constraints with the request
# inputs' setup budget 1 ps longer, the top's with every core_clk budget
# counted from the latest register in place of the one nearest the mean,
# the engine's project constraints, which still source sign-off's
# procedures, and a hand-off folder with a file missing, one empty and one
# stray
HANDOFF_BAD := $(HANDOFF_SDC)/selftest

handoff-selftest: $(HANDOFF_SDC)/ilm_engine.func.SS.check.txt $(HANDOFF_SDC)/ilm_top.func.SS.check.txt
	@mkdir -p $(HANDOFF_BAD)
	sed -e 's/-max 400 \$$request_inputs/-max 401 $$request_inputs/' $(HANDOFF_SDC)/ilm_engine.func.SS.sdc > $(HANDOFF_BAD)/budget.sdc
	latest=$$(awk '$$1 == "core_clk" {print $$7}' $(HANDOFF_SDC)/ilm_top.func.SS.latency); \
	  sed -E "/-clock core_clk /s|(-reference_pin \[get_pins \{)[^}]*|\1$$latest|" $(HANDOFF_SDC)/ilm_top.func.SS.sdc > $(HANDOFF_BAD)/reference.sdc
	@if CHECK_SDC=$(HANDOFF_BAD)/budget.sdc REPORT=$(HANDOFF_BAD)/budget.txt STEP=check MODE=func CORNER=slow OUT_DIR=$(HANDOFF_BAD) \
	  $(call layout_run,ilm_engine,flow/handoff.tcl,$(HANDOFF_BAD)/budget.log); then \
	  echo 'FAIL the hand-off check passed the changed budget'; exit 1; fi
	@if CHECK_SDC=$(HANDOFF_BAD)/reference.sdc REPORT=$(HANDOFF_BAD)/reference.txt STEP=check MODE=func CORNER=slow OUT_DIR=$(HANDOFF_BAD) \
	  $(call layout_run,ilm_top,flow/handoff.tcl,$(HANDOFF_BAD)/reference.log); then \
	  echo 'FAIL the hand-off check passed the other reference register'; exit 1; fi
	@if CHECK_SDC=constraints/ilm_engine.func.sdc REPORT=$(HANDOFF_BAD)/procedures.txt STEP=check MODE=func CORNER=slow OUT_DIR=$(HANDOFF_BAD) \
	  $(call layout_run,ilm_engine,flow/handoff.tcl,$(HANDOFF_BAD)/procedures.log); then \
	  echo 'FAIL the hand-off check passed constraints that source the sign-off procedures'; exit 1; fi
	@cat $(HANDOFF_BAD)/budget.txt $(HANDOFF_BAD)/reference.txt $(HANDOFF_BAD)/procedures.txt
	@grep -q -E '^FAIL +core_clk inputs +setup' $(HANDOFF_BAD)/budget.txt || { echo 'FAIL the hand-off check missed the changed budget'; exit 1; }
	@grep -q -E '^FAIL +core_clk budgets count from' $(HANDOFF_BAD)/reference.txt || { echo 'FAIL the hand-off check missed the other reference register'; exit 1; }
	@grep -q '^FAIL .*still use sign-off' $(HANDOFF_BAD)/procedures.txt || { echo 'FAIL the hand-off check missed the sourced procedures'; exit 1; }
	@rm -rf $(HANDOFF_BAD)/folder
	@mkdir -p $(HANDOFF_BAD)/folder/ilm_top
	@touch $(HANDOFF_BAD)/folder/ilm_top/final.gds $(HANDOFF_BAD)/folder/stray.txt
	@if python3 scripts/manifest.py --folder $(HANDOFF_BAD)/folder --out $(HANDOFF_BAD)/manifest.csv > $(HANDOFF_BAD)/manifest.log; then \
	  echo 'FAIL the manifest was written for an incomplete hand-off'; exit 1; fi
	@cat $(HANDOFF_BAD)/manifest.log
	@grep -q '^FAIL ilm_top/final.gds is empty' $(HANDOFF_BAD)/manifest.log && grep -q '^FAIL ilm_engine/final.gds is missing' $(HANDOFF_BAD)/manifest.log \
	  && grep -q '^FAIL stray.txt is not a file' $(HANDOFF_BAD)/manifest.log || { echo 'FAIL the manifest missed a fault of the incomplete hand-off'; exit 1; }
	@echo 'PASS the hand-off check failed on the changed budget, the other reference register and the sourced procedures, and the manifest on an incomplete hand-off'

ci: validate check-engine-base check-top-base check-engine-reserved check-top-reserved model-test floorplan-selftest \
  floorplan-spare-selftest floorplan-check equiv-engine early-engine early-top early-engine-reserved equiv-engine-reserved \
  hash-rules hash-rules-selftest xcheck xcheck-selftest scan-engine scan-selftest ir-selftest grid-plan-selftest \
  rate-seeds-selftest view-corners view-corners-selftest spare-reach-selftest spare-tables-selftest eco-spare-selftest \
  xcheck-engine-netlist xcheck-netlist-selftest regport regport-selftest
	@echo 'ci: $(words $^) passed, 0 failed'

clean:
	rm -rf $(ENGINE) $(TOP)

.PHONY: model-test floorplan-check floorplan-selftest floorplan-spare-selftest hierarchy hierarchy-selftest utilization signoff ir-maps ir-selftest bump-plan bump-plan-check doc-ir top-views handoff handoff-manifest handoff-selftest grid-plan grid-plan-check grid-plan-selftest hold-classes buffer-classes
.PHONY: commit-views all synth units engine-place engine-views engine-final top-place top-final picture equiv-engine equiv-top early-engine early-top check-engine check-top validate ci clean

include tools/scan.mk
include tools/xcheck.mk
include tools/regport.mk
include tools/rate.mk

# the rate table must refuse a failed run, a log without its figure and a
# missing log, and pass on a good one
RATE_BAD := $(BUILD)/rate/selftest
rate-seeds-selftest:
	@rm -rf $(RATE_BAD) && mkdir -p $(RATE_BAD)
	@printf 'FIGURE levels_per_kcycle 1000.0\nFIGURE start_levels_per_kcycle 998.04\nBENCH PASS\n' > $(RATE_BAD)/seed1.log
	@printf 'FIGURE levels_per_kcycle 999.8\nBENCH PASS\n' > $(RATE_BAD)/seed2.log
	@printf 'FIGURE levels_per_kcycle 999.8\nFIGURE start_levels_per_kcycle 998.04\nBENCH FAIL lost result\n' > $(RATE_BAD)/seed3.log
	@python3 scripts/rate_seeds.py --config good $(RATE_BAD) --seeds 1 > $(RATE_BAD)/good.log 2>&1 \
	  || { cat $(RATE_BAD)/good.log; echo 'FAIL the rate table refused a good log'; exit 1; }
	@if python3 scripts/rate_seeds.py --config bad $(RATE_BAD) --seeds 1,2,3,4 > $(RATE_BAD)/bad.log 2>&1; then \
	  cat $(RATE_BAD)/bad.log; echo 'FAIL the rate table passed bad logs'; exit 1; fi
	@grep '^FAIL' $(RATE_BAD)/bad.log
	@grep -q 'seed 2: no figure start_levels_per_kcycle' $(RATE_BAD)/bad.log && grep -q 'seed 3: the run did not pass' $(RATE_BAD)/bad.log \
	  && grep -q 'seed 4: .* is missing' $(RATE_BAD)/bad.log && ! grep -q 'seed 1:' $(RATE_BAD)/bad.log \
	  || { echo 'FAIL the rate table missed a fault of the bad logs'; exit 1; }
	@echo 'PASS the rate table failed on a failed run, a missing figure and a missing log'

.PHONY: rate-seeds-selftest

# every committed timing view must be faster at FF than at TT and at TT
# than at SS. a view written with several corners loaded gets the slow
# clock-to-output at every corner, which hides hold misses at the top
VIEW_FOLDERS := views/ilm_engine views/ilm_top views/ilm_engine_reserved views/ilm_top_reserved
VIEWS_BAD := $(BUILD)/views_bad

view-corners:
	python3 scripts/view_corners.py $(VIEW_FOLDERS)

view-corners-selftest:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@cp views/ilm_engine/ilm_engine_SS.lib views/ilm_engine/ilm_engine_TT.lib $(VIEWS_BAD)/
	@cp views/ilm_engine/ilm_engine_SS.lib $(VIEWS_BAD)/ilm_engine_FF.lib
	@if python3 scripts/view_corners.py $(VIEWS_BAD) > $(VIEWS_BAD).log 2>&1; then \
	  cat $(VIEWS_BAD).log; echo 'FAIL the corner order passed a fast view with slow delays'; exit 1; fi
	@grep '^FAIL' $(VIEWS_BAD).log | tail -1
	@grep -q 'arcs not faster at FF' $(VIEWS_BAD).log || { cat $(VIEWS_BAD).log; echo 'FAIL the corner order failed for another reason'; exit 1; }
	@echo 'PASS the corner order failed on a fast view with the slow delays'

.PHONY: view-corners view-corners-selftest
include tools/hierarchy.mk

# the pictures committed under doc/, scaled down from each level's picture
doc/layout_%.png: $(BUILD)/ilm_%/picture.png
	convert $< -resize 800x -colors 96 $@

doc-pictures: doc/layout_top.png doc/layout_engine.png

# way hashes
# the masks that the RTL and bench, the model and the documents hold, and
# the rules on them
HASH_RULES = python3 scripts/hash_rules.py --masks model/way_masks.txt \
  --rtl rtl/ilm_engine_hash.sv --bench tb/ilm_tb_pkg.sv --notes doc/integration.rst

hash-rules:
	$(HASH_RULES)

# the release 1.1 fold hash must fail the rules
hash-rules-selftest:
	@mkdir -p $(BUILD)
	@if $(HASH_RULES) --hash release-1.1 > $(BUILD)/hash_rules_bad.log 2>&1; then \
	  cat $(BUILD)/hash_rules_bad.log; echo 'FAIL the hash rules passed the release 1.1 hash'; exit 1; fi
	@grep '^FAIL' $(BUILD)/hash_rules_bad.log
	@echo 'PASS the hash rules failed on the release 1.1 hash'

# cells of each level and of the block, from the synthesized netlists and
# the final DEFs
cell-counts: $(ENGINE)/1_synth.v $(ENGINE)/final.def $(TOP)/1_synth.v $(TOP)/final.def
	python3 scripts/cell_counts.py --engine-synth $(ENGINE)/1_synth.v --engine-def $(ENGINE)/final.def \
	  --top-synth $(TOP)/1_synth.v --top-def $(TOP)/final.def

.PHONY: hash-rules hash-rules-selftest cell-counts

# release 2.1: reserved labels at the bottom of the stack in context 0, a
# metal-only ECO of release 2.0's routed engine, and the register crossing
# of the top with the core reset's bound, for which the top is laid out
# again. release 2.0's RTL, bench and constraints stay as they are, so that
# make still rebuilds release 2.0, and release 2.1's changes are patches,
# applied to a copy
ECO_PATCHES := $(wildcard eco/reserved_labels/*.patch) $(wildcard eco/register_crossing/*.patch)
ECO_ENGINE_RTL := $(addprefix $(ECO_SOURCES)/,$(ENGINE_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))

$(ECO_SOURCES)/patched.sum: FORCE
	$(call checksum,$(wildcard rtl/*.sv tb/*.sv tests/xcheck/*.sv constraints/*.sdc) $(ECO_PATCHES),reserved_labels)

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/patched.sum
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests $(ECO_SOURCES)/constraints
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb constraints $(ECO_SOURCES)/
	cp -r tests/xcheck $(ECO_SOURCES)/tests/
	cd $(ECO_SOURCES) && for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch || exit 1; done
	touch $@

$(ECO_TOP_SDC): $(ECO_SOURCES)/patched

eco-sources: $(ECO_SOURCES)/patched

# the patched engine, synthesized by the project's script, is the reference
# of the ECO's equivalence (files.synth)
$(ECO_ENGINE)/% equiv-engine-reserved: MEMORIES := fakeram_256x128

$(ECO_ENGINE)/1_synth.sum: $(ECO_SOURCES)/patched FORCE
	$(call checksum,$(ECO_ENGINE_RTL) constraints/ilm_engine.func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VT) $(SYNTH_DONT_USE))

$(ECO_ENGINE)/1_synth.v: $(ECO_ENGINE)/1_synth.sum
	rm -rf $(@D)/1_synth.stages
	$(call synthesize,ilm_engine,$(@D),$(ECO_ENGINE_RTL),constraints/ilm_engine.func.sdc,,fakeram_256x128)

eco-synth: $(ECO_ENGINE)/1_synth.v

.PHONY: eco-sources eco-synth

# the ECO stage on a copy of release 2.0's final engine. the spares are
# connected in the database, the wiring to moved pins is cut back, the new
# branches are routed on M2 to M4 in a scratch session that holds every
# other net as special wiring, and their wiring is spliced in
SPARE_CHANGES := eco/reserved_labels/spares.txt
ECO_WIRES = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/eco_wires.py

$(ECO_ENGINE)/eco_patched.sum: $(ENGINE)/11_final.odb FORCE
	$(call checksum,$(ENGINE)/11_final.odb $(SPARE_CHANGES) flow/eco_reserved.tcl flow/eco_spares.tcl flow/common.tcl tools/layout_steps.tcl,eco)

$(ECO_ENGINE)/eco_patched.def $(ECO_ENGINE)/eco_changes.txt &: $(ECO_ENGINE)/eco_patched.sum
	BASE_DIR=$(ENGINE) SPARE_CHANGES=$(SPARE_CHANGES) $(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/eco_reserved.tcl,$(ECO_ENGINE)/eco_connect.log)

$(ECO_ENGINE)/eco_cut.def: $(ECO_ENGINE)/eco_patched.def $(ECO_ENGINE)/eco_changes.txt scripts/eco_wires.py
	$(ECO_WIRES) cut $< $(ECO_ENGINE)/eco_changes.txt -o $@ -v > $(ECO_ENGINE)/eco_cut.log || { tail -20 $(ECO_ENGINE)/eco_cut.log; exit 1; }

$(ECO_ENGINE)/eco_scratch.def $(ECO_ENGINE)/eco_nets.txt &: $(ECO_ENGINE)/eco_cut.def scripts/eco_wires.py
	$(ECO_WIRES) scratch $< $(ECO_ENGINE)/eco_changes.txt -o $(ECO_ENGINE)/eco_scratch.def --nets $(ECO_ENGINE)/eco_nets.txt \
	  > $(ECO_ENGINE)/eco_scratch.log || { tail -20 $(ECO_ENGINE)/eco_scratch.log; exit 1; }

$(ECO_ENGINE)/eco_routed.def: $(ECO_ENGINE)/eco_scratch.def $(ECO_ENGINE)/eco_nets.txt flow/eco_route.tcl
	ECO_SCRATCH_DEF=$(ECO_ENGINE)/eco_scratch.def ECO_NETS=$(ECO_ENGINE)/eco_nets.txt ECO_ROUTED_DEF=$@ \
	  $(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/eco_route.tcl,$(ECO_ENGINE)/eco_route.log)

$(ECO_ENGINE)/eco_spliced.def: $(ECO_ENGINE)/eco_cut.def $(ECO_ENGINE)/eco_routed.def scripts/eco_wires.py flow/eco_check.tcl
	$(ECO_WIRES) splice $< $(ECO_ENGINE)/eco_routed.def --nets $(ECO_ENGINE)/eco_nets.txt -o $@ \
	  > $(ECO_ENGINE)/eco_splice.log || { tail -20 $(ECO_ENGINE)/eco_splice.log; exit 1; }
	$(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/eco_check.tcl,$(ECO_ENGINE)/eco_check.log)
	@grep -E '^(wiring faults|\[INFO DRT)' $(ECO_ENGINE)/eco_check.log | tail -3

$(ECO_ENGINE)/10_fill.odb: $(ECO_ENGINE)/eco_spliced.def flow/eco_load.tcl
	$(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/eco_load.tcl,$(ECO_ENGINE)/eco_load.log)

$(ECO_ENGINE)/11_final.odb $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.spef &: $(ECO_ENGINE)/10_fill.odb flow/11_final.tcl
	$(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/11_final.tcl,$(ECO_ENGINE)/11_final.log)

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.def flow/gds.py
	$(call stream,$<,$@)

# the ECO'd engine's views, one corner a session as for release 2.0
$(ECO_ENGINE)/views.sum: $(ECO_ENGINE)/11_final.odb FORCE
	$(call checksum,$(ECO_ENGINE)/11_final.odb $(ECO_ENGINE)/final.spef flow/views.tcl flow/common.tcl constraints/ilm_engine.func.sdc,11_final)

$(ECO_ENGINE)/ilm_engine_SS.lib $(ECO_ENGINE)/ilm_engine.lef $(ECO_ENGINE)/ilm_engine_SS.latency &: $(ECO_ENGINE)/views.sum
	CORNER=slow VIEW_STAGE=11_final $(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/views.tcl,$(ECO_ENGINE)/views_slow.log)

$(ECO_ENGINE)/ilm_engine_TT.lib: $(ECO_ENGINE)/views.sum
	CORNER=typical VIEW_STAGE=11_final $(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/views.tcl,$(ECO_ENGINE)/views_typical.log)

$(ECO_ENGINE)/ilm_engine_FF.lib: $(ECO_ENGINE)/views.sum
	CORNER=fast VIEW_STAGE=11_final $(call layout_in,ilm_engine,$(ECO_ENGINE),$(ECO_ENGINE),flow/views.tcl,$(ECO_ENGINE)/views_fast.log)

eco-engine-final: $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.spef $(ECO_ENGINE_VIEWS)

# the new path's delay at SS from release 2.0's final engine, before the
# stage: the spares connected as the change description says and every net
# estimated from the placement
eco-estimate: $(ENGINE)/11_final.odb
	@mkdir -p $(ECO_ENGINE)
	SPARE_CHANGES=$(SPARE_CHANGES) $(call layout,ilm_engine,flow/eco_reserved_estimate.tcl,$(ECO_ENGINE)/eco_estimate.log)
	@grep -E '^(worst slack|endpoint)' $(ECO_ENGINE)/eco_estimate.log

.PHONY: eco-engine-final eco-estimate

# release 2.1's top, synthesized from the patched sources and laid out
# again with the stages of release 2.0 around the ECO'd engine, with the
# repair of the nets behind the case-analysis ports at global route. the
# engine's scan chains are release 2.0's, since the ECO left them unchanged
$(ECO_TOP)/1_synth.sum: $(ECO_SOURCES)/patched FORCE
	$(call checksum,$(ECO_TOP_RTL) $(ECO_TOP_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VT) $(SYNTH_DONT_USE))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.sum
	rm -rf $(@D)/1_synth.stages
	$(call synthesize,ilm_top,$(@D),$(ECO_TOP_RTL),$(ECO_TOP_SDC),ilm_engine,fakeram_256x64)

$(ECO_ENGINE)/5_stitch.chains: $(ENGINE)/5_stitch.chains
	cp $< $@

define eco_top_stage
$(ECO_TOP)/$(1).sum: $(ECO_TOP)/$(2) $(3) FORCE
	$$(call checksum,$(ECO_TOP)/$(2) flow/$(1).tcl $(wildcard flow/$(1).ilm_top.tcl) flow/common.tcl tools/layout_steps.tcl $(ECO_TOP_SDC) constraints/ilm_top.shift.sdc $(3),ilm_top REPAIR_CASE_TREES=1)

$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).sum
	REPAIR_CASE_TREES=1 $$(call layout_in,ilm_top,$(ECO_TOP),$(ECO_ENGINE),flow/$(1).tcl,$(ECO_TOP)/$(1).log)
endef

$(eval $(call eco_top_stage,2_floorplan,1_synth.v,$(ECO_ENGINE_VIEWS)))
$(eval $(call eco_top_stage,3_pdn,2_floorplan.odb))
$(eval $(call eco_top_stage,4_scan,3_pdn.odb))
$(eval $(call eco_top_stage,5_gpl,4_scan.odb))
$(eval $(call eco_top_stage,5_stitch,5_gpl.odb,$(ECO_ENGINE)/5_stitch.chains))
$(eval $(call eco_top_stage,6_dpl,5_stitch.odb,flow/spares.tcl scripts/spare_places.py))
$(eval $(call eco_top_stage,7_cts,6_dpl.odb,$(ECO_ENGINE_VIEWS)))
$(eval $(call eco_top_stage,8_grt,7_cts.odb))
$(eval $(call eco_top_stage,9_drt,8_grt.odb))
$(eval $(call eco_top_stage,10_fill,9_drt.odb))
$(eval $(call eco_top_stage,11_final,10_fill.odb))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/ilm_engine.lef flow/gds.py
	$(call stream,$<,$@,$(ECO_ENGINE)/ilm_engine.lef,$(ECO_ENGINE)/final.gds)

$(ECO_TOP)/views.sum: $(ECO_TOP_LAYOUT) FORCE
	$(call checksum,$(ECO_TOP_LAYOUT) $(ECO_ENGINE_VIEWS) flow/views.tcl flow/common.tcl $(ECO_TOP_SDC),11_final)

$(ECO_TOP)/ilm_top_SS.lib $(ECO_TOP)/ilm_top.lef &: $(ECO_TOP)/views.sum $(ECO_ENGINE_VIEWS)
	CORNER=slow VIEW_STAGE=11_final $(call layout_in,ilm_top,$(ECO_TOP),$(ECO_ENGINE),flow/views.tcl,$(ECO_TOP)/views_slow.log)

$(ECO_TOP)/ilm_top_TT.lib: $(ECO_TOP)/views.sum $(ECO_ENGINE_VIEWS)
	CORNER=typical VIEW_STAGE=11_final $(call layout_in,ilm_top,$(ECO_TOP),$(ECO_ENGINE),flow/views.tcl,$(ECO_TOP)/views_typical.log)

$(ECO_TOP)/ilm_top_FF.lib: $(ECO_TOP)/views.sum $(ECO_ENGINE_VIEWS)
	CORNER=fast VIEW_STAGE=11_final $(call layout_in,ilm_top,$(ECO_TOP),$(ECO_ENGINE),flow/views.tcl,$(ECO_TOP)/views_fast.log)

eco-top-final: $(ECO_TOP_LAYOUT) $(ECO_TOP)/final.gds $(ECO_TOP_VIEWS)

# release 2.1's views, committed beside release 2.0's. the engine's LEF
# is release 2.0's, and the top's is its new layout's
eco-views: $(ECO_ENGINE_VIEWS) $(ECO_TOP_VIEWS)
	mkdir -p views/ilm_engine_reserved views/ilm_top_reserved
	cp $(ECO_ENGINE)/ilm_engine_SS.lib $(ECO_ENGINE)/ilm_engine_TT.lib $(ECO_ENGINE)/ilm_engine_FF.lib views/ilm_engine_reserved/
	cp $(ECO_TOP)/ilm_top.lef $(ECO_TOP)/ilm_top_SS.lib $(ECO_TOP)/ilm_top_TT.lib $(ECO_TOP)/ilm_top_FF.lib views/ilm_top_reserved/

# equivalence of the patched engine with the patched RTL: the synthesized
# netlist in CI, the ECO's final netlist in make signoff
ECO_NETLIST ?= $(ECO_ENGINE)/1_synth.v

equiv-engine-reserved: $(ECO_NETLIST)
	rm -rf $(ECO_ENGINE)/equiv
	mkdir -p $(ECO_ENGINE)/equiv/in
	$(call reference,ilm_engine,$(ECO_ENGINE_RTL),$(ECO_ENGINE)/equiv/in/ref.v,,scan_out)
	python3 scripts/remove_ports.py $(ECO_NETLIST) $(ECO_ENGINE)/equiv/in/net.v --module ilm_engine --port scan_out
	$(call equivalence,$(ECO_ENGINE)/equiv,ilm_engine,core_clk,rst_n)

early-engine-reserved: $(ECO_ENGINE)/1_synth.v
	signoff run signoff/ilm_engine_reserved.toml --early $< --out $(PARTIAL)/early/ilm_engine_reserved

# the ECO configurations' sources are the only ones that can change, so CI
# runs their coverage and mutants, and the lock, design and bench of
# release 2.0's
check-engine-reserved: $(ECO_SOURCES)/patched
	signoff run signoff/ilm_engine_reserved.toml --only lock,design,bench,coverage,mutants -j 8 --out $(PARTIAL)/check/ilm_engine_reserved

check-top-reserved: $(ECO_SOURCES)/patched
	signoff run signoff/ilm_top_reserved.toml --only lock,design,bench,coverage,mutants -j 8 --out $(PARTIAL)/check/ilm_top_reserved

check-engine-base:
	signoff run signoff/ilm_engine.toml --only lock,design,bench -j 8 --out $(PARTIAL)/check/ilm_engine

check-top-base:
	signoff run signoff/ilm_top.toml --only lock,design,bench -j 8 --out $(PARTIAL)/check/ilm_top

.PHONY: eco-top-final eco-views equiv-engine-reserved early-engine-reserved check-engine-reserved check-top-reserved check-engine-base check-top-base

# the ECO's change list and changed masks, from release 2.0's final engine
# and the ECO's, both committed under doc/ and handed off
$(ECO_ENGINE)/eco_changes.csv: $(ENGINE)/final.def $(ECO_ENGINE)/final.def scripts/eco_changes.py
	python3 scripts/eco_changes.py --start $(ENGINE)/final.def --final $(ECO_ENGINE)/final.def --out $@

$(ECO_ENGINE)/eco_masks.csv: $(ENGINE)/final.gds $(ECO_ENGINE)/final.gds scripts/mask_changes.py
	python3 scripts/mask_changes.py --old $(ENGINE)/final.gds --new $(ECO_ENGINE)/final.gds --out $@ \
	  --held M5 M6 V4 V5

eco-tables: $(ECO_ENGINE)/eco_changes.csv $(ECO_ENGINE)/eco_masks.csv $(ECO_ENGINE)/final.def $(ENGINE)/ilm_engine.lef
	cp $(ECO_ENGINE)/eco_changes.csv doc/eco_changes.csv
	cp $(ECO_ENGINE)/eco_masks.csv doc/eco_masks.csv
	python3 scripts/spare_table.py --def $(ECO_ENGINE)/final.def --changes $(ECO_ENGINE)/eco_changes.csv \
	  --out doc/spare_clusters_engine_reserved.csv

eco-tables-check: $(ECO_ENGINE)/eco_changes.csv $(ECO_ENGINE)/eco_masks.csv $(ECO_ENGINE)/final.def
	@mkdir -p $(SPARES)
	@status=0; \
	{ $(call table_compare,$(ECO_ENGINE)/eco_changes.csv,doc/eco_changes.csv,the ECO's final layout); } || status=1; \
	{ $(call table_compare,$(ECO_ENGINE)/eco_masks.csv,doc/eco_masks.csv,the two GDS files); } || status=1; \
	python3 scripts/spare_table.py --def $(ECO_ENGINE)/final.def --changes $(ECO_ENGINE)/eco_changes.csv \
	  --out $(SPARES)/spare_clusters_engine_reserved.csv \
	  && { $(call table_compare,$(SPARES)/spare_clusters_engine_reserved.csv,doc/spare_clusters_engine_reserved.csv,the ECO's final layout); } || status=1; \
	exit $$status

# the spare checks on the ECO'd engine accept exactly the spares of the
# change list. the reach is judged from every cluster, as placed, and the
# clusters that remain whole are reported
eco-spare-checks: $(ECO_ENGINE)/eco_changes.csv $(ECO_ENGINE)/final.def
	python3 scripts/spare_reach.py --def $(ECO_ENGINE)/final.def --changes $(ECO_ENGINE)/eco_changes.csv --all-clusters
	python3 scripts/check_floorplan.py --level ilm_engine --def $(ECO_ENGINE)/final.def --chains --changes $(ECO_ENGINE)/eco_changes.csv

eco-spare-selftest: $(ENGINE)/final.def
	ENGINE=$(ENGINE) T=$(SPARES)/eco_selftest sh tests/spares/eco_selftest.sh

# release 2.1's top is a layout of its own, so the floorplan, scan, spare
# and grid checks of release 2.0's top run on it too, against the bump plan
# and grid table of release 2.0 and a cluster table of its own
eco-utilization: $(ECO_TOP)/final.def
	python3 scripts/check_floorplan.py --level ilm_top --def $(ECO_TOP)/final.def --chains

eco-top-spare-reach: $(ECO_TOP)/final.def $(ECO_ENGINE)/ilm_engine.lef
	python3 scripts/spare_reach.py --def $(ECO_TOP)/final.def --lef $(ECO_ENGINE)/ilm_engine.lef

eco-top-tables: $(ECO_TOP)/final.def $(ECO_ENGINE)/ilm_engine.lef
	python3 scripts/spare_table.py --def $(ECO_TOP)/final.def --lef $(ECO_ENGINE)/ilm_engine.lef \
	  --out doc/spare_clusters_top_reserved.csv

eco-top-tables-check: $(ECO_TOP)/final.def $(ECO_ENGINE)/ilm_engine.lef
	@mkdir -p $(SPARES) $(ECO)/ir
	@status=0; \
	python3 scripts/spare_table.py --def $(ECO_TOP)/final.def --lef $(ECO_ENGINE)/ilm_engine.lef \
	  --out $(SPARES)/spare_clusters_top_reserved.csv \
	  && { $(call table_compare,$(SPARES)/spare_clusters_top_reserved.csv,doc/spare_clusters_top_reserved.csv,the final layout); } || status=1; \
	python3 scripts/bump_plan.py --def $(ECO_TOP)/final.def --out $(ECO)/ir/bump_plan.csv \
	  && { $(call table_compare,$(ECO)/ir/bump_plan.csv,doc/bump_plan.csv,the final layout); } || status=1; \
	python3 scripts/grid_plan.py --def $(ECO_TOP)/final.def --out $(ECO)/ir/grid_top.csv \
	  && { $(call table_compare,$(ECO)/ir/grid_top.csv,doc/grid_top.csv,the final layout); } || status=1; \
	exit $$status

.PHONY: eco-utilization eco-top-spare-reach eco-top-tables eco-top-tables-check

eco-cell-counts: $(ENGINE)/1_synth.v $(ECO_ENGINE)/final.def $(ECO_TOP)/1_synth.v $(ECO_TOP)/final.def $(ECO_ENGINE)/eco_changes.csv
	python3 scripts/cell_counts.py --engine-synth $(ENGINE)/1_synth.v --engine-def $(ECO_ENGINE)/final.def \
	  --top-synth $(ECO_TOP)/1_synth.v --top-def $(ECO_TOP)/final.def --engine-changes $(ECO_ENGINE)/eco_changes.csv

.PHONY: eco-tables eco-tables-check eco-spare-checks eco-spare-selftest eco-cell-counts

# the project's checks on release 2.1: flat timing across the hierarchy,
# the four-state reset check of the patched sources and of the final
# netlists, the shift simulation, the final netlist's equivalence with the
# patched RTL and the static drop, with the ECO'd engine
ECO_HIERARCHY := $(ECO)/hierarchy
ECO_HIERARCHY_INPUTS := $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.spef \
  flow/hierarchy.tcl flow/common.tcl $(ECO_TOP_SDC) constraints/ilm_top.shift.sdc

$(ECO_HIERARCHY)/%.txt: $(ECO_HIERARCHY_INPUTS) $(ECO_ENGINE_VIEWS)
	@mkdir -p $(@D)
	CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) REPORT=$@.part \
	  $(call layout_in,ilm_top,$(ECO_TOP),$(ECO_ENGINE),flow/hierarchy.tcl,$(ECO_HIERARCHY)/$*.log)
	@mv $@.part $@

eco-hierarchy: $(foreach run,$(HIERARCHY_RUNS),$(ECO_HIERARCHY)/$(run).txt)
	@cat $^

eco-xcheck: $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory xcheck XCHECK=$(ECO)/xcheck XCHECK_TOP_DESIGN=designs/ilm_top_reserved.json \
	  XCHECK_ENGINE_DESIGN=designs/ilm_engine_reserved.json XCHECK_BENCHES=$(ECO_SOURCES)/tests/xcheck

eco-xcheck-netlists: $(ECO_ENGINE)/final.v $(ECO_TOP)/final.v
	$(MAKE) --no-print-directory xcheck-netlists XCHECK=$(ECO)/xcheck \
	  XCHECK_ENGINE_NETLIST=$(ECO_ENGINE)/final.v XCHECK_TOP_NETLIST=$(ECO_TOP)/final.v

eco-scan: $(ECO_ENGINE)/final.v $(ECO_TOP)/final.v
	$(MAKE) --no-print-directory scan SCAN=$(ECO)/scan SCAN_ENGINE_NETLIST=$(ECO_ENGINE)/final.v SCAN_TOP_NETLIST=$(ECO_TOP)/final.v \
	  SCAN_TOP_CHAINS=$(ECO_TOP)/5_stitch.chains

eco-equiv: $(ECO_ENGINE)/final.v
	$(MAKE) --no-print-directory equiv-engine-reserved ECO_NETLIST=$(ECO_ENGINE)/final.v

eco-ir-maps:
	python3 scripts/ir_maps.py --top $(BUILD)/signoff/ilm_top_reserved --engine $(BUILD)/signoff/ilm_engine_reserved \
	  --def $(ECO_TOP)/final.def --out $(ECO)/ir --run '$(IR_RUN)'

# the committed maps are release 2.1's
doc-ir-reserved: eco-ir-maps
	for map in VDD_peak VDD_scaled VSS_peak VSS_scaled; do cp $(ECO)/ir/$$map.png doc/ir_$$map.png; done

ECO_CHECKS := eco-hierarchy eco-spare-checks eco-tables-check eco-spare-selftest eco-cell-counts eco-xcheck \
  eco-xcheck-netlists eco-scan eco-equiv eco-ir-maps eco-utilization eco-top-spare-reach eco-top-tables-check \
  regport regport-selftest

.PHONY: eco-hierarchy eco-xcheck eco-xcheck-netlists eco-scan eco-equiv eco-ir-maps doc-ir-reserved

# the ECO'd engine's picture, with the spares that it uses and its new
# nets drawn over it
$(ECO_ENGINE)/overlay.def: $(ECO_ENGINE)/final.def $(SPARE_CHANGES) scripts/eco_overlay_def.py
	python3 scripts/eco_overlay_def.py --def $< --changes $(SPARE_CHANGES) --out $@

$(ECO_ENGINE)/picture.png: $(ECO_ENGINE)/final.def $(ECO_ENGINE)/overlay.def flow/picture.tcl
	OVERLAY=base DEF_FILE=$< IMAGE=$(ECO_ENGINE)/base.png LEVEL=ilm_engine BUILD_DIR=$(ECO_ENGINE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_ENGINE)/picture.log 2>&1 || { tail -20 $(ECO_ENGINE)/picture.log; exit 1; }
	OVERLAY=wires DEF_FILE=$(ECO_ENGINE)/overlay.def IMAGE=$(ECO_ENGINE)/overlay.png LEVEL=ilm_engine BUILD_DIR=$(ECO_ENGINE) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl >> $(ECO_ENGINE)/picture.log 2>&1 \
	  || { tail -20 $(ECO_ENGINE)/picture.log; exit 1; }
	convert $(ECO_ENGINE)/base.png -modulate 35,20 \( $(ECO_ENGINE)/overlay.png -morphology Dilate Disk:2 -level 0%,40% \) -compose lighten -composite $@

doc/layout_engine_reserved.png: $(ECO_ENGINE)/picture.png
	convert $< -resize 800x -colors 96 $@

# release 2.1's top, drawn as release 2.0's
$(ECO_TOP)/picture.png: $(ECO_TOP)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=ilm_top BUILD_DIR=$(ECO_TOP) ENGINE_DIR=$(ECO_ENGINE) DEF_FILE=$< IMAGE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_TOP)/picture.log 2>&1 || { tail -20 $(ECO_TOP)/picture.log; exit 1; }

doc/layout_top_reserved.png: $(ECO_TOP)/picture.png
	convert $< -resize 800x -colors 96 $@
