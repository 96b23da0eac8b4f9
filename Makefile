# Build of ofdm_acq, RTL to GDS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN := ofdm_acq
LANES ?= 8
RESULTS ?= build/$(DESIGN)
LOGS := $(RESULTS)/logs
HASHES := $(RESULTS)/hashes

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc

# kit files, used where they lie
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TECH_LEF := $(RESULTS)/tech/asap7_tech_m1_m7.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MEMORY_LIB := $(LIB_DIR)/fakeram7_2048x39.lib

# $(call corner_libs,VT,CORNER)
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

# synthesis maps to LVT at SS; repair may swap to SLVT
LIBS_SYNTH := $(call corner_libs,LVT,SS) $(MEMORY_LIB)
LIBS_SLOW := $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS) $(MEMORY_LIB)
# The memory has one (typical) view for both corners. The fast corner reads a copy under another
# library name, since a library read twice is taken once.
MEMORY_LIB_FAST := $(RESULTS)/tech/fakeram7_2048x39_fast.lib
LIBS_FAST := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF) $(MEMORY_LIB_FAST)
LIBS_TYPICAL := $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT) $(MEMORY_LIB)

# weak cells, latches, scan flops before the swap, inferred clock gates, and flops without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
# Layout also bars the clock inverters, which repair otherwise puts on data nets such as the scan outputs.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* CKINVDC*

export DESIGN LANES RESULTS THREADS PLATFORM_DIR TECH_LEF CELL_LEFS CELL_GDS LIBS_SLOW LIBS_FAST LIBS_TYPICAL SDC_FUNC
export TOP := $(DESIGN)
export SDC := $(SDC_FUNC)
export SYNTH_LIBS := $(LIBS_SYNTH)
export SYNTH_STAGES := $(abspath $(RESULTS))/synth_stages
export SYNTH_NETLIST := $(RESULTS)/1_synth.v
export SYNTH_REPORT := $(RESULTS)/synth_cells.txt
export RTL_FILES

# A stage runs again only when the content of its inputs changes. Each hash file is rewritten only when
# the sums of its inputs (and the settings given) differ, so make sees a new date only then.
define update_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# $(call run_stage,LOG,COMMAND): run a tool with its log in $(LOGS), and show the flow's own progress lines
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1): $(2)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(floorplan|scan_swap|scan_stitch|place_gpl|place|cts|clocks|groute|route|eco|finish|views|abstract|views_check|metrics|stage|synth_report|tech_lef|checks|picture|equiv|gds|groute_hold|eco_hold|memory_hold|port_hold|post_tree|post_port_buffers|scan_order|hold_classes|hold_gap):' $(LOGS)/$(1).log; \
	  echo "== $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(LOGS)/$(1).log"; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(LOGS)/$(1).log; exit $$status; fi
endef

.PHONY: print-env all synth floorplan place_gpl place cts groute route eco finish views views-check views-update signoff \
  ci-flow equiv picture clean FORCE
all: finish

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place_gpl: $(RESULTS)/3_1_gpl.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
groute: $(RESULTS)/5_groute.odb
route: $(RESULTS)/6_route.odb
eco: $(RESULTS)/7_eco.odb
finish: $(RESULTS)/8_final.gds views

# synthesis
$(HASHES)/synth: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/synth_report.tcl flow/setup.tcl flow/metrics.tcl $(LIBS_SYNTH) FORCE
	$(call update_hash,$(LANES) $(DONT_USE) $(RTL_FILES))

$(RESULTS)/1_synth.v: $(HASHES)/synth | $(TECH_LEF) $(MEMORY_LIB_FAST)
	@rm -rf $(SYNTH_STAGES)
	$(call run_stage,1_synth,env DONT_USE='$(DONT_USE)' $(SYNTH))
	$(call run_stage,1_synth_report,env DONT_USE='$(PNR_DONT_USE)' $(PNR) flow/synth_report.tcl)

# technology set-up: the kit's LEF without the layers above M7
$(HASHES)/tech: $(KIT_TECH_LEF) flow/tech_lef.tcl FORCE
	$(call update_hash)

$(TECH_LEF): $(HASHES)/tech
	$(call run_stage,0_tech,tclsh flow/tech_lef.tcl $(KIT_TECH_LEF) $@)

$(MEMORY_LIB_FAST): $(MEMORY_LIB)
	@mkdir -p $(@D)
	sed 's/^library *( *fakeram7_2048x39 *)/library(fakeram7_2048x39_fast)/' $< > $@

