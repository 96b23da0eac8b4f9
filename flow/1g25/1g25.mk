# Speed grade of 1.25 GHz (release 3.1), in release 2.0's outline and pins. Release 2.2 runs the same flow at 909 ps
# through fixes/fixes.mk, which sets the name, label, title, RTL copy and constraints below.

GRADE_NAME ?= $(DESIGN)_1g25
GRADE_LABEL ?= 1g25
GRADE_TITLE ?= speed grade layout
GRADE_LEVEL_SRC ?= $(GRADE_SRC)
GRADE_LEVEL_RTL_FILES = $(addprefix $(GRADE_LEVEL_SRC)/,$(RTL_FILES))
GRADE_RESULTS ?= build/$(GRADE_NAME)
GRADE_LOGS := $(GRADE_RESULTS)/logs
GRADE_HASHES := $(GRADE_RESULTS)/hashes
GRADE_FLOW := flow/1g25
COMPACT_NAME := $(DESIGN)_compact
COMPACT_FLOW := flow/compact
COMPACT_HOLD_MARGIN ?= 5.0
COMPACT_HOLD_MARGIN_ECO ?= 10.0
GRADE_SDC ?= constraints/$(DESIGN)_1g25_func.sdc
GRADE_SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

# grade's own tech copies
GRADE_TECH_LEF := $(GRADE_RESULTS)/tech/$(notdir $(TECH_LEF))
GRADE_MEMORY_LIB_FAST := $(GRADE_RESULTS)/tech/$(notdir $(MEMORY_LIB_FAST))
GRADE_LIBS_FAST := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF) $(GRADE_MEMORY_LIB_FAST)

# hold margins at the fast corner, in ps
GRADE_HOLD_MARGIN ?= 5.0
GRADE_HOLD_MARGIN_ECO ?= 10.0

GRADE_BASE_ENV = RESULTS=$(GRADE_RESULTS) SDC_FUNC=$(GRADE_SDC) TECH_LEF=$(GRADE_TECH_LEF) LIBS_FAST='$(GRADE_LIBS_FAST)'
GRADE_ENV = $(GRADE_BASE_ENV) HOLD_MARGIN=$(GRADE_HOLD_MARGIN) HOLD_MARGIN_ECO=$(GRADE_HOLD_MARGIN_ECO) \
  POST_TREE_TCL=$(GRADE_FLOW)/post_tree.tcl POST_PORT_BUFFERS_TCL=$(COMPACT_FLOW)/port_nets.tcl \
  STAGE_REPORT_TCL=$(GRADE_FLOW)/stage_report.tcl
GRADE_HOOKS := $(GRADE_FLOW)/post_tree.tcl $(GRADE_FLOW)/stage_report.tcl $(GRADE_FLOW)/east_input.tcl \
  $(COMPACT_FLOW)/post_tree.tcl $(COMPACT_FLOW)/scan_order.tcl $(COMPACT_FLOW)/port_nets.tcl

# stage logs beside the results
$(GRADE_RESULTS)/%: LOGS = $(GRADE_LOGS)

.PHONY: 1g25 1g25-synth 1g25-floorplan 1g25-place-gpl 1g25-place 1g25-cts 1g25-groute 1g25-route 1g25-eco 1g25-finish \
  1g25-views 1g25-views-update 1g25-views-check 1g25-pins-check 1g25-checks-final 1g25-signoff 1g25-ci-flow \
  1g25-picture 1g25-pictures 1g25-paths 1g25-hold-classes 1g25-spare-table 1g25-trial

# copy tech LEF and fast memory view
$(GRADE_TECH_LEF): $(TECH_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_MEMORY_LIB_FAST): $(MEMORY_LIB_FAST)
	@mkdir -p $(@D)
	cp $< $@

# synthesize the grade's RTL at 800 ps
GRADE_SYNTH_STAGES ?= $(abspath $(GRADE_RESULTS))/synth_stages

$(GRADE_HASHES)/synth: $(GRADE_LEVEL_RTL_FILES) $(GRADE_SDC) tools/synth.tcl flow/synth_report.tcl flow/setup.tcl flow/metrics.tcl \
                       $(LIBS_SYNTH) FORCE
	$(call update_hash,$(LANES) $(DONT_USE))

$(GRADE_RESULTS)/1_synth.v: $(GRADE_HASHES)/synth | $(GRADE_TECH_LEF) $(GRADE_MEMORY_LIB_FAST)
	@rm -rf $(GRADE_SYNTH_STAGES)
	$(call run_stage,g1_synth,env DONT_USE='$(DONT_USE)' RTL_FILES='$(GRADE_LEVEL_RTL_FILES)' SDC=$(GRADE_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(GRADE_SYNTH_STAGES) SYNTH_REPORT=$(GRADE_RESULTS)/synth_cells.txt $(SYNTH))
	$(call pnr_stage_env,g1_synth_report,$(GRADE_BASE_ENV),flow/synth_report.tcl)

1g25-synth: $(GRADE_RESULTS)/1_synth.v

# floorplan with the grade's spare flops
$(GRADE_HASHES)/floorplan: $(GRADE_RESULTS)/1_synth.v $(GRADE_TECH_LEF) $(GRADE_SDC) $(GRADE_FLOW)/floorplan.tcl \
                           $(GRADE_FLOW)/stage_report.tcl $(GRADE_FLOW)/east_input.tcl $(wildcard $(COMPACT_FLOW)/*.tcl) \
                           flow/floorplan_steps.tcl flow/scan_swap.tcl flow/clocks.tcl flow/checks.tcl flow/setup.tcl \
                           flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(GRADE_RESULTS)/2_floorplan.odb $(GRADE_RESULTS)/2_floorplan.def $(GRADE_RESULTS)/spare_cells.tsv &: $(GRADE_HASHES)/floorplan
	$(call pnr_stage_env,g2_floorplan,$(GRADE_ENV),$(GRADE_FLOW)/floorplan.tcl)
	@grep '^east_input:' $(GRADE_LOGS)/g2_floorplan.log

# release stages with the grade's hooks
# $(call grade_stage,STAGE,SCRIPT,INPUT,OUTPUTS,LOG)
define grade_stage
$(GRADE_HASHES)/$(1): $(GRADE_RESULTS)/$(3) $(GRADE_SDC) flow/$(2) flow/scan_stitch.tcl flow/clocks.tcl flow/checks.tcl \
                      flow/setup.tcl flow/metrics.tcl $(GRADE_HOOKS) FORCE
	$$(call update_hash,$(PNR_DONT_USE) $(GRADE_HOLD_MARGIN) $(GRADE_HOLD_MARGIN_ECO))

$(addprefix $(GRADE_RESULTS)/,$(4)) &: $(GRADE_HASHES)/$(1)
	$$(call pnr_stage_env,$(5),$(GRADE_ENV),flow/$(2))
	@grep '^east_input:' $(GRADE_LOGS)/$(5).log
endef

$(eval $(call grade_stage,place_gpl,place_gpl.tcl,2_floorplan.odb,3_1_gpl.odb 3_1_gpl.def 3_1_gpl.v 3_1_gpl_equiv.v scan_chains.tsv,g3_1_gpl))
$(eval $(call grade_stage,place,place.tcl,3_1_gpl.odb,3_place.odb 3_place.def,g3_place))
$(eval $(call grade_stage,cts,cts.tcl,3_place.odb,4_cts.odb 4_cts.def scan_chains_ordered.tsv,g4_cts))
$(eval $(call grade_stage,groute,groute.tcl,4_cts.odb,5_groute.odb 5_groute.def 5_groute.guide,g5_groute))
$(eval $(call grade_stage,route,route.tcl,5_groute.odb,6_route.odb 6_route.def,g6_route))
$(eval $(call grade_stage,eco,eco.tcl,6_route.odb,7_eco.odb 7_eco.def,g7_eco))

1g25-floorplan: $(GRADE_RESULTS)/2_floorplan.odb
1g25-place-gpl: $(GRADE_RESULTS)/3_1_gpl.odb
1g25-place: $(GRADE_RESULTS)/3_place.odb
1g25-cts: $(GRADE_RESULTS)/4_cts.odb
1g25-groute: $(GRADE_RESULTS)/5_groute.odb
1g25-route: $(GRADE_RESULTS)/6_route.odb
1g25-eco: $(GRADE_RESULTS)/7_eco.odb

# finish and GDS merge
$(GRADE_HASHES)/finish: $(GRADE_RESULTS)/7_eco.odb $(GRADE_SDC) flow/finish.tcl flow/gds.py flow/clocks.tcl flow/checks.tcl \
                        flow/setup.tcl flow/metrics.tcl $(GRADE_HOOKS) $(CELL_GDS) FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(GRADE_RESULTS)/8_final.odb $(GRADE_RESULTS)/8_final.def $(GRADE_RESULTS)/8_final.v $(GRADE_RESULTS)/8_final.gds \
  $(GRADE_RESULTS)/8_final.lef $(GRADE_RESULTS)/8_final.sdc $(GRADE_RESULTS)/8_final.spef &: $(GRADE_HASHES)/finish
	$(call pnr_stage_env,g8_final,$(GRADE_ENV),flow/finish.tcl)
	@grep '^east_input:' $(GRADE_LOGS)/g8_final.log
	$(call run_stage,g8_gds,$(LAYOUT_EDITOR) -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(GRADE_RESULTS)/8_final.def -rd gds_file=$(GRADE_RESULTS)/8_final.gds -rd top=$(DESIGN) \
	  -rd tech_lef=$(abspath $(GRADE_TECH_LEF)) -rd lefs='$(CELL_LEFS)' -rd gds_files='$(CELL_GDS)')

1g25-finish: $(GRADE_RESULTS)/8_final.gds

# views, one corner a session
GRADE_VIEWS_SDC := $(GRADE_RESULTS)/views/$(GRADE_NAME)_views.sdc
GRADE_VIEWS_LIBS := $(foreach corner,$(CORNERS_VIEWS),$(GRADE_RESULTS)/views/$(GRADE_NAME)_$(corner).lib)
GRADE_VIEWS_LEF := $(GRADE_RESULTS)/views/$(GRADE_NAME).lef

# Set this to the layout's run in runs/1g25_flow.rst before make 1g25-views-update, since the committed views name it.
GRADE_VIEWS_LAYOUT ?= run g8

$(GRADE_VIEWS_SDC): $(GRADE_SDC)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "views: $< sets no driving cell to leave out"; exit 1; }
	{ echo '# Generated by flow/1g25/1g25.mk from $<, without set_driving_cell'; grep -v '^set_driving_cell' $<; } > $@

$(GRADE_RESULTS)/8_final_%.lib $(GRADE_RESULTS)/8_final_%.spef: $(GRADE_RESULTS)/8_final.odb $(GRADE_VIEWS_SDC) flow/views.tcl \
  flow/setup.tcl
	$(call pnr_stage_env,g9_views_$*,$(GRADE_BASE_ENV) CORNERS=$* SDC_FUNC=$(GRADE_VIEWS_SDC),flow/views.tcl)

$(GRADE_RESULTS)/views/$(GRADE_NAME)_%.lib: $(GRADE_RESULTS)/8_final_%.lib
	@mkdir -p $(@D)
	{ echo '/* Written by make $(GRADE_LABEL)-views from the $(GRADE_TITLE) of $(GRADE_VIEWS_LAYOUT), $* corner */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(GRADE_VIEWS_LEF): $(GRADE_RESULTS)/8_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,g9_abstract,$(GRADE_BASE_ENV) ABSTRACT_LEF=$@.written,flow/abstract.tcl)
	{ echo '# Written by make $(GRADE_LABEL)-views from the $(GRADE_TITLE) of $(GRADE_VIEWS_LAYOUT)'; \
	  sed '1{/generated-by:/d}' $@.written; } > $@
	@rm -f $@.written

1g25-views: $(foreach corner,$(CORNERS_VIEWS),$(GRADE_RESULTS)/8_final_$(corner).lib $(GRADE_RESULTS)/8_final_$(corner).spef) \
  $(GRADE_VIEWS_LIBS) $(GRADE_VIEWS_LEF)

1g25: $(GRADE_RESULTS)/8_final.gds 1g25-views

# copy views for commit
1g25-views-update: 1g25-views
	cp $(GRADE_VIEWS_LIBS) $(GRADE_VIEWS_LEF) views/

# views against the layout
GRADE_VIEWS_CHECK := $(GRADE_RESULTS)/views_check

$(GRADE_VIEWS_CHECK)/%_flat.tsv: $(GRADE_RESULTS)/8_final.odb $(GRADE_RESULTS)/8_final_%.spef $(GRADE_VIEWS_SDC) \
  scripts/views_timing.tcl flow/setup.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,g_views_check_flat_$*,$(GRADE_BASE_ENV) CORNERS=$* SDC_FUNC=$(GRADE_VIEWS_SDC) VIEWS_SIDE=flat \
	  VIEWS_SPEF=$(GRADE_RESULTS)/8_final_$*.spef VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(GRADE_VIEWS_CHECK)/%_model.tsv: $(GRADE_RESULTS)/views/$(GRADE_NAME)_%.lib $(GRADE_VIEWS_SDC) scripts/views_timing.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,g_views_check_model_$*,$(GRADE_BASE_ENV) CORNERS=$* SDC_FUNC=$(GRADE_VIEWS_SDC) VIEWS_SIDE=model \
	  VIEWS_LIB=$< VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(GRADE_VIEWS_CHECK)/abstract.tsv: $(GRADE_VIEWS_LEF) $(GRADE_TECH_LEF) scripts/views_abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,g_views_check_abstract,$(GRADE_BASE_ENV) VIEWS_LEF=$< VIEWS_TABLE=$@,scripts/views_abstract.tcl)