# $(call pnr_stage,LOG,SCRIPT) and $(call pnr_stage_env,LOG,SETTINGS,SCRIPT)
pnr_stage = $(call run_stage,$(1),env DONT_USE='$(PNR_DONT_USE)' $(PNR) $(2))
pnr_stage_env = $(call run_stage,$(1),env DONT_USE='$(PNR_DONT_USE)' $(2) $(PNR) $(3))

# floorplan: outline, macros, pins, keep-out, taps, power grid, scan flops
$(HASHES)/floorplan: $(RESULTS)/1_synth.v $(TECH_LEF) $(SDC_FUNC) flow/floorplan.tcl flow/floorplan_steps.tcl flow/pdn.tcl flow/scan_swap.tcl \
                     flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(HASHES)/floorplan
	$(call pnr_stage,2_floorplan,flow/floorplan.tcl)

# global placement and scan stitch
$(HASHES)/place_gpl: $(RESULTS)/2_floorplan.odb $(SDC_FUNC) flow/place_gpl.tcl flow/scan_stitch.tcl flow/checks.tcl \
                     flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/3_1_gpl.odb $(RESULTS)/3_1_gpl.def $(RESULTS)/3_1_gpl.v $(RESULTS)/3_1_gpl_equiv.v $(RESULTS)/scan_chains.tsv &: \
  $(HASHES)/place_gpl
	$(call pnr_stage,3_1_gpl,flow/place_gpl.tcl)

# detailed placement and repair
$(HASHES)/place: $(RESULTS)/3_1_gpl.odb $(SDC_FUNC) flow/place.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(HASHES)/place
	$(call pnr_stage,3_place,flow/place.tcl)

# clock tree
$(HASHES)/cts: $(RESULTS)/3_place.odb $(SDC_FUNC) flow/cts.tcl flow/clocks.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def &: $(HASHES)/cts
	$(call pnr_stage,4_cts,flow/cts.tcl)

# global route
$(HASHES)/groute: $(RESULTS)/4_cts.odb $(SDC_FUNC) flow/groute.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/5_groute.odb $(RESULTS)/5_groute.def &: $(HASHES)/groute
	$(call pnr_stage,5_groute,flow/groute.tcl)

# detailed route
$(HASHES)/route: $(RESULTS)/5_groute.odb $(SDC_FUNC) flow/route.tcl flow/clocks.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/6_route.odb $(RESULTS)/6_route.def &: $(HASHES)/route
	$(call pnr_stage,6_route,flow/route.tcl)

# ECO round on the routed database
$(HASHES)/eco: $(RESULTS)/6_route.odb $(SDC_FUNC) flow/eco.tcl flow/clocks.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def &: $(HASHES)/eco
	$(call pnr_stage,7_eco,flow/eco.tcl)

# finish: fill, final database, DEF and netlist, then the GDS merge (M1-M7 only)
$(HASHES)/finish: $(RESULTS)/7_eco.odb $(SDC_FUNC) flow/finish.tcl flow/gds.py flow/clocks.tcl flow/checks.tcl flow/setup.tcl \
                  flow/metrics.tcl $(CELL_GDS) FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(RESULTS)/8_final.odb $(RESULTS)/8_final.def $(RESULTS)/8_final.v $(RESULTS)/8_final.gds $(RESULTS)/8_final.lef \
  $(RESULTS)/8_final.sdc $(RESULTS)/8_final.spef &: $(HASHES)/finish
	$(call pnr_stage,8_final,flow/finish.tcl)
	$(call run_stage,8_gds,$(LAYOUT_EDITOR) -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(RESULTS)/8_final.def -rd gds_file=$(RESULTS)/8_final.gds -rd top=$(DESIGN) \
	  -rd tech_lef=$(abspath $(TECH_LEF)) -rd lefs='$(CELL_LEFS)' -rd gds_files='$(CELL_GDS)')

# timing views of the routed block: Liberty and SPEF per corner, each corner in a session of its own
VIEWS_SDC := $(RESULTS)/views/$(DESIGN)_views.sdc
CORNERS_VIEWS := slow fast typical
VIEWS_LIBS := $(foreach corner,$(CORNERS_VIEWS),$(RESULTS)/views/$(DESIGN)_$(corner).lib)
VIEWS_LEF := $(RESULTS)/views/$(DESIGN).lef