1g25-views-check: 1g25-views $(foreach corner,$(CORNERS_VIEWS),$(GRADE_VIEWS_CHECK)/$(corner)_flat.tsv \
  $(GRADE_VIEWS_CHECK)/$(corner)_model.tsv) $(GRADE_VIEWS_CHECK)/abstract.tsv
	python3 scripts/check_views.py --tables $(GRADE_VIEWS_CHECK) --corners '$(CORNERS_VIEWS)' --libs '$(GRADE_VIEWS_LIBS)' \
	  --lef $(GRADE_VIEWS_LEF) --read $(GRADE_VIEWS_CHECK)/abstract.tsv --def $(GRADE_RESULTS)/8_final.def

# pins against release 2.0's
GRADE_PINS_REFERENCE := views/$(COMPACT_NAME).lef

1g25-pins-check: $(GRADE_VIEWS_LEF)
	python3 scripts/check_abstract_pins.py --reference $(GRADE_PINS_REFERENCE) --lef $(GRADE_VIEWS_LEF)

# own checks of the layout
1g25-checks-final: $(GRADE_RESULTS)/8_final.gds $(GRADE_VIEWS_LEF)
	@failed=0; \
	python3 scripts/check_floorplan.py --profile 1g25 --def $(GRADE_RESULTS)/8_final.def \
	  --netlist $(GRADE_RESULTS)/1_synth.v --chains $(GRADE_RESULTS)/scan_chains_ordered.tsv \
	  --spares $(GRADE_RESULTS)/spare_cells.tsv --tech-lef $(GRADE_TECH_LEF) --power-config signoff/$(GRADE_NAME).toml || failed=1; \
	python3 scripts/check_abstract_pins.py --reference $(GRADE_PINS_REFERENCE) --lef $(GRADE_VIEWS_LEF) || failed=1; \
	python3 scripts/check_gds_layers.py $(GRADE_RESULTS)/8_final.gds || failed=1; \
	python3 scripts/check_slvt.py $(GRADE_RESULTS)/8_final.def || failed=1; \
	test $$failed -eq 0

# sign-off and own checks
GRADE_SIGNOFF_OUT ?= build/signoff/$(GRADE_NAME)

1g25-signoff: 1g25
	@failed=0; \
	signoff run signoff/$(GRADE_NAME).toml -D results=$(GRADE_RESULTS) -j $(THREADS) --out $(GRADE_SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS) || { echo "== 1g25-signoff: the sign-off run failed"; failed=1; }; \
	$(MAKE) --no-print-directory 1g25-checks-final || { echo "== 1g25-signoff: a check of the layout failed"; failed=1; }; \
	$(MAKE) --no-print-directory 1g25-views-check || { echo "== 1g25-signoff: a view differs from the layout"; failed=1; }; \
	$(MAKE) --no-print-directory -f scripts/checks.mk scan-sim four-state \
	  SCAN_SIM_NETLIST=$(GRADE_RESULTS)/8_final.v SCAN_SIM_CHAINS=$(GRADE_RESULTS)/scan_chains_ordered.tsv \
	  SCAN_SIM_OUT=build/scan_sim/$(GRADE_LABEL) FOUR_STATE_RTL=$(GRADE_LEVEL_SRC)/rtl \
	  FOUR_STATE_TB=$(GRADE_LEVEL_SRC)/tb FOUR_STATE_OUT=build/four_state/$(GRADE_LABEL) \
	  || { echo "== 1g25-signoff: the scan shift or four-state run failed"; failed=1; }; \
	test $$failed -eq 0