$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "views: $< sets no driving cell to leave out"; exit 1; }
	{ echo '# Generated by the Makefile from $<, without set_driving_cell'; grep -v '^set_driving_cell' $<; } > $@

$(RESULTS)/8_final_%.lib $(RESULTS)/8_final_%.spef: $(RESULTS)/8_final.odb $(VIEWS_SDC) flow/views.tcl flow/setup.tcl
	$(call pnr_stage_env,8_views_$*,CORNERS=$* SDC_FUNC=$(VIEWS_SDC),flow/views.tcl)

# The chip's copies begin with a fixed line in place of the writer's own, so that a copy built from
# an equal layout equals the one committed under views/. VIEWS_LAYOUT names the run in runs/runs.csv
# whose layout the committed copies come from: change it with make views-update.
VIEWS_LAYOUT := run 13
$(RESULTS)/views/$(DESIGN)_%.lib: $(RESULTS)/8_final_%.lib
	{ echo '/* Written by make views from the routed layout of $(VIEWS_LAYOUT), $* corner */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(VIEWS_LEF): $(RESULTS)/8_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,8_abstract,ABSTRACT_LEF=$@.written,flow/abstract.tcl)
	{ echo '# Written by make views from the routed layout of $(VIEWS_LAYOUT)'; \
	  sed '1{/generated-by:/d}' $@.written; } > $@
	@rm -f $@.written

views: $(foreach corner,$(CORNERS_VIEWS),$(RESULTS)/8_final_$(corner).lib $(RESULTS)/8_final_$(corner).spef) \
  $(VIEWS_LIBS) $(VIEWS_LEF)

# copy the built abstract and Liberty views into views/, to be committed after a change that moves them
views-update: views
	cp $(VIEWS_LIBS) $(VIEWS_LEF) views/

# The views against the routed block: each model's port arcs against flat timing with the block's
# SPEF, one corner a session, and the abstract as the chip's router reads it
VIEWS_CHECK := $(RESULTS)/views_check

$(VIEWS_CHECK)/%_flat.tsv: $(RESULTS)/8_final.odb $(RESULTS)/8_final_%.spef $(VIEWS_SDC) scripts/views_timing.tcl flow/setup.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,views_check_flat_$*,CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=flat \
	  VIEWS_SPEF=$(RESULTS)/8_final_$*.spef VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(VIEWS_CHECK)/%_model.tsv: $(RESULTS)/views/$(DESIGN)_%.lib $(VIEWS_SDC) scripts/views_timing.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,views_check_model_$*,CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=model VIEWS_LIB=$< \
	  VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(VIEWS_CHECK)/abstract.tsv: $(VIEWS_LEF) $(TECH_LEF) scripts/views_abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,views_check_abstract,VIEWS_LEF=$< VIEWS_TABLE=$@,scripts/views_abstract.tcl)

views-check: views $(foreach corner,$(CORNERS_VIEWS),$(VIEWS_CHECK)/$(corner)_flat.tsv $(VIEWS_CHECK)/$(corner)_model.tsv) \
  $(VIEWS_CHECK)/abstract.tsv
	python3 scripts/check_views.py --tables $(VIEWS_CHECK) --corners '$(CORNERS_VIEWS)' --libs '$(VIEWS_LIBS)' \
	  --lef $(VIEWS_LEF) --read $(VIEWS_CHECK)/abstract.tsv --def $(RESULTS)/8_final.def

# Sign-off of the two levels that are delivered now, each built to GDS and views, then its configuration's every
# check in both modes and the project's own checks of the layout: release 2.2 (ofdm_acq at 909 ps, fixes/fixes.mk)
# and release 3.1 (ofdm_acq_1g25, flow/1g25/1g25.mk). SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff: fixes 1g25
	@failed=0; \
	$(MAKE) --no-print-directory fixes-signoff || { echo "== signoff: the sign-off of release 2.2 failed"; failed=1; }; \
	$(MAKE) --no-print-directory 1g25-signoff || { echo "== signoff: the sign-off of the speed grade failed"; failed=1; }; \
	test $$failed -eq 0

# CI: synthesis through global placement, then equivalence of that netlist with the RTL
ci-flow: place_gpl equiv

$(HASHES)/equiv: $(RESULTS)/3_1_gpl_equiv.v $(RTL_FILES) $(EQUIV_JOB) tools/equiv.mk FORCE
	$(call update_hash,$(LANES))