# CI through global placement
GRADE_EARLY_OUT ?= build/signoff_early_$(GRADE_LABEL)

1g25-ci-flow: $(GRADE_RESULTS)/3_1_gpl.def
	signoff run signoff/$(GRADE_NAME).toml --early $(GRADE_RESULTS)/3_1_gpl.def --out $(GRADE_EARLY_OUT) -j $(THREADS)
	python3 scripts/check_floorplan.py --profile 1g25 --def $(GRADE_RESULTS)/3_1_gpl.def \
	  --netlist $(GRADE_RESULTS)/1_synth.v --chains $(GRADE_RESULTS)/scan_chains.tsv \
	  --spares $(GRADE_RESULTS)/spare_cells.tsv --tech-lef $(GRADE_TECH_LEF) --power-config signoff/$(GRADE_NAME).toml

# picture of one stage
1g25-picture: LOGS = $(GRADE_LOGS)
1g25-picture: $(GRADE_RESULTS)/$(STAGE).def
	$(call run_stage,g_picture_$(STAGE),env QT_QPA_PLATFORM=offscreen $(GRADE_BASE_ENV) STAGE=$(STAGE) $(VIEWER) flow/picture.tcl)

# pictures for runs/, IR from GRADE_IR_OUT
GRADE_IR_OUT ?= $(GRADE_SIGNOFF_OUT)

1g25-pictures: $(GRADE_RESULTS)/3_place.def $(GRADE_RESULTS)/8_final.def $(GRADE_RESULTS)/5_groute.guide
	$(MAKE) --no-print-directory 1g25-picture STAGE=3_place
	$(MAKE) --no-print-directory 1g25-picture STAGE=8_final
	convert $(GRADE_RESULTS)/3_place.png -resize 1200x -colors 256 runs/$(GRADE_LABEL)_placed.png
	convert $(GRADE_RESULTS)/8_final.png -resize 1200x -colors 256 runs/$(GRADE_LABEL)_routed.png
	python3 scripts/layout_maps.py --def $(GRADE_RESULTS)/5_groute.def --guide $(GRADE_RESULTS)/5_groute.guide \
	  --scale 2.0 --out runs/$(GRADE_LABEL)_congestion.png
	python3 scripts/layout_maps.py --def $(GRADE_RESULTS)/8_final.def --voltage $(GRADE_IR_OUT)/ir/VDD.voltage.csv \
	  --supply 0.7 --scale 2.0 --out runs/$(GRADE_LABEL)_ir_vdd.png
	python3 scripts/layout_maps.py --def $(GRADE_RESULTS)/8_final.def --voltage $(GRADE_IR_OUT)/ir/VSS.voltage.csv \
	  --scale 2.0 --out runs/$(GRADE_LABEL)_ir_vss.png

# critical paths, one session a corner and mode
1g25-paths: $(GRADE_RESULTS)/8_final.odb $(GRADE_RESULTS)/8_final.spef
	@mkdir -p $(GRADE_RESULTS)/paths/logs
	@failed=0; \
	for corner in $(PATHS_CORNERS); do \
	  for mode in $(PATHS_MODES); do \
	    sdc=$(GRADE_SDC); if [ $$mode = shift ]; then sdc=$(GRADE_SHIFT_SDC); fi; \
	    log=$(GRADE_RESULTS)/paths/logs/$${corner}_$$mode.log; \
	    echo "== 1g25-paths: $$corner corner, $$mode mode, log $$log"; \
	    env $(GRADE_BASE_ENV) CORNERS=$$corner MODE=$$mode MODE_SDC=$$sdc PATHS_DIR=$(GRADE_RESULTS)/paths \
	      $(PNR) flow/paths.tcl > $$log 2>&1 \
	      || { echo "== 1g25-paths: $$corner $$mode failed"; tail -n 20 $$log; failed=1; continue; }; \
	    grep '^paths:' $$log; \
	  done; \
	done; \
	test $$failed -eq 0