$(RESULTS)/equiv/passed: $(HASHES)/equiv
	$(call run_stage,equiv,$(MAKE) --no-print-directory -f tools/equiv.mk -f tools/tools.mk RESULTS=$(RESULTS) \
	  LIBS_SLOW='$(LIBS_SLOW)' check)
	@touch $@

equiv: $(RESULTS)/equiv/passed

# picture of a stage's DEF: make picture STAGE=3_place
STAGE ?= 3_place
picture: $(RESULTS)/$(STAGE).def
	$(call run_stage,picture_$(STAGE),env QT_QPA_PLATFORM=offscreen STAGE=$(STAGE) $(VIEWER) flow/picture.tcl)

clean:
	rm -rf $(RESULTS)

FORCE:

# print the settings that the flow's scripts read, for a session by hand: eval $(make -s print-env)
print-env:
	@echo export $(foreach name,DESIGN LANES RESULTS THREADS PLATFORM_DIR TECH_LEF SDC_FUNC,$(name)='$($(name))') \
	  CELL_LEFS='"$(CELL_LEFS)"' LIBS_SLOW='"$(LIBS_SLOW)"' LIBS_FAST='"$(LIBS_FAST)"' \
	  LIBS_TYPICAL='"$(LIBS_TYPICAL)"' DONT_USE='"$(PNR_DONT_USE)"'

# Critical paths and clock figures of a routed block, one session a corner and mode:
# make paths RESULTS=FOLDER [PATHS_DIR=FOLDER]. It reads the results folder and writes only to PATHS_DIR.
PATHS_DIR ?= $(RESULTS)/paths
PATHS_CORNERS := slow typical fast
PATHS_MODES := func shift

.PHONY: paths
paths:
	@test -f $(RESULTS)/8_final.odb -a -f $(RESULTS)/8_final.spef || \
	  { echo "paths: no routed block in $(RESULTS), run make finish first"; exit 1; }
	@mkdir -p $(PATHS_DIR)/logs
	@failed=0; \
	for corner in $(PATHS_CORNERS); do \
	  for mode in $(PATHS_MODES); do \
	    log=$(PATHS_DIR)/logs/$${corner}_$$mode.log; \
	    echo "== paths: $$corner corner, $$mode mode, log $$log"; \
	    env CORNERS=$$corner MODE=$$mode MODE_SDC=constraints/$(DESIGN)_$$mode.sdc PATHS_DIR=$(PATHS_DIR) \
	      $(PNR) flow/paths.tcl > $$log 2>&1 \
	      || { echo "== paths: $$corner $$mode failed"; tail -n 20 $$log; failed=1; continue; }; \
	    grep '^paths:' $$log; \
	  done; \
	done; \
	test $$failed -eq 0

# Hold buffers of a built stage by the class of endpoint that they pad:
# make hold-classes HOLD_RESULTS=FOLDER STAGE=8_final
HOLD_RESULTS ?= $(RESULTS)
.PHONY: hold-classes
hold-classes: LOGS = $(HOLD_RESULTS)/logs
hold-classes:
	@test -f $(HOLD_RESULTS)/$(STAGE).odb || { echo "hold-classes: no $(HOLD_RESULTS)/$(STAGE).odb"; exit 1; }
	$(call pnr_stage_env,hold_classes_$(STAGE),RESULTS=$(HOLD_RESULTS) STAGE=$(STAGE) \
	  HOLD_CLASSES=$(HOLD_RESULTS)/hold_classes_$(STAGE).tsv,flow/hold_classes.tcl)

# checks on every landing (kept beside the constraints)
-include ci.mk
include eco/src.mk
include eco/metal/src.mk
include fixes/src.mk
include grade/src.mk
include flow/1g25/1g25.mk
include fixes/fixes.mk

# Tags of each release from the README's release table (rows "| 1.0 | 2b4b28c | ..."), since a clone holds no tags
.PHONY: release-tags
release-tags:
	@rows=$$(sed -n 's/^| *\([0-9][0-9]*\.[0-9][0-9]*\) *| *\([0-9a-f]\{7,40\}\) *|.*/\1 \2/p' README.md); \
	test -n "$$rows" || { echo "release-tags: no release row in README.md"; exit 1; }; \
	echo "$$rows" | while read release commit; do \
	  git rev-parse --verify --quiet "$$commit^{commit}" >/dev/null \
	    || { echo "release-tags: release $$release names $$commit, which is not a commit here"; exit 1; }; \
	  git tag -f "v$$release" "$$commit" >/dev/null && echo "release-tags: v$$release = $$commit"; \
	done