# hold buffers by class
1g25-hold-classes: LOGS = $(GRADE_LOGS)
1g25-hold-classes: $(GRADE_RESULTS)/8_final.odb
	$(call pnr_stage_env,g_hold_classes,$(GRADE_BASE_ENV) STAGE=8_final HOLD_CLASSES=$(GRADE_RESULTS)/hold_classes_8_final.tsv,flow/hold_classes.tcl)

# spare table for runs/
1g25-spare-table: $(GRADE_RESULTS)/spare_cells.tsv
	{ echo '# Written by make $(GRADE_LABEL)-spare-table from the floorplan of the $(GRADE_TITLE) ($(GRADE_VIEWS_LAYOUT)), flow/1g25/floorplan.tcl'; \
	  cat $<; } > runs/$(GRADE_LABEL)_spare_cells.tsv

# trial of release 2.1's RTL at 800 ps
GRADE_TRIAL_RESULTS ?= $(GRADE_RESULTS)_trial
GRADE_TRIAL_HASHES := $(GRADE_TRIAL_RESULTS)/hashes
GRADE_TRIAL_SLACK_PS ?= 100
GRADE_TRIAL_TECH_LEF := $(GRADE_TRIAL_RESULTS)/tech/$(notdir $(TECH_LEF))
GRADE_TRIAL_MEMORY_LIB_FAST := $(GRADE_TRIAL_RESULTS)/tech/$(notdir $(MEMORY_LIB_FAST))
GRADE_TRIAL_ENV = RESULTS=$(GRADE_TRIAL_RESULTS) SDC_FUNC=$(GRADE_SDC) TECH_LEF=$(GRADE_TRIAL_TECH_LEF) \
  LIBS_FAST='$(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF) $(GRADE_TRIAL_MEMORY_LIB_FAST)' \
  HOLD_MARGIN=$(COMPACT_HOLD_MARGIN) HOLD_MARGIN_ECO=$(COMPACT_HOLD_MARGIN_ECO) \
  POST_PORT_BUFFERS_TCL=$(COMPACT_FLOW)/port_nets.tcl STAGE_REPORT_TCL=$(GRADE_FLOW)/stage_report.tcl

$(GRADE_TRIAL_RESULTS)/%: LOGS = $(GRADE_TRIAL_RESULTS)/logs

$(GRADE_TRIAL_TECH_LEF): $(TECH_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_TRIAL_MEMORY_LIB_FAST): $(MEMORY_LIB_FAST)
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_TRIAL_HASHES)/synth: $(addprefix $(METAL_SRC)/,$(RTL_FILES)) $(GRADE_SDC) tools/synth.tcl $(LIBS_SYNTH) FORCE
	$(call update_hash,$(LANES) $(DONT_USE))

$(GRADE_TRIAL_RESULTS)/1_synth.v: $(GRADE_TRIAL_HASHES)/synth | $(GRADE_TRIAL_TECH_LEF) $(GRADE_TRIAL_MEMORY_LIB_FAST)
	@rm -rf $(abspath $(GRADE_TRIAL_RESULTS))/synth_stages
	$(call run_stage,t1_synth,env DONT_USE='$(DONT_USE)' RTL_FILES='$(addprefix $(METAL_SRC)/,$(RTL_FILES))' SDC=$(GRADE_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(abspath $(GRADE_TRIAL_RESULTS))/synth_stages SYNTH_REPORT=$(GRADE_TRIAL_RESULTS)/synth_cells.txt $(SYNTH))

$(GRADE_TRIAL_HASHES)/floorplan: $(GRADE_TRIAL_RESULTS)/1_synth.v $(GRADE_SDC) $(wildcard $(COMPACT_FLOW)/*.tcl) \
                                 $(GRADE_FLOW)/stage_report.tcl $(GRADE_FLOW)/east_input.tcl flow/floorplan_steps.tcl \
                                 flow/scan_swap.tcl flow/clocks.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(GRADE_TRIAL_RESULTS)/2_floorplan.odb: $(GRADE_TRIAL_HASHES)/floorplan
	$(call pnr_stage_env,t2_floorplan,$(GRADE_TRIAL_ENV),$(COMPACT_FLOW)/floorplan.tcl)

$(GRADE_TRIAL_HASHES)/place_gpl: $(GRADE_TRIAL_RESULTS)/2_floorplan.odb $(GRADE_SDC) flow/place_gpl.tcl flow/scan_stitch.tcl \
                                 $(GRADE_FLOW)/stage_report.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(GRADE_TRIAL_RESULTS)/3_1_gpl.odb: $(GRADE_TRIAL_HASHES)/place_gpl
	$(call pnr_stage_env,t3_1_gpl,$(GRADE_TRIAL_ENV),flow/place_gpl.tcl)
	@grep '^east_input:' $(GRADE_TRIAL_RESULTS)/logs/t3_1_gpl.log

$(GRADE_TRIAL_HASHES)/place: $(GRADE_TRIAL_RESULTS)/3_1_gpl.odb $(GRADE_SDC) flow/place.tcl $(COMPACT_FLOW)/port_nets.tcl \
                             $(GRADE_FLOW)/stage_report.tcl flow/checks.tcl flow/setup.tcl flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(GRADE_TRIAL_RESULTS)/3_place.odb: $(GRADE_TRIAL_HASHES)/place
	$(call pnr_stage_env,t3_place,$(GRADE_TRIAL_ENV),flow/place.tcl)
	@grep '^east_input:' $(GRADE_TRIAL_RESULTS)/logs/t3_place.log

$(GRADE_TRIAL_RESULTS)/families_%.tsv: $(GRADE_TRIAL_RESULTS)/%.odb $(GRADE_FLOW)/path_families.tcl
	$(call pnr_stage_env,t_families_$*,$(GRADE_TRIAL_ENV) STAGE=$* FAMILY_TABLE=$@ FAMILY_SLACK_PS=$(GRADE_TRIAL_SLACK_PS),\
	  $(GRADE_FLOW)/path_families.tcl)

# Rows of the unit east_input give fft_out_ready's worst setup slack at the stage, from the stage's own report,
# with that path's endpoint in place of a start.
runs/1g25_trial_families.tsv: $(GRADE_TRIAL_RESULTS)/families_3_1_gpl.tsv $(GRADE_TRIAL_RESULTS)/families_3_place.tsv
	@grep -q '^place_gpl	' $(GRADE_TRIAL_RESULTS)/east_input.tsv && grep -q '^place	' $(GRADE_TRIAL_RESULTS)/east_input.tsv \
	  || { echo "1g25-trial: the east input's slack of place_gpl or place is missing"; exit 1; }
	{ echo '# Written by make 1g25-trial from $(GRADE_TRIAL_RESULTS) (release 2.1 RTL at 800 ps, compact floorplan), $(GRADE_FLOW)/path_families.tcl with FAMILY_SLACK_PS=$(GRADE_TRIAL_SLACK_PS) and the east input rows of $(GRADE_FLOW)/stage_report.tcl (unit east_input, endpoint in worst_from)'; \
	  printf 'stage\tunit\tregister\tendpoints\tworst_ps\tworst_from\n'; \
	  for stage in 3_1_gpl 3_place; do tail -n +2 $(GRADE_TRIAL_RESULTS)/families_$$stage.tsv | sed "s/^/$$stage\t/"; done; \
	  awk -F'\t' 'NR > 1 && ($$1 == "place_gpl" || $$1 == "place") { stage = ($$1 == "place") ? "3_place" : "3_1_gpl"; \
	    printf "%s\teast_input\tfft_out_ready\t-\t%s\t%s\n", stage, $$2, $$3 }' $(GRADE_TRIAL_RESULTS)/east_input.tsv; } > $@

1g25-trial: runs/1g25_trial_families.tsv

# equivalence of the grade's netlist after global placement with its patched RTL
.PHONY: 1g25-equiv
1g25-equiv: LOGS = $(GRADE_LOGS)
1g25-equiv: $(GRADE_RESULTS)/3_1_gpl_equiv.v
	$(call run_stage,g_equiv,$(MAKE) --no-print-directory -f tools/equiv.mk -f tools/tools.mk RESULTS=$(GRADE_RESULTS) \
	  SYNTH_STAGES=$(GRADE_SYNTH_STAGES) RTL_FILES='$(GRADE_LEVEL_RTL_FILES)' LIBS_SLOW='$(LIBS_SLOW)' check)
